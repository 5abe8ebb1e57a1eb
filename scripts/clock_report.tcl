set failed 0
set passed 0
set lines {}

proc report {verdict item text} {
  global failed passed lines
  if {$verdict eq "PASS"} {
    incr passed
  } else {
    incr failed
  }
  set line "$verdict $item: $text"
  puts $line
  lappend lines $line
}

proc note {text} {
  global lines
  puts "  $text"
  lappend lines "  $text"
}

proc finish {} {
  global failed passed lines
  set line "clock_report: $passed passed, $failed failed"
  puts $line
  lappend lines $line
  if {[info exists ::env(OUT)]} {
    file mkdir [file dirname $::env(OUT)]
    set out [open $::env(OUT) w]
    puts $out [join $lines \n]
    close $out
  }
  exit [expr {$failed > 0 || $passed == 0}]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Late arrival of the clock edge that a register samples on, in ps, by clock, so every figure below
# carries the SDC's 5% late derate. Pins whose register drives a clock (the divider flops, clock
# gates) are no sinks and give nothing.
proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  if {$active eq ""} {
    return {}
  }

  set found {}
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set time [ps [expr {[$path arrival] - $edge_time}]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc driven_by_buffer {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      return 1
    }
  }
  return 0
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

if {[catch {
  # SETTINGS
  foreach name {SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corner [string toupper $::env(CORNER)]
  if {$corner ni {SS FF}} {
    error "CORNER is $corner, expected SS or FF"
  }
  if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
    set ::env(OUT) build/checks/clock_report_$corner.txt
  }
  file mkdir [file dirname $::env(OUT)]
  set kit $::env(FLOW_HOME)/platforms/asap7
  set macros {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64}

  # LIBRARIES
  foreach vt {L R SL} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                  SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}${suffix}
    }
  }
  # The macros ship a typical view only, so both corners read it and the SDC derates it.
  foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
  }

  # DESIGN
  set in_openroad [expr {[info commands read_db] ne ""}]
  if {$in_openroad} {
    if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
      error "no database: ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}]"
    }
    read_db $::env(ODB)
    set design $::env(ODB)
  } else {
    if {![info exists ::env(NETLIST)] || ![file exists $::env(NETLIST)]} {
      error "sta needs NETLIST, a Verilog netlist of wte"
    }
    read_verilog $::env(NETLIST)
    link_design wte
    set design $::env(NETLIST)
  }

  # FAULTS
  # A bad-input case edits the design here, before any timing.
  if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
    source $::env(FAULTS)
  }

  # PARASITICS
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
  } elseif {!$in_openroad} {
    error "sta needs SPEF, since a netlist alone gives no wire delay"
  } else {
    source $kit/setRC.tcl
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      set spef [file rootname $::env(OUT)].spef
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $kit/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
      set parasitics "extracted from the routed wires into $spef"
    } else {
      # The clock tree is routed on M5 and M6, far below the kit's default clock wire resistance.
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      set parasitics "estimated from placement, clock wires as M5"
    }
  }

  # CONSTRAINTS
  # The SDC is read with ideal clocks, and only a clock found to have a tree is propagated below.
  read_sdc $::env(SDC)
  puts "clock_report $corner: $design, parasitics $parasitics"
  lappend lines "clock_report $corner: $design, parasitics $parasitics"

  # SINKS
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros} continue
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_full_name $clock] $pin
    }
  }

  # TREES
  set domains {ck_f ck_h ck_q pclk}
  set built {}
  foreach name $domains {
    if {[get_clocks -quiet $name] eq ""} {
      report FAIL "$name tree" "no clock of that name in $::env(SDC)"
      continue
    }
    if {![dict exists $sinks $name]} {
      report FAIL "$name tree" "the clock reaches no register"
      continue
    }
    set pins [dict get $sinks $name]
    set buffered 0
    foreach pin $pins {
      incr buffered [driven_by_buffer $pin]
    }
    set share [expr {100.0 * $buffered / [llength $pins]}]
    # Small gated branches can hang straight on a clock gate, so a built tree is taken as 90% of
    # the clock pins behind a buffer or inverter. An unbuilt database has none.
    if {$share < 90.0} {
      report FAIL "$name tree" [format "no tree, %d of %d register clock pins behind a buffer (%.0f%%), clock left ideal" \
        $buffered [llength $pins] $share]
      continue
    }
    report PASS "$name tree" [format "%d of %d register clock pins behind a buffer (%.0f%%)" \
      $buffered [llength $pins] $share]
    lappend built $name
  }
  foreach name $built {
    set_propagated_clock [get_clocks $name]
  }
  sta::worst_slack_cmd max

  # LATENCIES
  set latency {}
  foreach name $built {
    if {![[sta::find_clock $name] is_propagated]} {
      report FAIL "$name tree" "clock not propagated"
      continue
    }
    foreach pin [dict get $sinks $name] {
      set times [sink_latency $pin]
      if {![dict exists $times $name]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      dict set latency $name $cell [dict get $times $name]
    }
  }

  # INSERTION DELAY AND SKEW
  set insertion_limits {ck_f 350 ck_h 420 ck_q 420 pclk {}}
  set means {}
  foreach name $built {
    if {![dict exists $latency $name]} {
      report FAIL "$name insertion" "no register latency measured"
      continue
    }
    set values [dict values [dict get $latency $name]]
    lassign [stats $values] low mean high
    dict set means $name $mean
    set limit [dict get $insertion_limits $name]
    set text [format "min %.0f mean %.0f max %.0f ps over %d registers" $low $mean $high [llength $values]]
    if {$limit eq ""} {
      report PASS "$name insertion" "$text, no limit"
    } else {
      report [expr {$high <= $limit ? "PASS" : "FAIL"}] "$name insertion" "$text, limit $limit"
    }
    set skew [expr {$high - $low}]
    report [expr {$skew <= 80 ? "PASS" : "FAIL"}] "$name skew" [format "%.0f ps, limit 80" $skew]
  }

  # CROSSING PAIRS
  # Endpoints come from the timing paths between the two clocks, and every register of the
  # launching clock in an endpoint's fan-in is its partner. Skew is the divided register's
  # latency less its ck_f partner's.
  foreach divided {ck_h ck_q} {
    set pair_count 0
    foreach {launch capture} [list ck_f $divided $divided ck_f] {
      set class "$launch to $capture"
      if {$launch ni $built || $capture ni $built} {
        report FAIL "crossing $class" "no tree on one of the clocks"
        continue
      }
      set pairs {}
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $ends {
        set end_pin [$path_end pin]
        set end_cell [get_full_name [get_cells -of_objects $end_pin]]
        if {![dict exists $latency $capture $end_cell]} continue
        foreach start_cell [get_fanin -to $end_pin -flat -startpoints_only -only_cells] {
          set start_cell [get_full_name $start_cell]
          if {![dict exists $latency $launch $start_cell]} continue
          set launch_time [dict get $latency $launch $start_cell]
          set capture_time [dict get $latency $capture $end_cell]
          set skew [expr {$launch eq "ck_f" ? $capture_time - $launch_time : $launch_time - $capture_time}]
          dict set pairs "$start_cell -> $end_cell" $skew
        }
      }
      set count [dict size $pairs]
      incr pair_count $count
      if {$count == 0} {
        report PASS "crossing $class" "no register pairs, no timing path in this direction"
        continue
      }
      set ranked [lsort -real -decreasing -index 1 [lmap {pair skew} $pairs {list $pair [expr {abs($skew)}] $skew}]]
      lassign [stats [dict values $pairs]] low mean high
      set worst [lindex $ranked 0 1]
      set text [format "%d pairs, %s less ck_f from %.0f to %.0f ps, worst %.0f ps" $count $divided $low $high $worst]
      report [expr {$worst <= 80 ? "PASS" : "FAIL"}] "crossing $class skew" "$text, limit 80"
      report [expr {$worst <= 20 ? "PASS" : "FAIL"}] "crossing $class target" [format "worst %.0f ps, target 20" $worst]
      foreach entry [lrange $ranked 0 4] {
        note [format "%+.0f ps %s" [lindex $entry 2] [lindex $entry 0]]
      }
    }
    if {$pair_count == 0 && "ck_f" in $built && $divided in $built} {
      report FAIL "crossing ck_f and $divided" "no register pair found in either direction"
    }
  }
} message]} {
  report FAIL "run" [lindex [split $message \n] 0]
}

finish
