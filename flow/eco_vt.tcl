# THRESHOLD SWAP ON THE ROUTED DATABASE
# The kit's RVT, LVT and SLVT twins of a cell differ only in their threshold implant layers: size,
# pins and obstructions on the routing layers are the same. A swap between them changes no wire,
# so this ECO needs no reroute, where one that adds or resizes cells does (the record "ECO on the routed database: run eco2": the
# detailed router did not stay incremental after 1,114 new cells).
#
# One mode a session, with the corners of WTE_ECO_CORNERS loaded and the routed wires extracted.
#   setup: a cell on a path that misses setup at SS by less than WTE_ECO_SETUP_MARGIN moves to a
#          faster twin, if every path through it keeps WTE_ECO_HOLD_MARGIN of hold at each corner.
#   hold:  a cell on a path that misses hold by less than WTE_ECO_HOLD_MARGIN moves to a slower
#          twin, if every path through it keeps WTE_ECO_SETUP_MARGIN of setup at SS.
#   clocks: the clock cells above a late port register move to a faster twin (below).
#   skew:  the clock cells above the earliest ck_f registers move to a slower twin (below).
#   crossing: the cells of a divided clock's own path move to a faster twin (below).
#   check: no swap, only the figures.
# Each swap is timed again at once and undone if the path did not gain or a guard broke.
#
# The other mode is guarded by the slack file that its last session left (WTE_VT_SLACK_DIR): a
# cell may move only where the other mode's slack of the kind that the swap costs is at least the
# margin plus 60 ps, about the most that one step of flavour changes a cell's delay (a hold
# buffer HB4xp67 gave 44 ps at SS from RVT to LVT on route4). Every session writes its own mode's
# file at its end.
source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(WTE_ECO_MODE)
set corners $::env(WTE_ECO_CORNERS)
set repairs $::env(WTE_ECO_REPAIRS)
set setup_margin $::env(WTE_ECO_SETUP_MARGIN)
set hold_margin $::env(WTE_ECO_HOLD_MARGIN)
source $::env(WTE_ROOT)/flow/corners.tcl
read_db $::env(WTE_ECO_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# The routed wires, extracted once for the stage; no swap changes them, so later sessions read
# the same file, and each corner reads it, as in flow/eco.tcl. The extraction runs in a session
# of its own: extract_parasitics drops the detailed router's patches from the wires in memory, and
# route5's first ECO, which extracted here and then wrote the database, lost every patch (22,277
# M2 minimum-area and 31,534 V1 enclosure misses at sign-off). WTE_ECO_SPEF names another file.
if {[info exists ::env(WTE_ECO_SPEF)] && $::env(WTE_ECO_SPEF) ne ""} {
  set spef $::env(WTE_ECO_SPEF)
} else {
  set spef $::env(RESULTS_DIR)/6_0_eco_vt.spef
  if {![file exists $spef]} {
    set ::env(WTE_EXTRACT_SPEF) $spef
    exec {*}$::env(OPENROAD_CMD) $::env(WTE_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr
  }
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# Sign-off's own constraints of the mode, read after the parasitics: their port budgets take the
# register nearest the clock's mean arrival as reference when they are read, and with
# ::clock_tree_built set they propagate the clocks for that.
if {$mode eq "func"} {
  read_sdc $::env(WTE_ROOT)/constraints/wte_func.sdc
} else {
  # In shift, test_mode holds the clock gates' SE at 1, and OpenSTA then passes no clock edge
  # through them; with SE at 0 they pass it with the same delay (flow/repair_constraints.tcl).
  read_sdc $::env(WTE_ROOT)/constraints/wte_shift.sdc
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
if {$mode eq "func" && [llength $corners] > 1} {
  # With SS and FF loaded, the divided and forwarded clocks take the slow latency up to the
  # divider at FF too (flow/repair_constraints.tcl), so their hold is judged in a session of FF
  # alone.
  set_false_path -hold -from [get_clocks ck_f] -to [get_clocks {ck_h ck_q cmd_clk sb_clk}]
  set_false_path -hold -from [get_clocks {ck_h ck_q}] -to [get_clocks {ck_f cmd_clk sb_clk}]
}
set_propagated_clock [all_clocks]

# Worst slack over the path groups, in ps, with its endpoint. sta::worst_slack read -717.7 ps of
# setup at SS after two swaps on route4 where the paths themselves gave +8.6 ps, so the figures
# come from the paths.
proc worst {kind corner} {
  set worst 1e9
  set where ""
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name [[$path_end path] pin]]
    }
  }
  return "[format %.1f $worst] ($where)"
}
proc figures {when} {
  foreach corner $::corners {
    utl::info FLW 990 "vt $::mode $corner $when: setup [worst max $corner] hold [worst min $corner]"
  }
}
figures before

# TWINS
# Flavours from slowest to fastest; a cell's twin is the same name with another suffix.
set flavours {R L SL}
proc twin {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $::flavours $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# A pin's worst slack over the loaded corners, max or min, in ps; unconstrained is 1e9
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return 1e9
  }
  return $slack
}

