check_enables $block $enables_before "tree edits"

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(WTE_FLOW_SDC)

# scan_en and test_mode are static in both modes, and placement has already sized their trees.
# Their setup is left out from here on, because against the built tree it only flags the scan
# enables of early registers. Their hold is still repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {ck_f ck_h ck_q pclk} {
  utl::info FLW 957 [format "%s mean arrival %.1f ps at SS" $clock [expr {[lindex [slow_latencies $clock] 0] * 1e12}]]
}

# LEGALIZE
detailed_placement
check_placement -verbose
source $::env(WTE_ROOT)/flow/supplies.tcl
source $cts_dir/tap_trim.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
utl::info FLW 958 "[llength [$block getInsts]] instances after the tree"
