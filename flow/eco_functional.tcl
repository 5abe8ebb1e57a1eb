# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
set mode func
set corners {slow fast}
set repairs {}
source $::env(WTE_ROOT)/flow/corners.tcl
read_db $::env(WTE_ECO_IN)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(WTE_ROOT)/flow/eco_nets.tcl
source $::env(WTE_ECO_EDITS)

set signatures [dict create]
foreach net [signal_nets $block] {
  dict set signatures [$net getName] [net_signature $net]
}
set start_time [clock seconds]

# INCREMENTAL GLOBAL ROUTE
# The router records every change from here on and reroutes only the nets that they touch, around
# the guides of the routed database.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# COPIED CONES
proc eco_net {token} {
  global block new_nets
  lassign [split $token :] kind name
  if {$kind eq "existing"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1001 "ECO: no net $name in the routed database"
    }
    return $net
  }
  return [dict get $new_nets $name]
}

set new_nets [dict create]
for {set index 1} {$index <= $eco_new_nets} {incr index} {
  dict set new_nets $index [odb::dbNet_create $block eco_net_$index]
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1002 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [eco_net $token]
  }
  lappend added $inst
}

# REGISTERS
# Each changed register keeps its flop, with its place, clock and scan pins, and its data pin
# moves to the copied cone.
set orphans {}
foreach register $eco_registers {
  lassign $register flop_name pin token
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    utl::error FLW 1003 "ECO: no flop $flop_name"
  }
  set iterm [$flop findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $token]
  if {$old ne "NULL"} {
    lappend orphans $old
  }
  utl::info FLW 1004 "ECO: $flop_name/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [[eco_net $token] getName]"
}

# DEAD LOGIC
# A net with no load left loses its driver when that is a plain gate, buffer or inverter, and the
# sweep goes on through the driver's inputs.
set removed {}
while {[llength $orphans] > 0} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[llength [$net getBTerms]] > 0} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend orphans $input
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach line $removed {
  utl::info FLW 1005 "ECO: removed $line"
}

# PLACEMENT
# Each new cell starts at the centre of the pins that it connects to. Fillers within 3 um of that
# spot give up their sites, and the detailed placer moves only the new cells, with every other
# instance locked. The sites left over are filled again at the end.
set unit [$block getDbUnitsPerMicron]
set fillers_removed {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 1006 "ECO: [$inst getName] connects to no placed pin"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set reach [expr {3 * $unit}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set box [$other getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    lappend fillers_removed [$other getName]
    odb::dbInst_destroy $other
  }
}
utl::info FLW 1011 "ECO: [llength $fillers_removed] fillers removed around the new cells"
if {[llength $added] > 0} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $added || ![$inst isPlaced]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}
source $::env(WTE_ROOT)/flow/supplies.tcl

# CHANGED NETS
# A net that only lost loads, with its driver and every other pin where they were, keeps its wires
# less the branches that led to those loads (flow/eco_trim.tcl). Rerouting it whole met the held
# wires at corners that the router does not check (rel13). Every other net whose pins changed loses
# its wires, and the incremental global route gives it guides.
source $::env(WTE_ROOT)/flow/eco_trim.tcl
set rerouted {}
set trimmed [dict create]
foreach net [signal_nets $block] {
  set name [$net getName]
  set signature [net_signature $net]
  if {[dict exists $signatures $name]} {
    set old [dict get $signatures $name]
    if {$old eq $signature} continue
    set driven [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driven 1 }
    }
    # A net left with its driver alone, whose sweep kept a flop, macro or busy gate, has nothing
    # to join, so it loses its wires and goes to neither list.
    if {$driven && [llength $signature] < 2} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 1048 "ECO: $name keeps only its driver and loses its wires"
      continue
    }
    set lost_only [expr {$driven && [llength $signature] < [llength $old] && [$net getWire] ne "NULL"}]
    foreach pin $signature {
      if {$pin ni $old} { set lost_only 0 }
    }
    if {$lost_only && ![wire_joins_pins $net]} {
      set lost_only 0
      utl::warn FLW 1046 "ECO: $name only lost loads, but its wire joined pins through one of them, so it is rerouted"
    }
    if {$lost_only} {
      dict set trimmed $name [wire_pieces $net]
      continue
    }
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1007 "ECO: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets to reroute:\
  [join $rerouted {, }], [dict size $trimmed] to trim: [join [dict keys $trimmed] {, }]"
global_route -end_incremental

# TRIMMED NETS
# The incremental global route drops the wire of every net whose pins changed, so each net to trim
# gets the wire read above back before it is trimmed.
dict for {name pieces} $trimmed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    odb::dbWire_create $net
  }
  write_wire $net $pieces [lrepeat [llength $pieces] 1] {}
  set shapes [lmap piece $pieces {list [dict get $piece kind] [dict get $piece shapes]}]
  if {[lmap piece [wire_pieces $net] {list [dict get $piece kind] [dict get $piece shapes]}] ne $shapes} {
    utl::error FLW 1047 "ECO: the wire of $name written back differs from the one read"
  }
  lassign [trim_wire $net] segments vias patches shortened length
  utl::info FLW 1042 "ECO: $name keeps its wires, [expr {$segments + $vias + $patches}] pieces removed\
    ($segments segments, $vias vias, $patches patches), [format %.3f [expr {double($length) / $unit}]] um\
    of wire removed, $shortened segments shortened"
  set faults [wire_faults $net]
  if {[llength $faults] > 0} {
    utl::error FLW 1043 "ECO: the trimmed wire of $name is wrong:\n  [join $faults "\n  "]"
  }
  utl::info FLW 1044 "ECO: $name reaches its [llength [net_terminals $net]] pins with no dangling piece"
}

# TIMING OF THE CHANGED REGISTERS
# On wires estimated from the guides; sign-off times the routed database.
source $::env(WTE_ROOT)/flow/repair_constraints.tcl
estimate_parasitics -global_routing
foreach register $eco_registers {
  lassign $register flop_name pin
  set endpoint [get_pins [string map {[ \\[ ] \\]} $flop_name]/$pin]
  foreach corner $corners {
    report_checks -to $endpoint -path_delay min_max -corner $corner -format end -digits 1
  }
}

# DETAILED ROUTE
# With WTE_ECO_HELD set, the changed nets are routed in a scratch session that holds every other
# wire (flow/eco_held_route.tcl). This session then only fills the freed sites and writes the
# patched database, its DEF and the list of nets to route, under that prefix.
if {[info exists ::env(WTE_ECO_HELD)] && $::env(WTE_ECO_HELD) ne ""} {
  filler_placement $::env(FILL_CELLS)
  source $::env(WTE_ROOT)/flow/supplies.tcl
  check_placement
  set out [open $::env(WTE_ECO_HELD).nets w]
  puts $out [join $rerouted \n]
  close $out
  set out [open $::env(WTE_ECO_HELD).trimmed w]
  puts $out [join [dict keys $trimmed] \n]
  close $out
  write_db $::env(WTE_ECO_HELD).odb
  write_def $::env(WTE_ECO_HELD).def
  utl::info FLW 1012 "ECO edit done in [expr {[clock seconds] - $start_time}] s: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets left for the held route"
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_functional_eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_functional_eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 1008 "ECO route left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  source $::env(WTE_ROOT)/flow/supplies.tcl
  check_placement
  utl::info FLW 1009 "ECO done in [expr {[clock seconds] - $start_time}] s: [llength $added] cells added, [llength $removed] removed, [llength $rerouted] nets rerouted"
  write_db $::env(WTE_ECO_OUT)
}