# Worst slack, max or min, of the paths through an instance's output pins and, for a register,
# of the paths into its data pins, whose setup and hold times change with the flavour
proc through_slack {inst kind} {
  set worst 1e9
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set worst [expr {min($worst, [pin_slack $pin $kind])}]
  }
  if {[[$inst getMaster] isSequential]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        set worst [expr {min($worst, [pin_slack $pin $kind])}]
      }
    }
  }
  return $worst
}

# odb's swap, which the timer follows at every loaded corner. replace_cell with both corners
# loaded gave -717.7 ps of setup at SS after two swaps on route4, where this gave what one corner
# alone gave.
proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Paths as {endpoint cells}: the endpoint pin and the cells that drive the data path, from the
# endpoint back to the launching register or port, the register included. OpenSTA frees the paths of one search at the
# next, so they are read out at once.
proc failing_paths {kind corner margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -slack_max $margin \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set cells {}
    foreach pin [$path pins] {
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} break
      if {![$inst isDoNotTouch] && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
      # The launching register is the last candidate.
      if {[[$inst getMaster] isSequential]} break
    }
    lappend found [list [$path pin] $cells]
  }
  return $found
}

# Worst slack at an endpoint over the loaded corners, max or min
proc endpoint_slack {pin kind} {
  return [pin_slack $pin $kind]
}

# OTHER MODE
set other [expr {$mode eq "func" ? "shift" : "func"}]
set other_slack [dict create]
set other_file $::env(WTE_VT_SLACK_DIR)/6_0_vt_$other.slack
if {[file exists $other_file]} {
  set in [open $other_file]
  while {[gets $in line] >= 0} {
    dict set other_slack [lindex $line 0] [lrange $line 1 2]
  }
  close $in
  utl::info FLW 994 "vt $mode: [dict size $other_slack] cells under 200 ps in $other mode"
} else {
  utl::info FLW 995 "vt $mode: no slack file of $other mode, so a swap that costs it is not guarded"
}
# kind 0 is hold (min), 1 setup (max)
proc other_ok {inst kind margin} {
  set name [$inst getName]
  if {![dict exists $::other_slack $name]} {
    return 1
  }
  return [expr {[lindex [dict get $::other_slack $name] $kind] >= $margin + 60.0}]
}

set swapped 0
set undone 0
set ::log {}

