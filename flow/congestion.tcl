# Global routing estimate of the placed maa, with the flow's layer adjustments

read_db $::env(MAA_PLACED)
source $::env(MAA_ROOT)/flow/fastroute.tcl
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $::env(MAA_CONGESTION)
