# LOAD
# One corner a session, as sign-off times them: slew, setup and hold at SS, then hold at FF.
# The constraints are the flow's from the route stage, clock wires on M5.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(WTE_ECO_CORNER)
if {$corner eq "slow"} {
  set libs $::env(SLOW_LIB_FILES)
} else {
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(WTE_ECO_IN)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires, as sign-off extracts them. Nets that the repair changes are
# estimated afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
read_spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# OPEN THE ROUTING
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# REPAIR
# Nets that the repair changes are estimated, not extracted, so slew and setup are repaired with
# margins.
if {$corner eq "slow"} {
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZE AND ROUTE
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$corner.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
source $::env(WTE_ROOT)/flow/supplies.tcl
check_placement

# RESULT
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 974 "ECO at $corner: [llength [$block getInsts]] instances"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
