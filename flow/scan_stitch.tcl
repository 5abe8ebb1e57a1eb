# PROCEDURES
# ORFS sources a hook inside a procedure, so everything these need is passed in.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

proc scan_is_flop {master} {
  regexp {^(DFF|SDF)} $master
}

# Functional clock source of a net: a port or the first cell that is not a buffer, an inverter,
# a clock gate or a test clock mux. A divided clock belongs to the clock of its register. With
# to_mux set, the trace stops at a test clock mux instead, which names the tree in shift mode.
proc scan_clock_source {net test_mode {to_mux 0}} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return undriven
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master] || [scan_is_flop $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$to_mux && [string match AO22* $master]} {
      return [$inst getName]
    } elseif {[string match AO22* $master] && [[$inst findITerm B2] getNet] eq $test_mode} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[string match AO22* $master] && [[$inst findITerm A2] getNet] eq $test_mode} {
      set net [[$inst findITerm B1] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return loop
}

# The flop whose output reaches a net through buffers and inverters only, or NULL
proc scan_source_flop {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return NULL
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[scan_is_flop $master]} {
      return $inst
    }
    if {![scan_is_buffer $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Flops whose D a net reaches through buffers and inverters, and the count of its other loads.
# Scan inputs and scan outputs are not counted.
proc scan_loads {net} {
  set flops {}
  set others 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {![string match {scan_out\[*} [$port getName]]} {
        incr others
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[scan_is_flop $master] && $pin eq "D"} {
        lappend flops $inst
      } elseif {[scan_is_flop $master] && $pin eq "SI"} {
        continue
      } elseif {[scan_is_buffer $master] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr others
      }
    }
  }
  list $flops $others
}

# Split units {x y weight flops tree} by one axis into parts of exactly the given weights. A unit
# that does not fit the space left in a part goes to the next part.
proc scan_split {units sizes axis} {
  set queue [lsort -real -index $axis $units]
  set parts {}
  foreach size $sizes {
    set part {}
    set deferred {}
    set filled 0
    set index 0
    while {$filled < $size && $index < [llength $queue]} {
      set unit [lindex $queue $index]
      incr index
      set weight [lindex $unit 2]
      if {$filled + $weight <= $size} {
        lappend part $unit
        incr filled $weight
      } else {
        lappend deferred $unit
      }
    }
    if {$filled != $size} {
      utl::error FLW 931 "scan stitch cannot fill a part of $size flops without splitting a synchronizer"
    }
    set queue [concat $deferred [lrange $queue $index end]]
    lappend parts $part
  }
  return $parts
}

# Serpentine through one region in an even number of bands, so that the chain starts and ends
# on its west side, nearest the scan ports. The flops of each shift clock tree are taken in one
# run, because every change of tree along a chain is a hold path between trees that are balanced
# only in functional mode. The chain starts and ends on the ck_f tree: its first unit comes first,
# the other trees' runs follow, largest first, and the rest of the ck_f run ends the chain. A
# chain head or tail on another tree (an APB register on pclk, say) puts a shift hold repair on the
# scan port's path, which func mode times against the port's budget.
proc scan_serpentine {units} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 4] $unit
  }
  if {![dict exists $groups ck_f] || [llength [dict get $groups ck_f]] < 2} {
    utl::error FLW 944 "scan stitch finds fewer than two ck_f units in a region, so a chain cannot start and end on ck_f"
  }
  set primary [scan_serpentine_run [dict get $groups ck_f]]
  set order [lindex $primary 0 3]
  set others [lmap tree [dict keys $groups] {
    if {$tree eq "ck_f"} continue
    dict get $groups $tree
  }]
  foreach group [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $others] {
    foreach unit [scan_serpentine_run $group] {
      lappend order {*}[lindex $unit 3]
    }
  }
  foreach unit [lrange $primary 1 end] {
    lappend order {*}[lindex $unit 3]
  }
  return $order
}

# Units of one tree in serpentine order
proc scan_serpentine_run {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, 1.0)}]
  set count 0
  foreach unit $units {
    incr count [lindex $unit 2]
  }
  set bands [expr {max(2, 2 * round(sqrt($count * $height / (3.0 * $width)) / 2.0))}]
  set band_height [expr {$height / $bands}]

  for {set band 0} {$band < $bands} {incr band} {
    set members($band) {}
  }
  foreach unit $units {
    set band [expr {min($bands - 1, int(([lindex $unit 1] - $y_min) / $band_height))}]
    lappend members($band) $unit
  }

  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 0 $members($band)]
  }
  return $order
}

