# CONSTRAINTS OF A REPAIR SESSION
# Read by the tree stage's repair and by the ECO, with mode, corners and repairs set.
if {$mode eq "func"} {
  read_sdc $::env(WTE_FLOW_SDC)
  # scan_en and test_mode are static in both modes; their setup only shapes the enable trees.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
} else {
  # The shift constraints as sign-off reads them. The D pins of the ck_f registers stay timed, as
  # the kit's scan flop times D whatever SE is: on route4, where this session left them out,
  # sign-off found shift hold misses of up to -68.3 ps at SS on 194 u_sweep_sequencer.copy_nominal
  # D pins, fed from APB registers whose shift clock comes through u_mux_p.
  read_sdc $::env(WTE_ROOT)/constraints/wte_shift.sdc
  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1, as test_mode holds
  # it here, so every register below a gate went untimed in this session, while sign-off times
  # them (route3: shift hold -127.8 ps at SS on chain hops into APB registers that the repair never
  # saw). With SE at 0 the gates pass the clock with the same delay.
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
if {$mode eq "func" && [llength $corners] > 1} {
  # With SS and FF loaded, the divided and forwarded clocks take the slow latency up to the
  # divider at FF too (route2: FF hold of -150.8 ps on sb_delay[7], against -45.4 ps with FF
  # alone), so their hold against ck_f and at the forwarded clocks' ports waits for the session
  # with FF alone.
  set_false_path -hold -from [get_clocks ck_f] -to [get_clocks {ck_h ck_q cmd_clk sb_clk}]
  set_false_path -hold -from [get_clocks {ck_h ck_q}] -to [get_clocks {ck_f cmd_clk sb_clk}]
}
if {"divided" in $repairs} {
  # Only the hold that the session above left out: between ck_f and the divided clocks, and at
  # the forwarded clocks' ports.
  set_false_path -hold -from [get_clocks ck_f] -to [get_clocks ck_f]
  set_false_path -hold -from [get_clocks {ck_h ck_q}] -to [get_clocks {ck_h ck_q}]
  set_false_path -hold -from [get_clocks pclk]
  set_false_path -hold -to [get_clocks pclk]
}
set_propagated_clock [all_clocks]