# CLOCK CELLS OF LATE PORT REGISTERS
# The specification holds every register on a port path within 5% of ck_f's period of the
# clock's mean arrival, at every corner (sign-off's port window). The registers below a clock gate
# arrive late against the ungated ones, the gate's delay on top of the same number of buffer
# levels (route5: the settings gate, an RVT ICGx1, added 67.8 ps at SS, and its port register
# set_source[25] was 66.1 ps after the mean). Here the clock cells above the latest port register
# move to a faster twin, from the root side down, leaving out the cells that clock a quarter of
# ck_f's registers or more, which move the mean with the register. A swap stays if the worst
# port register's distance from the mean falls, setup and hold of this mode stay at their margins
# at each loaded corner (or no worse where they already miss), and the registers below the cell
# keep the other mode's slack: a clock that comes d earlier costs d of hold on the paths that the
# registers launch and d of setup on those that they capture. Arrivals and means come from the
# helper that sign-off's port budgets use (sourced by the SDC), at every loaded corner.
proc worst_value {kind corner} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# Clock pins of the ck_f registers on port paths, by full name: the registers that capture an
# input or launch to an output whose delay the SDC gives against ck_f
proc port_register_clocks {} {
  set found [dict create]
  foreach side {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach path_end [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock [$path_end target_clk]
      if {$clock eq "NULL" || [sta::get_name $clock] ne "ck_f"} continue
      set pins [[$path_end path] pins]
      # The path's pins run from its end back to its start and on through the launching clock's
      # tree: an input's register is the first pin, an output's the first register clock pin.
      set pin [lindex $pins 0]
      if {$side eq "to"} {
        foreach candidate $pins {
          if {[get_property $candidate is_register_clock]} {
            set pin $candidate
            break
          }
        }
      }
      if {[$pin is_top_level_port]} continue
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return $found
}

# {worst where over arrivals}: the largest distance in ps of a port register from ck_f's mean at
# any loaded corner, its pin, how many port registers lie over the target, and every ck_f
# register's arrival at each corner in ps
proc port_window {} {
  lassign [::clock_arrival::measure ck_f] name pins means
  set worst 0.0
  set where ""
  set over 0
  set arrivals [dict create]
  dict for {pin times} $pins {
    set label [get_full_name $pin]
    set off 0.0
    dict for {corner time} $times {
      dict set arrivals $label $corner [expr {$time * 1e12}]
      set off [expr {max($off, abs($time - [dict get $means $corner]) * 1e12)}]
    }
    if {![dict exists $::port_clocks $label]} continue
    if {$off > $::window_target} {
      incr over
    }
    if {$off > $worst} {
      set worst $off
      set where $label
    }
  }
  return [list $worst $where $over $arrivals]
}

# Clock cells (buffers, inverters and gates) above a register, from the register up
proc clock_cells_above {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && $iterm ne ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input A
    } else {
      break
    }
    lappend cells $driver
    set iterm [$driver findITerm $input]
  }
  return $cells
}

