# The flow's wire estimates brought to the sign-off extraction's terms, for the repairs after the clock tree and at
# global routing. The platform's own values (its setRC.tcl, correlated to the extraction rules at their nominal
# values) are read from that file and set again per corner.
# Sign-off extracts with the same rules but at their maximum at the slow corner and their minimum at the fast one, and
# with 20 ohm per cut on Via1 to Via4 against the platform's 2 ohm. In run first-pass the flow read -0.067 ns at global
# routing and sign-off -1.300 ns on the routed database, with weak cells driving 80 to 150 fF: the estimates were too
# light. Each corner's capacitance is therefore scaled by the extraction's spread (1.12 at slow, 0.88 at fast), and
# the vias take sign-off's resistance at every corner.
proc maa_platform_rc {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set layers {}
  set wires {}
  foreach line [split $text \n] {
    if {[regexp {^set_layer_rc -layer (Metal[1-5]) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer r c]} {
      lappend layers $layer $r $c
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind r c]} {
      lappend wires $kind $r $c
    }
  }
  if {[llength $layers] != 15 || [llength $wires] != 6} {
    puts "parasitics: FAIL the platform's setRC.tcl gives [expr {[llength $layers] / 3}] of 5 layers and\
      [expr {[llength $wires] / 3}] of 2 wire values"
    exit 1
  }
  return [list $layers $wires]
}
lassign [maa_platform_rc] maa_rc_layers maa_rc_wires
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  foreach {layer resistance capacitance} $maa_rc_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
  foreach {kind resistance capacitance} $maa_rc_wires {
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
puts "parasitics: layer and wire capacitance scaled by 1.12 (slow), 1.00 (typ), 0.88 (fast); Via1 to Via4 at 20 ohm"
