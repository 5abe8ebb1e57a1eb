# LOAD
# One mode a session, with the corners that WTE_ECO_CORNERS names loaded together, so that hold
# buffers at FF are placed only where SS setup has room. On the global route (WTE_ECO_STAGE grt)
# the wires are estimated from the route guides and changed nets are rerouted globally in the same
# session. On the routed database they are extracted, and nets that an earlier session changed have
# no wires until the ECO's route.
source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(WTE_ECO_STAGE)
set mode $::env(WTE_ECO_MODE)
set corners $::env(WTE_ECO_CORNERS)
set repairs $::env(WTE_ECO_REPAIRS)
source $::env(WTE_ROOT)/flow/corners.tcl
read_db $::env(WTE_ECO_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
set block [ord::get_db_block]

# CONSTRAINTS
source $::env(WTE_ROOT)/flow/repair_constraints.tcl

# PARASITICS
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  set spef $::env(RESULTS_DIR)/6_0_eco.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
foreach corner $corners {
  utl::info FLW 975 "$stage $mode $corner before: setup [format %.1f [sta::worst_slack -corner $corner -max]] hold [format %.1f [sta::worst_slack -corner $corner -min]]"
}
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# On the routed database the first session keeps the routed nets' signatures for the ECO's route.
if {$stage eq "grt"} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
} elseif {![file exists $::env(WTE_ECO_SIGNATURES)]} {
  source $::env(WTE_ROOT)/flow/eco_nets.tcl
  write_net_signatures $block $::env(WTE_ECO_SIGNATURES)
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$stage ne "grt"} {
  remove_fillers
}

# CLOCK NET GROUPS
# Loads of one clock net in groups of at most limit within 40 um, split along the longer side
proc clock_groups {items unit limit} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($unit)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
  if {[llength $items] <= $limit && $width + $height <= 40.0} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $unit $limit] [clock_groups [lrange $sorted $half end] $unit $limit]
}

# CLOCK LEAVES
# A leaf buffer that stands off its registers' centre drives the far ones through the whole
# cluster. On route3, clkbuf_leaf_14_ck_f_regs stood 11 um east of the centre of its 31 registers,
# which span 40 um, and its far clock pins saw 106 ps of slew at TT against 60. Each leaf buffer
# whose clock pins see more than 50 ps here and that stands 4 to 15 um off their centre moves
# there. Longer moves put the leaf's wire onto the net above it: route4 moved four leaf buffers of
# u_sweep_sequencer.settings_clock, whose registers lie scattered, 54 to 65 um, after which one of
# their clock pins saw 86.5 ps at TT and another arrived 64 ps late at a scan port. A leaf whose
# registers span at most 40 um moves however far it stands. On r13b the builder left
# clkbuf_4_11_0_tapnet_6_regs 65 um from its 14 registers, which lie within 8 by 11 um, and they
# saw up to 73.8 ps at TT. The loads of a leaf here may be clock gates.
set moved {}
if {"leaves" in $repairs} {
  set unit [$block getDbUnitsPerMicron]
  set seen 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    incr seen
    set worst 0
    set items {}
    foreach iterm $sinks {
      # slew_max is in the Liberty's unit, ps
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y $pin]
    }
    if {$worst <= 50.0} continue
    set count [llength $sinks]
    set sum_x [tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]]
    set sum_y [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
    lassign [$driver getAvgXY] found x y
    set offset [expr {(abs($sum_x / $count - $x) + abs($sum_y / $count - $y)) / double($unit)}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    if {$offset <= 4.0 || ($offset > 15.0 && $span > 40.0)} continue
    set master [$buffer getMaster]
    $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    lappend moved $buffer
    utl::info FLW 983 "[$buffer getName]: [format %.1f $worst] ps at its clock pins, moved [format %.1f $offset] um to the centre of its $count registers"
  }
  utl::info FLW 984 "clock leaves: [llength $moved] of $seen leaf buffers moved to the centre of their registers"
}

