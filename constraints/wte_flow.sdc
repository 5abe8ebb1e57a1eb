# FUNCTIONAL CONSTRAINTS
source $::env(WTE_ROOT)/constraints/wte_func.sdc

# MODE
# scan_en and test_mode are left free, so that the scan paths and the clock gates' test enables
# get hold repair in the same run as the functional paths.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# TEST PINS (CK_F)
# Free, they get the scan ports' budget against ck_f, so the scan enable tree and the clock gates'
# test enables are built for the functional clock and leave no endpoint unconstrained.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival ck_f] -max 376 $test_pins
set_input_delay {*}[at_mean_arrival ck_f] -min 0 $test_pins
# Both pins are static in every mode, so their setup only shapes the enable trees. Into pclk the
# crossing bound leaves out clock latency but the input delay counts from ck_f's mean arrival,
# which once the tree is built leaves about 180 ps for a tree to 9,000 pins. Setup from them to
# pclk is therefore not checked, and their hold still is.
set_false_path -setup -from $test_pins -to [get_clocks pclk]

# CLOCK MUX SELECTS
# The test clock muxes' select inputs, the mux pins that carry no clock and are not driven from
# inside a mux, are held functional. With them free, ck_f would reach the APB registers beside
# pclk, and the APB port budgets would be timed against ck_f.
set select_pins {}
foreach pin [get_pins -of_objects [get_cells {u_clock_reset.u_mux_*}]] {
  if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]} continue
  set inner 0
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output" && [string match {u_clock_reset.u_mux_*} [get_full_name $other]]} {
      set inner 1
    }
  }
  if {!$inner} {
    lappend select_pins [get_full_name $pin]
  }
}
if {[llength $select_pins] < 3} {
  error "found [llength $select_pins] clock mux select pins, expected at least one for each of the three muxes"
}
# Functional selects of the test clock muxes, for the reason above.
set_case_analysis 0 [get_pins $select_pins]
