# The timing repair at global routing, made to keep clear of the tool's stop on DRT-9419.
# Sourced by flow/macro_antenna.tcl, the flow's hook before global routing, so that the stock global routing step
# calls this repair_timing_helper.
# On the RTL of commit 2db26f6 the stock repair stopped 1,620 iterations in, right after the legalization that
# repair_timing runs by itself, with "DRT-9419 Inst _226396_ not found in insts_set_" (EST-0165, an exception in the
# parasitic update): the router's pin access, which the global-route parasitics read, lacked a cell that the repair
# had touched. Its worst slack had stood at -0.451 ns for the last 220 iterations. Legalizing again inside an
# incremental global route then stopped the same way on a buffer of the placement stage (place32086), so the pin
# access itself had lost track of cells. The repair therefore leaves buffers in place here (-skip_buffer_removal; it
# had removed 17, and a removal that the repair takes back makes the cell anew), and should the error still come, the
# pin access is built again before the moved cells are legalized inside an incremental global route, and the repair
# runs again, at most three times; any other error stops the stage.
rename repair_timing_helper maa_stock_repair_timing_helper

proc maa_pin_access {} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$arguments
}

proc repair_timing_helper {args} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![catch {maa_stock_repair_timing_helper -skip_buffer_removal {*}$args} message]} {
      return
    }
    if {![string match *DRT-9419* $message]} {
      error $message
    }
    puts "grt_repair: repair_timing stopped in round $round on '$message'; the pin access is built again, the moved\
      cells are legalized inside an incremental global route, and the repair runs again"
    maa_pin_access
    log_cmd global_route -start_incremental
    log_cmd detailed_placement
    log_cmd global_route -end_incremental
    log_cmd estimate_parasitics -global_routing
  }
  utl::error FLW 922 "grt_repair: repair_timing stopped on DRT-9419 three times"
}
