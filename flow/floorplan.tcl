# CLOCK STRUCTURE CELLS
# The divider's output gates carry the generated clocks ck_h and ck_q. Buffer removal would take
# them out and leave the SDC naming a pin that no longer exists, so they are never touched.
# The test clock muxes carry the case analysis that selects the functional clocks, and resizing a
# cell drops the case analysis on its pins. The floorplan's timing repair is kept off them until
# the SDC has been written with those pins (floorplan_done.tcl). They are released after that,
# because the resizer must be able to buffer test_mode, which also reaches every clock gate.
set block [ord::get_db_block]
set gates 0
set muxes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_clock_reset.u_clock_divider.u_gate_[hq]} $name]} {
    $inst setDoNotTouch 1
    incr gates
  } elseif {[string match {u_clock_reset.u_mux_[hqp].*} $name]} {
    $inst setDoNotTouch 1
    incr muxes
  }
}
if {$gates != 2 || $muxes < 3} {
  utl::error FLW 931 "found $gates divider output gates and $muxes clock mux cells"
}
