source $::env(WTE_ROOT)/flow/scan_stitch.tcl
source $::env(WTE_ROOT)/flow/supplies.tcl
