# The router's checker on the frozen routed database, in the box that flow/eco_held_load.tcl
# checks, so that the load counts only the markers that the ECO's wires made.
#   WTE_ECO_FROZEN: the frozen database; WTE_BASELINE_BOX: x1 y1 x2 y2 in database units;
#   WTE_BASELINE_OUT: the report
read_db $::env(WTE_ECO_FROZEN)
drt::check_drc -box $::env(WTE_BASELINE_BOX) -output_file $::env(WTE_BASELINE_OUT) -marker_name baseline
utl::info FLW 1039 "held route baseline written: $::env(WTE_BASELINE_OUT)"
