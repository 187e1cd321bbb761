# Netlist changes ahead of sizing the core

# The ABC buffers go before the core is sized, so that the starting utilization counts only cells that will be placed.
remove_buffers

source $::env(MAA_ROOT)/flow/scan.tcl