proc scan_place {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
  } else {
    set box [[$block findBTerm $name] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A buffer at a scan port, for a port that the flow left unbuffered because it was tied off or
# unread. Detailed placement legalizes it.
proc scan_port_buffer {block port master} {
  set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$port getName]]_buffer"]
  set core [$block getCoreArea]
  lassign [scan_place $block [$port getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# LOAD
if {[info exists ::env(IN_ODB)] && $::env(IN_ODB) ne ""} {
  read_db $::env(IN_ODB)
}
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

set chains 0
foreach port [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$port getName]]} {
    incr chains
  }
}
if {$chains == 0} {
  utl::error FLW 932 "scan stitch finds no scan_in ports"
}
set test_mode [[$block findBTerm test_mode] getNet]

# SCAN FLOPS AND CLOCK DOMAINS
set scan_flops {}
set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![scan_is_flop $master]} continue
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $name
    set source [scan_source_flop [[$inst findITerm SI] getNet]]
    if {$source eq "NULL" || [$source getName] ne $name} {
      utl::error FLW 933 "$name is stitched already, its SI must take its own QN"
    }
  } elseif {[string match DFFASRHQN* $master]} {
    lappend off_chain [list $name $master "asynchronous set or reset"]
  } elseif {[string match u_clock_reset.u_clock_divider.* $name]} {
    lappend off_chain [list $name $master "divider, its output is a clock"]
  } else {
    utl::error FLW 934 "$name ($master) is a plain flop outside the divider"
  }
}

set domains [dict create]
set trees [dict create]
set sources [dict create]
foreach name $scan_flops {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock]} {
    dict set sources $clock [list [scan_clock_source $clock $test_mode] [scan_clock_source $clock $test_mode 1]]
  }
  lassign [dict get $sources $clock] domain tree
  dict set domains $name $domain
  dict set trees $name $tree
}

# SYNCHRONIZERS
# First stages are the stage_1 registers of every two-flop synchronizer, and any scan flop whose
# D comes straight from a flop of another clock and whose output feeds one flop and nothing else.
# Held data that is captured from another clock and read by logic is not a synchronizer.
set named_stages {}
set candidates {}
foreach name $scan_flops {
  if {[regexp {\.stage_1(\\?\[[0-9]+\\?\])?\$} $name]} {
    lappend named_stages $name
    continue
  }
  set inst [$block findInst $name]
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  if {[dict exists $domains [$source getName]]} {
    set source_clock [dict get $domains [$source getName]]
  } else {
    set source_clock [scan_clock_source [[$source findITerm CLK] getNet] $test_mode]
  }
  if {$source_clock ne [dict get $domains $name]} {
    lappend candidates $name
  }
}

set next_stage [dict create]
set captures 0
foreach name [concat $named_stages $candidates] {
  set inst [$block findInst $name]
  lassign [scan_loads [[$inst findITerm QN] getNet]] followers others
  set followers [lmap flop $followers {$flop getName}]
  if {[llength $followers] == 1 && $others == 0 && [dict exists $domains [lindex $followers 0]]} {
    dict set next_stage $name [lindex $followers 0]
  } elseif {$name in $named_stages} {
    utl::error FLW 935 "synchronizer stage $name feeds [llength $followers] flops and $others other loads"
  } else {
    incr captures
  }
}

# Join stages into whole synchronizers, first stage first
set later_stages [dict values $next_stage]
set synchronizers {}
dict for {name follower} $next_stage {
  if {$name in $later_stages} continue
  set stages [list $name]
  while {[dict exists $next_stage [lindex $stages end]]} {
    lappend stages [dict get $next_stage [lindex $stages end]]
  }
  lappend synchronizers $stages
}

# UNITS
# A synchronizer is one unit, placed at its first stage. Its stages share one clock tree.
set in_synchronizer [dict create]
foreach stages $synchronizers {
  foreach name $stages {
    dict set in_synchronizer $name $stages
  }
}
set units {}
foreach name $scan_flops {
  if {[dict exists $in_synchronizer $name]} {
    set stages [dict get $in_synchronizer $name]
    if {$name ne [lindex $stages 0]} continue
  } else {
    set stages [list $name]
  }
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_um}]
  lappend units [list $x $y [llength $stages] $stages [dict get $trees $name]]
}

# REGIONS
# Four columns of four regions, each holding one chain. Lengths differ by one at most.
set total [llength $scan_flops]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra)}]
}
set rows [expr {int(sqrt($chains))}]
while {$chains % $rows} {
  incr rows -1
}
set columns [expr {$chains / $rows}]

set column_sizes {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_sizes [tcl::mathop::+ {*}[lrange $lengths [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]]]
}
set orders {}
set column 0
foreach column_units [scan_split $units $column_sizes 0] {
  set row_sizes [lrange $lengths [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]]
  foreach region [scan_split $column_units $row_sizes 1] {
    lappend orders [scan_serpentine $region]
  }
  incr column
}

