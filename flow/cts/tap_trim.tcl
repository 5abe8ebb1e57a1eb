# TAP TRIM ON THE GLOBAL ROUTE
# The taps are balanced on placement estimates, which misjudge the trunk nets. On rel13b the west
# taps came 10 to 20 ps later against the north taps on the global route and routed than on the
# estimate, and tap 0's delay chain had also been left 11 ps past the latest tap, so the write
# data registers under the g_channel[0] write lane gate reached 351 ps at SS. The tree is
# therefore routed globally here, and a tap whose registers' mean comes over 10 ps after the mean
# of every ck_f register loses the last delay buffer ahead of it, once a round. Branches that the
# branch moves hung on that buffer's net move up with the tap.
# The tree stage's environment holds no routing layers, so the platform's global route settings
# (flow/config.mk, fastroute.tcl) are repeated here.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -allow_congestion
estimate_parasitics -global_routing

set sinks_before [llength [sinks_below $ck_f_net]]
set trimmed 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [slow_latencies ck_f] mean latencies
  set late_taps {}
  foreach tap $taps {
    set late [expr {[tap_mean $tap $latencies] - $mean}]
    utl::info FLW 902 [format "tap trim, round %d, %s: registers' mean %.1f ps, %.1f ps after the mean of ck_f" \
      $round [$tap getName] [expr {($mean + $late) * 1e12}] [expr {$late * 1e12}]]
    set delay [[net_driver [[$tap findITerm A] getNet]] getInst]
    if {$late > 10e-12 && [string match delaybuf_tap_* [$delay getName]]} {
      lappend late_taps [list $tap $delay]
    }
  }
  if {![llength $late_taps]} break

  global_route -start_incremental
  foreach pair $late_taps {
    lassign $pair tap delay
    set name [$delay getName]
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $delay
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    utl::info FLW 903 "tap trim, round $round: $name taken out ahead of [$tap getName] and [expr {[llength $loads] - 1}] other loads"
    incr trimmed
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set sinks_after [llength [sinks_below $ck_f_net]]
if {$sinks_after != $sinks_before} {
  utl::error FLW 905 "tap trim: $sinks_after clock pins below ck_f, $sinks_before before"
}
utl::info FLW 904 "tap trim: $trimmed delay buffers taken out, $sinks_after clock pins below ck_f as before"

# The later steps and the repair sessions read placement estimates, and the global route stage
# routes again from scratch.
grt::clear_route_guides
estimate_parasitics -placement
