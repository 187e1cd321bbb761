# Netlist changes ahead of sizing the core

# The ABC buffers go before the core is sized, so that the starting utilization counts only cells that will be placed.
remove_buffers

source $::env(MAA_ROOT)/flow/scan.tcl

# Every flop without a reset holds its reset pin with a tie cell of its own. These are made here rather than after
# the sizing, because there are thousands of them.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
