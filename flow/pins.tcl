set block [ord::get_db_block]
set side $::env(WTE_SIDE_SNAPPED)
set half $::env(WTE_HALF)
set slice [expr {$side / 4.0}]

# Pins sit on the middle of their routing tracks (M4 rows and M5 columns, 48 nm pitch).
proc on_track {value} {
  return [format %.3f [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]]
}

proc bus {name high low} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread names evenly from one point to another along an edge, in order. An edge is its layer,
# the axis that pins move along, and the centre line of its pins, 0.12 um inside the die. The
# placer's own snap to the die boundary finds only the bounding box, so the notch edges are
# given exactly.
proc spread {names edge from to} {
  lassign $edge layer axis centre
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [on_track [expr {$from + ($index + 0.5) * $step}]]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $along $centre] -pin_size {0.024 0.240}
    } else {
      place_pin -pin_name $name -layer $layer -location [list $centre $along] -pin_size {0.240 0.024}
    }
    incr index
  }
}

set south       [list M5 x 0.12]
set west        [list M4 y 0.12]
set notch_east  [list M4 y [expr {$half - 0.12}]]
set notch_north [list M5 x [expr {$half - 0.12}]]

# SOUTH EDGE, ONE SLICE PER CHANNEL
# Each slice has its write data in DQ order. Its EDC and sideband pins sit at the end nearer
# the centre, where the compare lanes, the latency buffer and the ck_q registers are.
set gap 1.0
for {set c 0} {$c < 4} {incr c} {
  set data [concat [bus phy_wdata [expr {256 * $c + 255}] [expr {256 * $c}]] [list "phy_wvalid\[$c\]"]]
  set sideband [concat [list "sb_valid\[$c\]" "sb_eye\[$c\]"] \
    [bus sb_dq [expr {3 * $c + 2}] [expr {3 * $c}]] \
    [bus sb_delay [expr {5 * $c + 4}] [expr {5 * $c}]] \
    [bus sb_vref [expr {4 * $c + 3}] [expr {4 * $c}]]]
  set edc [bus phy_edc [expr {16 * $c + 15}] [expr {16 * $c}]]
  if {$c < 2} {
    set names [concat $data $sideband $edc]
  } else {
    set names [concat $edc $sideband $data]
  }
  spread $names $south [expr {$c * $slice + $gap}] [expr {($c + 1) * $slice - $gap}]
}

# SOUTH CENTRE CLOCKS
spread [list ck_f sb_clk] $south [expr {$half - 0.6}] [expr {$half + 0.6}]

# COMMAND PORT ON THE NOTCH
# Both edges that face the scheduler carry part of the port, close to the inner corner so that
# cmd_clk and its data leave together.
spread [concat [list cmd_clk] [bus cmd_valid 3 0]] $notch_east [expr {$half + 1.0}] [expr {$half + 4.0}]
spread [bus cmd_op 7 0] $notch_north [expr {$half + 1.0}] [expr {$half + 5.0}]

# WEST EDGE
# APB, resets and test pins. The APB registers sit in the east strip of the west arm, so the
# pins take the upper half of the edge, level with them.
set apb [concat [list apb_psel apb_penable apb_pwrite] [bus apb_paddr 11 0] [bus apb_pwdata 31 0] \
  [bus apb_prdata 31 0] [list apb_pready apb_pslverr irq pclk apb_presetn]]
spread $apb $west [expr {$half + 4.0}] [expr {$side - 4.0}]
set test [concat [list rst_n test_mode scan_en] [bus scan_in 15 0] [bus scan_out 15 0]]
spread $test $west [expr {$half - 40.0}] [expr {$half - 4.0}]

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "port [$bterm getName] has no place in pins.tcl"
  }
}
