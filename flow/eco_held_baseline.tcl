# The router's checker on the frozen routed database, in the boxes that flow/eco_held_load.tcl
# checks, so that the load counts only the markers that the ECO's wires made.
#   WTE_ECO_FROZEN: the frozen database; WTE_BASELINE_BOXES: x1 y1 x2 y2 in database units, each
#   box ended by a semicolon; WTE_BASELINE_OUT: the report
read_db $::env(WTE_ECO_FROZEN)
set out [open $::env(WTE_BASELINE_OUT).part w]
set index 0
foreach region [split $::env(WTE_BASELINE_BOXES) \;] {
  drt::check_drc -box $region -output_file $::env(WTE_BASELINE_OUT).$index -marker_name baseline
  set in [open $::env(WTE_BASELINE_OUT).$index]
  puts -nonewline $out [read $in]
  close $in
  incr index
}
close $out
file rename -force $::env(WTE_BASELINE_OUT).part $::env(WTE_BASELINE_OUT)
utl::info FLW 1039 "held route baseline written: $::env(WTE_BASELINE_OUT), $index boxes"