# Registers and macros that a clock cell drives, through the clock cells below it
proc clocked_below {cell} {
  set found {}
  foreach term [$cell getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [regexp {^(BUF|INV|CKINV)} $master]} {
        lappend found {*}[clocked_below $inst]
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# In func mode every session gives the port window's figures; only a clocks session swaps.
if {$mode eq "func"} {
  set period [expr {[get_property [get_clocks ck_f] period]}]
  set ::window_target [expr {0.05 * $period - $setup_margin}]
  set ::port_clocks [port_register_clocks]
  set registers [llength [dict keys [lindex [::clock_arrival::measure ck_f] 1]]]
  set guards [dict create]
  foreach corner $corners {
    foreach kind {max min} {
      dict set guards $kind $corner [worst_value $kind $corner]
    }
  }
  lassign [port_window] worst where over arrivals
  utl::info FLW 946 "vt port window [join $corners +] before: [dict size $::port_clocks] port registers, worst [format %.1f $worst] ps at $where, $over over [format %.1f $::window_target] ps"
  set tried {}
  for {set pass 1} {"clocks" in $repairs && $pass <= 12 && $worst > $::window_target} {incr pass} {
    set inst [$block findInst [string range $where 0 end-4]]
    if {$inst eq "NULL"} {
      # OpenSTA's name escapes the brackets that odb keeps plain; find it by the clock pin
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $where]]]
    }
    set gained 0
    foreach cell [lreverse [clock_cells_above $inst]] {
      if {[$cell getName] in $tried} continue
      set below [clocked_below $cell]
      if {[llength $below] * 4 >= $registers} continue
      set old [[$cell getMaster] getName]
      set new [twin $old 1]
      if {$new eq ""} continue
      swap $cell $new
      lassign [port_window] now now_where now_over now_arrivals
      # the most that any register's clock moved at any corner
      set moved 0.0
      dict for {label times} $now_arrivals {
        dict for {corner time} $times {
          if {[dict exists $arrivals $label $corner]} {
            set moved [expr {max($moved, abs($time - [dict get $arrivals $label $corner]))}]
          }
        }
      }
      set broken ""
      foreach corner $corners {
        foreach kind {max min} margin [list $setup_margin $hold_margin] {
          set slack [worst_value $kind $corner]
          if {$slack < min($margin, [dict get $guards $kind $corner])} {
            set broken "$kind $corner [format %.1f $slack]"
          }
        }
      }
      foreach register $below {
        set name [$register getName]
        if {[dict exists $::other_slack $name]} {
          lassign [dict get $::other_slack $name] min max
          if {$min < $hold_margin + $moved + 2.0 || $max < $setup_margin + $moved + 2.0} {
            set broken "$other at $name ($min, $max) against a clock move of [format %.1f $moved]"
          }
        }
      }
      if {$now >= $worst - 0.5 || $broken ne ""} {
        swap $cell $old
        incr undone
        lappend tried [$cell getName]
        lappend ::log "[$cell getName] $old -> $new undone: port window [format %.1f $worst] -> [format %.1f $now] $broken"
        continue
      }
      incr swapped
      lappend ::log "[$cell getName] $old -> $new: port window [format %.1f $worst] at $where -> [format %.1f $now] at $now_where, [llength $below] registers below, clock moved up to [format %.1f $moved] ps"
      set worst $now
      set where $now_where
      set over $now_over
      set arrivals $now_arrivals
      set gained 1
      break
    }
    if {!$gained} break
  }
  utl::info FLW 947 "vt port window [join $corners +] after: worst [format %.1f $worst] ps at $where, $over over [format %.1f $::window_target] ps"
}

# SKEW WITHIN CK_F
# The specification holds ck_f's register clock pins within 80 ps of each other at every corner.
# The tree is aimed at the global route, and routing then moves some branches: on r13b the
# settings gate's clones and the middle band of the die came about 20 ps earlier than the global
# route had shown, and ck_f's skew went from 77 to 86 ps at SS (the record "The ck_f trunk judged on the global route: trials tA and tB, run r13b"). Every clock
# buffer and clock gate of the tree is SLVT, so a swap here can only delay: a clock cell above the
# earliest registers moves to its LVT, then its RVT twin, which changes no wire. The cells are
# tried from the register up, for the earliest registers in turn, leaving out the cells that
# clock a quarter of ck_f's registers or more. A swap stays if the registers' spread beyond
# WTE_ECO_SKEW_WINDOW falls, the latest register comes no later at any loaded corner, setup and
# hold keep their margins at each loaded corner (or get no worse where they already miss), the
# port window gets no worse past its target, and the registers below keep the other mode's
# slack, as for the port window's swaps above. Trial p1 on rel13's routed database at SS and FF:
# 12 swaps, all on the settings gate's clones and one of its leaf buffers, took ck_f's skew at SS
# from 86 to 76 ps in scripts/clock_report.tcl, with setup and hold unchanged. The measure here
# leaves out the clock report's late derate, so it reads 79.2 and 69.9 ps for the same trees.
proc divider_registers {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_divider_* [$inst getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        dict set found [[$load getInst] getName] 1
      }
    }
  }
  return $found
}

# ck_f's register clock pins as {instance {corner ps}}: no macros, clock gates or divider registers
proc skew_arrivals {} {
  lassign [::clock_arrival::measure ck_f] name pins means
  set found [dict create]
  dict for {pin times} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"
        || [dict exists $::skew_dividers [$inst getName]]} continue
    dict for {corner time} $times {
      dict set found [$inst getName] $corner [expr {$time * 1e12}]
    }
  }
  return $found
}

