# The timing repair at global routing, made to survive the tool's stop on DRT-9419.
# Sourced by flow/macro_antenna.tcl, the flow's hook before global routing, so that the stock global routing step
# calls this repair_timing_helper. In the RTL of commit 2db26f6 the stock repair stopped 1,620 iterations in, right
# after the legalization that repair_timing runs by itself, with "DRT-9419 Inst _226396_ not found in insts_set_"
# (EST-0165, an exception in the parasitic update): the router's pin access, which the global-route parasitics read,
# had not been told of the cells that the legalization moved. Its worst slack had stood at -0.451 ns for the last 220
# iterations. On that stop the moved cells are legalized again inside an incremental global route, which brings the
# pin access and the routes up to date, and the repair runs again from there; any other error stops the stage, and so
# does a third stop.
rename repair_timing_helper maa_stock_repair_timing_helper

proc repair_timing_helper {args} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![catch {maa_stock_repair_timing_helper {*}$args} message]} {
      return
    }
    if {![string match *DRT-9419* $message]} {
      error $message
    }
    puts "grt_repair: repair_timing stopped in round $round on '$message'; the moved cells are legalized again inside an\
      incremental global route and the repair runs again"
    log_cmd global_route -start_incremental
    log_cmd detailed_placement
    log_cmd global_route -end_incremental
    log_cmd estimate_parasitics -global_routing
  }
  utl::error FLW 922 "grt_repair: repair_timing stopped on DRT-9419 three times"
}