# LONG CLOCK NETS
# The builder puts each level's buffer at its branch point, up to 105 um from the centre of the
# buffers that it drives, and the test clock muxes stand where their trees need them, up to 118 um
# from their feed. On route3 three buffer inputs of ck_f's tree saw more than 320 ps of slew at FF
# (clkbuf_leaf_47_ck_f_regs/A 324.5 ps) and u_mux_p's A2 324.6 ps at SS; in trial next the 47 pclk
# gates on clknet_0_ck_p, spread over 80 um, saw 520 ps here. The loads of each clock net that a
# buffer drives and whose loads see more than 220 ps here are split into groups of at most 12
# within 40 um, and each group gets a buffer of its own at its centre; a single load gets one
# halfway to its driver.
if {"trunks" in $repairs} {
  set unit [$block getDbUnitsPerMicron]
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $loads] || [llength [$net getBTerms]]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0
    foreach iterm $loads {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > 220.0} {
      lappend long [list $net $driver $loads $worst]
    }
  }
  if {[llength $long]} {
    detailed_placement
  }
  set count 0
  foreach entry $long {
    lassign $entry net driver loads worst
    set name [$net getName]
    set items {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set groups [clock_groups $items $unit 12]
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
      if {[llength $loads] == 1} {
        lassign [$driver getAvgXY] found dx dy
        set x [expr {($x + $dx) / 2.0}]
        set y [expr {($y + $dy) / 2.0}]
      }
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets $name] \
        -load_pins [lmap item $group {lindex $item 2}] \
        -location [list [expr {$x / $unit}] [expr {$y / $unit}]] \
        -buffer_name clkbuf_trunk_eco_$count -net_name clknet_trunk_eco_$count
      incr count
    }
    utl::info FLW 986 "$name: [format %.1f $worst] ps at its [llength $loads] loads, [llength $groups] buffers"
  }
  utl::info FLW 987 "long clock nets: [llength $long] nets, $count buffers"
}

# EARLY LEAVES
# The tree stage aims the gated branches on placement estimates, and on the global route a few of
# them still stand well before the ungated registers (trial tB, SS: the g_word[0] gate's registers
# at 261 to 299 ps against 296 to 358 ps). Each leaf whose earliest ck_f register lies more than
# WTE_ECO_SKEW_WINDOW before the latest one at a loaded corner gets a delay buffer ahead of its
# driver, sized so that none of its registers passes the latest at any corner.
proc ck_f_sinks {} {
  set found [dict create]
  lassign [::clock_arrival::measure ck_f] name pins means
  dict for {pin times} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    # The divider registers make ck_h and ck_q and are balanced against those trees. The tree
    # stage gives each a buffer of its own, clkbuf_divider_h and clkbuf_divider_q.
    set clock_source 0
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_divider_* [[$iterm getInst] getName]]} {
        set clock_source 1
      }
    }
    if {!$clock_source} {
      dict set found $inst $times
    }
  }
  return $found
}

proc leaf_spans {sinks} {
  set spans [dict create]
  dict for {inst times} $sinks {
    set net [[$inst findITerm CLK] getNet]
    dict for {corner time} $times {
      set key [list [$net getName] $corner]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high
        dict set spans $key [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
      } else {
        dict set spans $key [list $time $time]
      }
    }
  }
  return $spans
}

proc net_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        return $pin
      }
    }
  }
  return NULL
}

# A leaf that also feeds an SRAM clock buffer, a test clock mux, a divider buffer or a gate is
# left alone, since those are aimed on their own.
proc registers_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