# {corner {earliest latest excess}} and the total excess over the window
proc skew_spread {arrivals} {
  set spread [dict create]
  set total 0.0
  foreach corner $::corners {
    set low 1e9
    set high -1e9
    dict for {name times} $arrivals {
      set time [dict get $times $corner]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    set excess [expr {max(0.0, $high - $low - $::skew_window)}]
    dict set spread $corner [list $low $high $excess]
    set total [expr {$total + $excess}]
  }
  return [list $spread $total]
}

proc spread_text {spread} {
  set parts {}
  dict for {corner figures} $spread {
    lassign $figures low high
    lappend parts [format "%s %.1f to %.1f (%.1f)" $corner $low $high [expr {$high - $low}]]
  }
  return [join $parts ", "]
}

if {$mode eq "func" && "skew" in $repairs} {
  set ::skew_window $::env(WTE_ECO_SKEW_WINDOW)
  set ::skew_dividers [divider_registers]
  set arrivals [skew_arrivals]
  set registers [dict size $arrivals]
  lassign [skew_spread $arrivals] spread total
  utl::info FLW 948 "vt ck_f skew [join $corners +] before: $registers registers, [spread_text $spread], [format %.1f $total] ps over the $::skew_window ps window"
  set guards [dict create]
  foreach corner $corners {
    foreach kind {max min} {
      dict set guards $kind $corner [worst_value $kind $corner]
    }
  }
  lassign [port_window] window_worst
  set tried {}
  set skew_swaps 0
  for {set pass 1} {$pass <= 200 && $total > 0.0} {incr pass} {
    # the corner furthest over the window, and its registers from the earliest on
    set worst_corner ""
    set most -1.0
    dict for {corner figures} $spread {
      if {[lindex $figures 2] > $most} {
        set most [lindex $figures 2]
        set worst_corner $corner
      }
    }
    lassign [dict get $spread $worst_corner] low high
    set early {}
    dict for {name times} $arrivals {
      if {[dict get $times $worst_corner] < $high - $::skew_window} {
        lappend early [list $name [dict get $times $worst_corner]]
      }
    }
    set kept 0
    set leaves {}
    foreach entry [lsort -real -index 1 $early] {
      set inst [$block findInst [lindex $entry 0]]
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf in $leaves} continue
      lappend leaves $leaf
      if {[llength $leaves] > 20} break
      foreach cell [clock_cells_above $inst] {
        set old [[$cell getMaster] getName]
        set new [twin $old -1]
        set key "[$cell getName] $new"
        if {$new eq "" || $key in $tried} continue
        set below [clocked_below $cell]
        if {[llength $below] * 4 >= $registers} continue
        lappend tried $key
        swap $cell $new
        set now_arrivals [skew_arrivals]
        lassign [skew_spread $now_arrivals] now_spread now_total
        set broken ""
        foreach corner $corners {
          if {[lindex [dict get $now_spread $corner] 1] > [lindex [dict get $spread $corner] 1] + 0.2} {
            set broken "latest at $corner [format %.1f [lindex [dict get $now_spread $corner] 1]]"
          }
        }
        if {$broken eq "" && $now_total < $total - 0.2} {
          set moved 0.0
          foreach register $below {
            set name [$register getName]
            if {![dict exists $arrivals $name]} continue
            foreach corner $corners {
              set moved [expr {max($moved, abs([dict get $now_arrivals $name $corner] - [dict get $arrivals $name $corner]))}]
            }
          }
          foreach corner $corners {
            foreach kind {max min} margin [list $setup_margin $hold_margin] {
              set slack [worst_value $kind $corner]
              if {$slack < min($margin, [dict get $guards $kind $corner])} {
                set broken "$kind $corner [format %.1f $slack]"
              }
            }
          }
          lassign [port_window] now_window
          if {$now_window > max($::window_target, $window_worst) + 0.2} {
            set broken "port window [format %.1f $now_window]"
          }
          foreach register $below {
            set name [$register getName]
            if {[dict exists $::other_slack $name]} {
              lassign [dict get $::other_slack $name] min max
              if {$min < $hold_margin + $moved + 2.0 || $max < $setup_margin + $moved + 2.0} {
                set broken "$other at $name ($min, $max) against a clock move of [format %.1f $moved]"
              }
            }
          }
        } elseif {$broken eq ""} {
          set broken "excess [format %.1f $total] -> [format %.1f $now_total]"
        }
        if {$broken ne ""} {
          swap $cell $old
          incr undone
          lappend ::log "[$cell getName] $old -> $new undone: $broken"
          continue
        }
        incr swapped
        incr skew_swaps
        lappend ::log "[$cell getName] $old -> $new: ck_f [spread_text $now_spread], [llength $below] registers below, clock moved up to [format %.1f $moved] ps"
        set arrivals $now_arrivals
        set spread $now_spread
        set total $now_total
        set window_worst [expr {max($window_worst, $now_window)}]
        set kept 1
        break
      }
      if {$kept} break
    }
    if {!$kept} break
  }
  utl::info FLW 949 "vt ck_f skew [join $corners +] after: $skew_swaps swaps, [spread_text $spread], [format %.1f $total] ps over the $::skew_window ps window"
}

