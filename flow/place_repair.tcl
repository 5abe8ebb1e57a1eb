source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# SETUP REPAIR
# With ideal clocks only setup is repaired here. Hold waits for the tree, where the real skew is
# known, since padding now would be sized for the wrong clock arrivals.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

source $::env(WTE_ROOT)/flow/supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_6_place_repair_timing.sdc
