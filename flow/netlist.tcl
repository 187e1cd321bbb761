# Netlist changes ahead of sizing the core

# The ABC buffers go before the core is sized, so that the starting utilization counts only cells that will be placed.
remove_buffers

source $::env(MAA_ROOT)/flow/scan.tcl

# Tie cells are shared before the core is sized, because the stock repair would make one for each of thousands of
# held reset pins.
source $::env(MAA_ROOT)/flow/ties.tcl
