# Scan chain trace and netlist of one database (MAA_SCAN_DB), written to MAA_SCAN_OUT

set database $::env(MAA_SCAN_DB)
set out $::env(MAA_SCAN_OUT)
set chains 8

if {![file readable $database]} {
  puts "FAIL cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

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
  return [regexp {^sg13g2_(buf|dlygate|inv)_} $master]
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

set failures 0
set on_chain [dict create]
set lengths {}
set inversions {}
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output_name "scan_out\[$chain\]"
  if {$input eq "NULL" || [$block findBTerm $output_name] eq "NULL" || [$input getNet] eq "NULL"} {
    puts "FAIL chain $chain has no connected scan ports"
    incr failures
    lappend lengths 0
    lappend inversions 0
    continue
  }
  set net [$input getNet]
  set length 0
  set inverted 0
  set latches 0
  set changes [dict create]
  set domain ""
  set domains [dict create]
  set last "scan_in\[$chain\]"
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "FAIL chain $chain: [llength $loads] scan loads after $last (flop $length)"
      incr failures
      break
    }
    lassign [lindex $loads 0] kind target polarity passed
    set inverted [expr {$inverted ^ $polarity}]
    incr latches $passed
    if {$kind eq "port"} {
      if {$target ne $output_name} {
        puts "FAIL chain $chain ends at $target"
        incr failures
      }
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      puts "FAIL chain $chain reaches $name a second time, after $last"
      incr failures
      break
    }
    dict set on_chain $name $chain
    incr length

    # domain changes along the chain
    set clock [clock_port [pin_net $target CLK]]
    dict incr domains $clock
    if {$domain ne "" && $clock ne $domain} {
      dict incr changes "$domain to $clock"
    }
    set domain $clock

    set net [pin_net $target Q]
    set last $name
    if {$net eq "NULL"} {
      puts "FAIL chain $chain: $name has no Q net"
      incr failures
      break
    }
  }
  lappend lengths $length
  lappend inversions $inverted
  set counts {}
  foreach clock [lsort [dict keys $domains]] {
    lappend counts "$clock [dict get $domains $clock]"
  }
  set crossings {}
  foreach change [lsort [dict keys $changes]] {
    lappend crossings "$change [dict get $changes $change]"
  }
  if {![llength $crossings]} {
    set crossings none
  }
  lappend report [format "%5d  %6d  %8d  %7d  %-24s  %s" $chain $length $inverted $latches [join $counts ", "] \
    [join $crossings ", "]]
}

# Every scan flop must be on a chain, because one left off is never tested.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    puts "FAIL $master [$inst getName] is on no chain"
    incr failures
  }
}

puts "chain  length  inverted  latches  flops by clock            clock changes"
foreach line $report {
  puts $line
}
puts "chains: [dict size $on_chain] of $scan_flops scan flops on $chains chains"

if {$failures} {
  puts "chains: $failures failures"
  exit 1
}

# lengths and polarities for the bench
file mkdir $out
set include [open $out/chains.svh w]
puts $include "// generated by tb/scan/chains.tcl from [file tail $database]"
puts $include "localparam int CHAINS = $chains;"
set packed_lengths {}
set packed_inversions ""
foreach length $lengths inverted $inversions {
  set packed_lengths [linsert $packed_lengths 0 "16'd$length"]
  set packed_inversions "$inverted$packed_inversions"
}
puts $include "localparam logic \[CHAINS*16-1:0\] LENGTHS = {[join $packed_lengths {, }]};"
puts $include "localparam logic \[CHAINS-1:0\] INVERTED = $chains'b$packed_inversions;"
close $include

write_verilog $out/maa.v
puts "chains: netlist written to $out/maa.v"