# PORT ASSIGNMENT
# Each region takes the free chain whose ports are closest to its two ends.
set pairs {}
for {set region 0} {$region < $chains} {incr region} {
  set order [lindex $orders $region]
  set start [scan_place $block [lindex $order 0]]
  set end [scan_place $block [lindex $order end]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set cost [expr {[scan_distance $start [scan_place $block "scan_in\[$chain\]"]] +
                    [scan_distance $end [scan_place $block "scan_out\[$chain\]"]]}]
    lappend pairs [list $cost $region $chain]
  }
}
set chain_order [dict create]
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost region chain
  if {[dict exists $chain_order $chain] || $region in $taken} continue
  dict set chain_order $chain [lindex $orders $region]
  lappend taken $region
}

# STITCH
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  utl::error FLW 943 "scan stitch finds no BUFx2_ASAP7_75t_L"
}
foreach chain [lsort -integer [dict keys $chain_order]] {
  set order [dict get $chain_order $chain]
  if {[dict exists $in_synchronizer [lindex $order end]] &&
      [lindex $order end] ne [lindex [dict get $in_synchronizer [lindex $order end]] end]} {
    utl::error FLW 937 "chain $chain would end on synchronizer stage [lindex $order end]"
  }

  # Input port, through its port buffers
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  if {$net eq [$port getNet]} {
    set buffer [scan_port_buffer $block $port $buffer_master]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
  }

  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Output port. Synthesis ties it low, through a buffer until global placement, and the tie
  # cell goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [$port getNet]
  set load NULL
  while {[set driver [scan_driver $tail]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tail [$load getNet]
  }
  if {$driver ne "NULL"} {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 938 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie cell"
    }
    if {[llength [$tail getITerms]] + [llength [$tail getBTerms]] != 2} {
      utl::error FLW 942 "the tie cell of scan_out\[$chain\] drives other loads"
    }
    odb::dbInst_destroy [$driver getInst]
  }
  if {$load eq "NULL"} {
    set buffer [scan_port_buffer $block $port $buffer_master]
    [$buffer findITerm Y] connect $tail
    set load [$buffer findITerm A]
  } else {
    $load disconnect
    odb::dbNet_destroy $tail
  }
  $load connect $net
}

# REPORT
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report_path $::env(REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set report_path $::env(REPORTS_DIR)/scan_chains.rpt
} else {
  utl::error FLW 939 "scan stitch needs REPORT for its chain report"
}
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "# scan chains, written by flow/scan_stitch.tcl"
puts $report "design [$block getName] chains $chains scan_flops $total synchronizers [llength $synchronizers] captures $captures off_chain [llength $off_chain]"
puts $report ""
puts $report "# chain length first last wire_um tree_changes"
set flop_lines {}
foreach chain [lsort -integer [dict keys $chain_order]] {
  set order [dict get $chain_order $chain]
  set wire [scan_distance [scan_place $block "scan_in\[$chain\]"] [scan_place $block [lindex $order 0]]]
  set wire [expr {$wire + [scan_distance [scan_place $block [lindex $order end]] [scan_place $block "scan_out\[$chain\]"]]}]
  set changes 0
  set previous ""
  set position 0
  foreach name $order {
    set tree [dict get $trees $name]
    if {$previous ne ""} {
      set wire [expr {$wire + [scan_distance [scan_place $block $previous] [scan_place $block $name]]}]
      if {$tree ne [dict get $trees $previous]} {
        incr changes
      }
    }
    lappend flop_lines "flop $chain $position $name [dict get $domains $name] $tree"
    set previous $name
    incr position
  }
  set line [format "chain %d length %d first %s last %s wire_um %.1f tree_changes %d" \
    $chain [llength $order] [lindex $order 0] [lindex $order end] [expr {$wire / double($units_per_um)}] $changes]
  puts $report $line
  utl::info FLW 940 $line
}
puts $report ""
puts $report "# synchronizer stages in order"
foreach stages $synchronizers {
  puts $report "sync [join $stages { }]"
}
puts $report ""
puts $report "# flops left off the chains"
foreach entry $off_chain {
  lassign $entry name master reason
  puts $report "off $name $master $reason"
}
puts $report ""
puts $report "# chain position flop clock tree"
puts $report [join $flop_lines "\n"]
close $report
utl::info FLW 941 "scan stitch: $total flops on $chains chains of $base to [expr {$base + ($extra > 0)}], [llength $synchronizers] synchronizers kept whole, $captures captures from another clock left free, report in $report_path"

if {[info exists ::env(OUT_ODB)] && $::env(OUT_ODB) ne ""} {
  write_db $::env(OUT_ODB)
}
