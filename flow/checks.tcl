# Constraint checks of the placed maa, in one mode (MAA_MODE)

set mode $::env(MAA_MODE)
set placed $::env(MAA_PLACED)
set failures 0

read_db $placed
foreach lib [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}

# A query that finds nothing stops here, because a constraint on nothing is a constraint lost.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc $::env(MAA_ROOT)/constraints/$mode.sdc
if {[info exists ::env(MAA_SDC)]} {
  set sdc $::env(MAA_SDC)
}
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL [file tail $sdc]: $message"
  incr failures
}

# unconstrained endpoints, missing delays, loops
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[string trim $setup_report] ne ""} {
  puts "FAIL check_setup in $mode"
  incr failures
}

if {$failures} {
  puts "checks: $failures failures in $mode"
  exit 1
}
puts "checks: $mode pass"