# CROSSINGS WITH THE DIVIDED CLOCKS
# The specification holds the ck_f and divided-clock registers of each crossing within 80 ps of
# each other. The divided clocks reach their few registers through the divider register, its
# output gate and the test-mode mux, and on rel15 ck_h's 6 registers came 358 ps after ck_f at SS,
# later than every ck_f register, while the command port's ck_f partners were among the earliest:
# 80 and 83 ps at SS in scripts/clock_report.tcl. Here the cells on a divided clock's own path,
# from the divider's output gate down to its registers, move to a faster twin, one at a time from
# the gate on, while that clock's worst crossing pair exceeds WTE_ECO_CROSSING_AIM. The
# pairs are found as the clock report finds them: the ends of the timing paths between ck_f and
# the divided clock, each with every register of the launching clock in its fan-in. A swap stays
# if the worst pair falls, setup and hold keep their margins at each loaded corner (or get no
# worse where they already miss), no ck_f arrival reaches a divided register (the mux must keep
# its case analysis), and the divided registers keep the other mode's slack against the move.
# With SS and FF loaded, the divided clocks' hold is not timed (above), so this runs with SS alone;
# their hold at FF is read in the session of FF alone after it.
proc crossing_pairs {divided} {
  set pairs {}
  foreach {launch capture} [list ck_f $divided $divided ck_f] {
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set end_pin [$path_end pin]
      set end_cell [get_cells -of_objects $end_pin]
      if {![is_register $end_cell]} continue
      foreach start_cell [get_fanin -to $end_pin -flat -startpoints_only -only_cells] {
        if {![is_register $start_cell]} continue
        set pair [expr {$launch eq "ck_f" ? [list $start_cell $end_cell] : [list $end_cell $start_cell]}]
        dict set pairs "[get_full_name [lindex $pair 0]] [get_full_name [lindex $pair 1]]" \
          [list [clock_pin_vertex [lindex $pair 0]] [clock_pin_vertex [lindex $pair 1]]]
      }
    }
  }
  return $pairs
}

