# Routing after an ECO on a routed database, shared by the closure ECO (flow/eco.tcl) and revision B (eco/revb.tcl)

# The caller has opened an incremental global route (global_route -start_incremental). The touched nets lose their
# wires and are routed again, globally and then in detail, with the flow's router settings and antenna rounds. Each
# touched net has one pin taken off and put back while the incremental route is open, so that the global router
# routes it again also where the script changed it before the route was opened. Returns an empty string, or the
# reason why the routing failed.
proc maa_route_again {touched report} {
  set rewired 0
  dict for {name net} $touched {
    set terms [$net getITerms]
    if {[llength $terms]} {
      set term [lindex $terms 0]
      $term disconnect
      $term connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco_route: [dict size $touched] nets touched, $rewired of them lose their wires"
  global_route -end_incremental

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_args [list -output_drc $report -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  log_cmd detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr rounds
  }
  if {[check_antennas]} {
    return "antenna violations remain after $rounds rounds of repair"
  }
  if {![design_is_routed -verbose]} {
    return "nets are left unrouted"
  }
  return ""
}
