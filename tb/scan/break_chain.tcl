# Copy of a database with one scan defect (MAA_SCAN_DEFECT), for the scan shift simulation to refuse

read_db $::env(MAA_SCAN_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] trace.tcl]

proc middle_flop {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    foreach load [scan_loads $net] {
      if {[lindex $load 0] eq "flop"} {
        set next [lindex $load 1]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [pin_net $next Q]
  }
  return [lindex $flops [expr {[llength $flops] / 2}]]
}

set defect $::env(MAA_SCAN_DEFECT)
if {$defect eq "swap"} {
  # Chains 2 and 5 then end at each other's port.
  set first [[middle_flop $block 2] findITerm SCD]
  set second [[middle_flop $block 5] findITerm SCD]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "break_chain: scan inputs of [[$first getInst] getName] and [[$second getInst] getName] swapped"
} elseif {$defect eq "enable"} {
  # The chain stays whole, so only the shift can find this one.
  set flop [middle_flop $block 3]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] broken_scan_enable_tie]
  set low [odb::dbNet_create $block broken_scan_enable]
  [$tie findITerm L_LO] connect $low
  set enable [$flop findITerm SCE]
  $enable disconnect
  $enable connect $low
  puts "break_chain: scan enable of [$flop getName] tied low"
} else {
  puts "break_chain: unknown defect $defect"
  exit 1
}

write_db $::env(MAA_SCAN_BAD)
