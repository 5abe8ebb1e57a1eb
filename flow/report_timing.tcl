# SS CORNER, FUNCTIONAL MODE
# Only the slow Liberty is read, so every number is the SS corner's.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(WTE_REPORT_ODB)
read_sdc $::env(WTE_ROOT)/constraints/wte_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(WTE_REPORT) w]
puts $report "clock        setup_wns_ps  setup_tns_ps  failing  worst_start -> worst_end"
foreach group {ck_f ck_h ck_q pclk cmd_clk sb_clk} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  if {[llength $worst]} {
    set path [lindex $worst 0]
    puts $report [format "%-12s %12.1f  %12.1f  %7d  %s -> %s" $group [get_property $path slack] $tns [llength $paths] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts $report [format "%-12s %12s" $group "no paths"]
  }
}
puts $report ""
close $report

foreach group {ck_f ck_h ck_q pclk cmd_clk sb_clk} {
  report_checks -path_group $group -path_delay max -group_path_count 10 -format end >> $::env(WTE_REPORT)
  report_checks -path_group $group -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(WTE_REPORT)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(WTE_REPORT)
puts [exec cat $::env(WTE_REPORT)]
