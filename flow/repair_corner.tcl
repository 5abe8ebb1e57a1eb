# LOAD
# One corner and one mode a session, as sign-off times them. With both corners loaded, the
# divided clocks and the eye-map write paths read part of their delay from the other corner, and
# hold repair filled those paths with buffers that the single corners did not ask for.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(WTE_REPAIR_CORNER)
set mode $::env(WTE_REPAIR_MODE)
if {$corner eq "slow"} {
  set libs $::env(SLOW_LIB_FILES)
} else {
  set libs $::env(FAST_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(SET_RC_TCL)
set ::clock_tree_built 1

# CONSTRAINTS
if {$mode eq "func"} {
  read_sdc $::env(WTE_FLOW_SDC)
  # scan_en and test_mode are static in both modes, and placement has already sized their trees.
  # Against the built tree their setup only flags the scan enables of early registers.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
} else {
  read_sdc $::env(WTE_ROOT)/constraints/wte_shift.sdc
  # Only the shift paths are repaired in shift: chain hops, scan inputs and scan outputs. No D pin
  # is sampled in shift, and a hold buffer on a functional path would only cost setup in func.
  set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
if {$mode eq "func" && $corner eq "slow"} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZE
detailed_placement
check_placement -verbose
source $::env(WTE_ROOT)/flow/supplies.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 966 "$mode at $corner: [llength [[ord::get_db_block] getInsts]] instances after repair"
write_db $::env(RESULTS_DIR)/4_cts.odb
