# TEST CLOCK MUXES
# Released for the resizer, as flow/floorplan.tcl explains. Every stage reads the SDC written at
# the end of this one, so the mux case analysis stays on their pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.u_mux_[hqp].*} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