# A register: a sequential cell of the kit other than a clock gate
proc is_register {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc clock_pin_vertex {cell} {
  return [lindex [[get_pins -of_objects $cell -filter "is_register_clock == 1"] vertices] 0]
}

# {worst pair skew in ps, its pair, pairs whose divided register sees ck_f}: the largest distance
# at any loaded corner between a pair's two registers, each at its own clock's active edge
proc crossing_worst {divided pairs} {
  sta::worst_slack_cmd max
  set worst 0.0
  set where ""
  set stray 0
  dict for {names vertices} $pairs {
    lassign $vertices full_rate divided_rate
    set full_times [::clock_arrival::at_vertex $full_rate [::clock_arrival::active_edge $full_rate]]
    set divided_times [::clock_arrival::at_vertex $divided_rate [::clock_arrival::active_edge $divided_rate]]
    if {[dict exists $divided_times ck_f]} {
      incr stray
    }
    if {![dict exists $full_times ck_f] || ![dict exists $divided_times $divided]} continue
    foreach corner $::corners {
      if {![dict exists $full_times ck_f $corner] || ![dict exists $divided_times $divided $corner]} continue
      set skew [expr {abs([dict get $divided_times $divided $corner] - [dict get $full_times ck_f $corner]) * 1e12}]
      if {$skew > $worst} {
        set worst $skew
        set where "$names at $corner"
      }
    }
  }
  return [list $worst $where $stray]
}

# The cells of a divided clock's path, from the divider's output gate down to a register's clock
# pin. OpenSTA starts a generated clock's path at its source pin, the gate, and in the trial on
# rel15's routed database a faster divider register or inverter above it gained nothing here.
proc divided_path_cells {vertex} {
  set paths [$vertex path_iterator [::clock_arrival::active_edge $vertex] max]
  set longest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {$longest eq "" || [llength [$path pins]] > [llength [$longest pins]]} {
      set longest $path
    }
  }
  set pins [expr {$longest eq "" ? {} : [$longest pins]}]
  $paths finish
  set cells {}
  foreach pin [lreverse $pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

if {$mode eq "func" && "crossing" in $repairs} {
  set aim $::env(WTE_ECO_CROSSING_AIM)
  set guards [dict create]
  foreach corner $corners {
    foreach kind {max min} {
      dict set guards $kind $corner [worst_value $kind $corner]
    }
  }
  foreach divided {ck_h ck_q} {
    set pairs [crossing_pairs $divided]
    lassign [crossing_worst $divided $pairs] worst where stray
    utl::info FLW 1060 "vt crossing ck_f and $divided [join $corners +] before: [dict size $pairs] pairs, worst [format %.1f $worst] ps ($where), aim $aim ps"
    if {![dict size $pairs] || $worst <= $aim} continue
    set first [lindex [dict values $pairs] 0 1]
    set cells [divided_path_cells $first]
    utl::info FLW 1062 "vt crossing $divided path: [join [lmap cell $cells {format "%s (%s)" [$cell getName] [[$cell getMaster] getName]}] {, }]"
    # every register of the divided clock, since its own cells move them all
    set registers {}
    dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $divided] {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    set crossing_swaps 0
    set first_worst $worst
    foreach cell $cells {
      while {$worst > $aim} {
        set old [[$cell getMaster] getName]
        set new [twin $old 1]
        if {$new eq ""} break
        swap $cell $new
        lassign [crossing_worst $divided $pairs] now where_now now_stray
        set broken ""
        if {$now_stray > $stray} {
          set broken "ck_f reaches $now_stray divided registers"
        } elseif {$now >= $worst - 0.2} {
          set broken "worst pair [format %.1f $worst] -> [format %.1f $now]"
        } else {
          foreach corner $corners {
            foreach kind {max min} margin [list $setup_margin $hold_margin] {
              set slack [worst_value $kind $corner]
              if {$slack < min($margin, [dict get $guards $kind $corner])} {
                set broken "$kind $corner [format %.1f $slack]"
              }
            }
          }
          # the other mode's slack was taken before the first swap, so the whole move counts
          set moved [expr {$first_worst - $now}]
          foreach name $registers {
            if {[dict exists $::other_slack $name]} {
              lassign [dict get $::other_slack $name] min max
              if {$min < $hold_margin + $moved + 2.0 || $max < $setup_margin + $moved + 2.0} {
                set broken "$other at $name ($min, $max) against a clock move of [format %.1f $moved]"
              }
            }
          }
        }
        if {$broken ne ""} {
          swap $cell $old
          incr undone
          lappend ::log "[$cell getName] $old -> $new undone: $broken"
          break
        }
        incr swapped
        incr crossing_swaps
        lappend ::log "[$cell getName] $old -> $new: ck_f and $divided worst pair [format %.1f $worst] -> [format %.1f $now] ps ($where_now)"
        set worst $now
        set where $where_now
      }
    }
    utl::info FLW 1061 "vt crossing ck_f and $divided [join $corners +] after: $crossing_swaps swaps, worst [format %.1f $worst] ps ($where)"
  }
}

# SETUP
# Paths that miss setup at SS by less than the margin, worst first, up to eight passes. In a path
# the cells are tried from its end, where the arrival is latest.
if {"setup" in $repairs} {
  for {set pass 1} {$pass <= 8} {incr pass} {
    set paths [failing_paths max slow $setup_margin]
    if {![llength $paths]} break
    set changed 0
    foreach entry $paths {
      lassign $entry endpoint cells
      set before [endpoint_slack $endpoint max]
      if {$before >= $setup_margin} continue
      foreach inst $cells {
        set old [[$inst getMaster] getName]
        set new [twin $old 1]
        if {$new eq ""} continue
        swap $inst $new
        set after [endpoint_slack $endpoint max]
        set hold [through_slack $inst min]
        if {$after <= $before || $hold < $hold_margin || ![other_ok $inst 0 $hold_margin]} {
          swap $inst $old
          incr undone
          continue
        }
        incr swapped
        incr changed
        lappend ::log "[$inst getName] $old -> $new: setup at [get_full_name $endpoint] [format %.1f $before] -> [format %.1f $after], hold through it [format %.1f $hold]"
        set before $after
        if {$after >= $setup_margin} break
      }
    }
    utl::info FLW 991 "vt setup pass $pass: [llength $paths] paths, $changed swaps"
    if {!$changed} break
  }
}

# HOLD
# Paths that miss hold at any loaded corner by less than the margin; the cells are tried from
# the launching end.
if {"hold" in $repairs} {
  for {set pass 1} {$pass <= 8} {incr pass} {
    set paths {}
    foreach corner $corners {
      lappend paths {*}[failing_paths min $corner $hold_margin]
    }
    if {![llength $paths]} break
    set changed 0
    foreach entry $paths {
      lassign $entry endpoint cells
      set before [endpoint_slack $endpoint min]
      if {$before >= $hold_margin} continue
      foreach inst [lreverse $cells] {
        set old [[$inst getMaster] getName]
        set new [twin $old -1]
        if {$new eq ""} continue
        swap $inst $new
        set after [endpoint_slack $endpoint min]
        set setup [through_slack $inst max]
        if {$after <= $before || $setup < $setup_margin || ![other_ok $inst 1 $setup_margin]} {
          swap $inst $old
          incr undone
          continue
        }
        incr swapped
        incr changed
        lappend ::log "[$inst getName] $old -> $new: hold at [get_full_name $endpoint] [format %.1f $before] -> [format %.1f $after], setup through it [format %.1f $setup]"
        set before $after
        if {$after >= $hold_margin} break
      }
    }
    utl::info FLW 992 "vt hold pass $pass: [llength $paths] paths, $changed swaps"
    if {!$changed} break
  }
}

# RESULT
foreach line $::log {
  puts "  $line"
}
figures after
# This mode's slack through each cell that can swap, where either kind is under 200 ps
set out [open $::env(WTE_VT_SLACK_DIR)/6_0_vt_$mode.slack w]
set written 0
foreach inst [$block getInsts] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
  set min [through_slack $inst min]
  set max [through_slack $inst max]
  if {$min < 200.0 || $max < 200.0} {
    puts $out "[$inst getName] [format %.1f $min] [format %.1f $max]"
    incr written
  }
}
close $out
utl::info FLW 996 "vt $mode: slack of $written cells written"
utl::info FLW 993 "vt $mode [join $corners +]: $swapped cells swapped, $undone swaps undone, [llength [$block getInsts]] instances"
write_db $::env(WTE_ECO_OUT)