if {"skew" in $repairs} {
  set window [expr {$::env(WTE_ECO_SKEW_WINDOW) * 1e-12}]
  set sinks [ck_f_sinks]
  set latest [dict create]
  dict for {inst times} $sinks {
    dict for {corner time} $times {
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
        dict set latest $corner $time
      }
    }
  }
  set spans [leaf_spans $sinks]
  set delays {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
              BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  # Early leaves by the net that feeds their drivers, so that one buffer delays the clones of a
  # gate together: buffers added one leaf at a time unloaded the shared feed and made the leaves
  # padded first early again.
  set groups [dict create]
  foreach leaf [lsort -unique [lmap key [dict keys $spans] {lindex $key 0}]] {
    set need 0.0
    set room 1.0
    dict for {corner last} $latest {
      lassign [dict get $spans [list $leaf $corner]] low high
      set need [expr {max($need, $last - $window - $low)}]
      set room [expr {min($room, $last - $high)}]
    }
    if {$need < 3e-12 || $room < 3e-12 || ![registers_only [$block findNet $leaf]]} continue
    set input [net_driver_input [$block findNet $leaf]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    dict lappend groups [[$input getNet] getName] [list $leaf $input]
  }
  # Every leaf on a feed is delayed with the early ones, since a buffer ahead of some of them
  # unloads the feed and makes the others earlier (trial tB, second pass: the g_word[2] gate's
  # registers from 277 to 260 ps at SS). A feed that also drives cells other than leaf drivers
  # keeps its other loads.
  set all_leaves [lsort -unique [lmap key [dict keys $spans] {lindex $key 0}]]
  dict for {feed members} $groups {
    set whole {}
    foreach iterm [[$block findNet $feed] getITerms] {
      if {![$iterm isInputSignal]} continue
      set output ""
      foreach term [[$iterm getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set output [[$term getNet] getName]
        }
      }
      if {$output ni $all_leaves || ![registers_only [$block findNet $output]]} {
        set whole {}
        break
      }
      lappend whole [list $output $iterm]
    }
    if {[llength $whole]} {
      dict set groups $feed $whole
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set padded 0
  dict for {feed members} $groups {
    set leaves [lmap member $members {lindex $member 0}]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set input [lindex $member 1]
      lappend pins [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
      lassign [[$input getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    if {!$padded} {
      # insert_buffer places through the detailed placer, which must be set up in the session first
      detailed_placement
    }
    insert_buffer -buffer_cell [lindex $delays 0] -net [get_nets $feed] -load_pins $pins \
      -location [list [expr {$sum_x / $count / double($unit)}] [expr {$sum_y / $count / double($unit)}]] \
      -buffer_name clkbuf_skew_$padded -net_name clknet_skew_$padded
    # insert_buffer may append a number to the names it is given
    set added [[lindex $members 0 1] getNet]
    foreach iterm [$added getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    # The cell that leaves the least shortfall under the window at any corner, then the least
    # overshoot, with no register past the latest
    set best ""
    set best_score 1.0
    foreach cell $delays {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set spans_now [leaf_spans [dict filter [ck_f_sinks] script {inst times} {
        expr {[[[$inst findITerm CLK] getNet] getName] in $leaves}
      }]]
      set fits 1
      set short 0.0
      set over 0.0
      dict for {corner last} $latest {
        set lows {}
        set highs {}
        foreach leaf $leaves {
          lassign [dict get $spans_now [list $leaf $corner]] low high
          lappend lows $low
          lappend highs $high
        }
        set low [tcl::mathfunc::min {*}$lows]
        if {[tcl::mathfunc::max {*}$highs] > $last} {
          set fits 0
        }
        set short [expr {max($short, $last - $window - $low)}]
        set over [expr {max($over, $low - ($last - $window))}]
      }
      set score [expr {max($short, 0.0) * 1000 + max($over, 0.0)}]
      if {$fits && $score < $best_score} {
        set best $cell
        set best_score $score
        set best_short [expr {$short * 1e12}]
      }
    }
    if {$best eq ""} {
      # Undone in odb, since remove_buffers strips every buffer when its argument matches nothing
      foreach member $members {
        set input [lindex $member 1]
        $input disconnect
        $input connect [$block findNet $feed]
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $added
      utl::info FLW 1023 "$feed: no delay buffer fits ahead of $count early leaves"
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 1021 [format "%s: %s on %s ahead of %d early leaves, %+.1f ps short after" \
      [$buffer getName] $best $feed $count $best_short]
    incr padded
  }
  utl::info FLW 1022 "early leaves: $padded delay buffers"
}

# EARLY PORT REGISTERS
# The registers at ports timed against ck_f (PHY, EDC and, in func, the scan ports at the chain
# ends) must arrive within 47 ps of ck_f's mean at SS. Routing moves them from where the tree
# stage measured them (route2: 26 of 1,106 up to 50.7 ps early), so each leaf's port registers
# that are more than 40 ps early on the extracted wires are moved to a buffer of their own on that
# leaf, which delays them by one stage.
if {"ports" in $repairs} {
  lassign [::clock_arrival::measure ck_f] name pins means
  set mean [dict get $means slow]
  set latencies [dict create]
  dict for {pin times} $pins {
    dict set latencies [string map {\\ {}} [get_full_name $pin]] [dict get $times slow]
  }
  set early [dict create]
  foreach pin [concat [get_fanout -from [get_ports {phy_edc* scan_in*}] -endpoints_only -flat] \
                      [get_fanin -to [get_ports {phy_wdata* phy_wvalid* scan_out*}] -startpoints_only -flat]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    set key [string map {\\ {}} [$inst getName]]/CLK
    if {![dict exists $latencies $key] || $mean - [dict get $latencies $key] <= 40e-12} continue
    dict set early [[$clock_pin getNet] getName] $clock_pin 1
  }
  set unit [$block getDbUnitsPerMicron]
  set delayed 0
  # insert_buffer places through the detailed placer, which stops on a division by zero until it
  # has been set up in the session. The placement is legal, so this moves nothing.
  if {[dict size $early]} {
    detailed_placement
  }
  dict for {leaf loads} $early {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm [dict keys $loads] {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    set count [dict size $loads]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $leaf] -load_pins $pins \
      -location [list [expr {$sum_x / $count / double($unit)}] [expr {$sum_y / $count / double($unit)}]] \
      -buffer_name clkbuf_port_eco_$delayed -net_name clknet_port_eco_$delayed
    utl::info FLW 980 "clkbuf_port_eco_$delayed: $count port registers from $leaf"
    incr delayed
  }
}

if {"design" in $repairs} {
  repair_design -slew_margin 20 -cap_margin 10 -verbose
}

# SLEW AFTER HOLD
# Hold buffers come after the first session's slew repair. On r13b, hold12873 (HB4xp67) drove a
# load 42 um away, and its net read 252 ps at SS here but 337.7 ps against 320 once routed. A
# margin of 30% takes in the 39 drivers that read over 224 ps here. The buffers take hold delay
# off those paths, so the session's hold repair must follow.
if {"slew" in $repairs} {
  repair_design -slew_margin 30 -cap_margin 10 -verbose
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $::env(WTE_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
if {"hold" in $repairs || "divided" in $repairs} {
  repair_timing -hold -hold_margin $::env(WTE_ECO_HOLD_MARGIN) -verbose
}

# WIDE CLOCK LEAVES
# The builder clusters the registers below a clock gate by count, and those of the settings gate
# lie scattered over the south arm. On route5, clkbuf_4_1__f_u_sweep_sequencer.settings_clock drove
# seven registers spread over 80 by 60 um on M2 and M3, where the router keeps leaf nets, and the
# far ones saw 73.3 ps of clock slew at TT against 60. A leaf whose clock pins see more than 50 ps
# here and whose registers span more than 40 um gets its registers grouped within 40 um, and each
# group but the one nearest the leaf buffer gets a copy of that buffer at its centre, on the same
# parent net, so that no register gains a buffer level. The copies are made in odb, which the
# estimator does not follow until the global route is ended, so this comes after every other repair.
# A net that feeds clock gates is left as it is, because copies would undo the early-leaf delay.
if {"spread" in $repairs} {
  set unit [$block getDbUnitsPerMicron]
  set spread 0
  set copies 0
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set items {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend items [list $x $y $iterm]
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $items] < 2} continue
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    set worst 0
    foreach item $items {
      set iterm [lindex $item 2]
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max])}]
    }
    if {$worst <= 50.0} continue
    set groups [clock_groups $items $unit [llength $items]]
    if {[llength $groups] > 1} {
      lappend wide [list $driver $groups $worst [llength $items]]
    }
  }

  foreach entry $wide {
    lassign $entry driver groups worst count
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    lassign [$driver getAvgXY] found bx by
    set nearest ""
    set distance ""
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set nearest $group
      }
    }
    set parent [[$buffer findITerm A] getNet]
    foreach group $groups {
      if {$group eq $nearest} continue
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
      set copy [odb::dbInst_create $block $master clkbuf_spread_eco_$copies]
      set copy_net [odb::dbNet_create $block clknet_spread_eco_$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr spread
    utl::info FLW 944 "[$buffer getName]: [format %.1f $worst] ps at its $count registers, [llength $groups] groups within 40 um"
  }
  utl::info FLW 945 "wide clock leaves: $spread leaves spread over $copies more buffers"
}

# LEGALIZE
# Cells that were there before the repair and kept their master and place stay where they are, so
# that only new, resized and moved cells move and the wires of every other net remain valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName] && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $::env(WTE_ROOT)/flow/supplies.tcl
if {$stage eq "grt"} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# RESULT
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
if {"leaves" in $repairs} {
  set over 0
  set worst 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gates [expr {max($gates, $slew)}]
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > 50.0} {
      incr over
    }
  }
  utl::info FLW 985 "clock leaves after: worst clock pin slew [format %.1f $worst] ps, $over clock pins over 50 ps, clock gates [format %.1f $gates] ps"
}
foreach corner $corners {
  utl::info FLW 976 "$stage $mode $corner after: setup [format %.1f [sta::worst_slack -corner $corner -max]] hold [format %.1f [sta::worst_slack -corner $corner -min]]"
}
utl::info FLW 974 "$stage $mode [join $corners +]: $added cells added, $resized resized, [llength [$block getInsts]] instances"
write_db $::env(WTE_ECO_OUT)
