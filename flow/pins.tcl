# Pin placement by edge, next to the macros that the pins serve

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# west: samples into the ring channel, between the rings of column 1
set middle [expr {([bottom_of [dict get $macros ring0]] + [top_of [dict get $macros ring1]]) / 2}]
set_io_pin_constraint -region left:[span [expr {$middle - 80}] [expr {$middle + 80}]] \
  -pin_names [ports_like {core_clk core_rst_n dc_*}]

# north: AHB-Lite above the ring channel
set channel_x0 [right_of [dict get $macros ring0]]
set channel_x1 [expr {$channel_x0 + $channel}]
set_io_pin_constraint -region top:[span [expr {$channel_x0 + 10}] [expr {$channel_x1 - 10}]] \
  -pin_names [ports_like {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}]

# south: scan and memory BIST, east of the burst buffers
set south_x0 [expr {[right_of [dict get $macros burst1]] + 20}]
set_io_pin_constraint -region bottom:[span $south_x0 [expr {$south_x0 + 150}]] \
  -pin_names [ports_like {test_mode scan_* bist_*}]

# east: results above the trace FIFO, or in the south-east corner when the second survivor macro stands there
set trace [dict get $macros trace]
if {$survivor_fits} {
  set east_y0 [expr {[top_of $trace] + 20}]
  set east_y1 [expr {$east_y0 + 150}]
} else {
  set east_y1 [expr {[bottom_of $trace] - 20}]
  set east_y0 [expr {max($core_y0 + 10, $east_y1 - 150)}]
}
set_io_pin_constraint -region right:[span $east_y0 $east_y1] -pin_names [ports_like {res_*}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -corner_avoidance 20
