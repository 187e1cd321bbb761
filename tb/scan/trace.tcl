# Scan path and clock tracing through the database

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# The scan path may pass buffers and delay cells from hold repair, inverters and lockup latches. Every other load
# of a net is functional and is left alone.
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]
}

proc is_latch {master} {
  return [regexp {^sg13g2_dl[lh]} $master]
}

# scan inputs and the chain output reached from one net, each with its polarity and the latches on the way
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted latches
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted $latches]
      } elseif {[is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$inverted ^ [string match sg13g2_inv_* $master]}] $latches]
        }
      } elseif {[is_latch $master] && $pin eq "D"} {
        set next [pin_net $inst Q]
        if {$next ne "NULL"} {
          lappend pending [list $next $inverted [expr {$latches + 1}]]
        }
      }
    }
  }
  return $found
}

# clock port of a flop, traced back through the tree and the clock gates
set clock_of_net [dict create]
proc clock_port {net} {
  global clock_of_net
  if {$net eq "NULL"} {
    return none
  }
  set start $net
  set seen {}
  while {1} {
    if {[dict exists $clock_of_net $net]} {
      set port [dict get $clock_of_net $net]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      set port none
      break
    }
    lappend seen $net
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [pin_net $driver A]
    } else {
      set port none
      break
    }
    if {$net eq "NULL"} {
      set port none
      break
    }
  }
  foreach visited [concat $seen [list $start]] {
    dict set clock_of_net $visited $port
  }
  return $port
}
