# Scan chain tracing shared by the stitch step and the lockup check

# clock port behind a register's clock pin, through clock gates and buffers
proc maa_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the scan input pin of a chain element
proc maa_scan_input {inst} {
  set term [$inst findITerm SCD]
  if {$term eq "NULL"} {
    set term [$inst findITerm D]
  }
  return $term
}

# chain elements from scan_in[chain] to scan_out[chain], in shift order
proc maa_chain_trace {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set seen [dict create]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return $elements
      }
    }
    set next ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
          ([string match sg13g2_dllrq* $master] && $pin eq "D") ||
          ([string match sg13g2_buf* $master] && $pin eq "A" && [llength $elements] == 0)} {
        set next $inst
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      error "scan chain $chain breaks after [llength $elements] elements on net [$net getName]"
    }
    dict set seen [$next getName] 1
    if {![string match sg13g2_buf* [[$next getMaster] getName]]} {
      lappend elements $next
    }
    set net [[$next findITerm [expr {[string match sg13g2_buf* [[$next getMaster] getName]] ? "X" : "Q"}]] getNet]
  }
}
