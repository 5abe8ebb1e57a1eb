# SPLICED DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(WTE_ECO_HELD).spliced.def
set block [ord::get_db_block]

# FROM THE PATCHED DATABASE
# DEF writes LOCKED and FIRM cells as FIXED and keeps no dont_touch, no supply rules and no block
# properties, so these are copied back from the patched database. The properties include the bus
# order of the ports, which the netlist writer follows.
set patched [odb::dbDatabase_create]
odb::read_db $patched $::env(WTE_ECO_HELD).odb
set patched_block [[$patched getChip] getBlock]
foreach rule [$patched_block getGlobalConnects] {
  if {[$rule getRegion] ne "NULL"} {
    utl::error FLW 1033 "held route: supply rules by region are not carried over"
  }
  odb::dbGlobalConnect_create [$block findNet [[$rule getNet] getName]] NULL [$rule getInstPattern] [$rule getPinPattern]
}
foreach property [odb::dbProperty_getProperties $patched_block] {
  set name [$property getName]
  set kind [lindex {String Bool Int Double} [$property getType]]
  odb::db${kind}Property_create $block $name [[odb::db${kind}Property_find $patched_block $name] getValue]
}
foreach inst [$patched_block getInsts] {
  set own [$block findInst [$inst getName]]
  if {$own eq "NULL"} {
    utl::error FLW 1030 "held route: [$inst getName] is missing from the spliced DEF"
  }
  $own setPlacementStatus [$inst getPlacementStatus]
  $own setDoNotTouch [$inst isDoNotTouch]
}
if {[llength [$block getInsts]] != [llength [$patched_block getInsts]]} {
  utl::error FLW 1031 "held route: the spliced DEF has [llength [$block getInsts]] instances, the patched database [llength [$patched_block getInsts]]"
}
odb::dbDatabase_destroy $patched

# CHECKS
source $::env(WTE_ROOT)/flow/supplies.tcl
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/6_0_functional_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1008 "ECO route left unrouted nets"
}

# SPACING TO THE HELD WIRES
# The router sees held wires as fixed shapes and misses corner spacing between them and its own
# wires, so every rule is checked again here with all nets regular. A held net in a violation
# is released for the next round. The checker also flags shapes that the frozen route already
# had and that sign-off's DRC passes: on rel13's database, corner spacing between net7661 and
# net9416 far from the ECO's nets, and markers at the pin vias that the router gives a routed net
# in the same place as before. Counting those released 14 nets in five rounds on trial p2, each
# round's released nets bringing their own old markers into the checked box. A marker that the
# same check finds in the same box of the frozen database (flow/eco_held_baseline.tcl), with the
# same type, layer, box and nets, is left out.
proc read_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set in [open $file]
  set names [split [string trim [read $in]] \n]
  close $in
  return $names
}
set routed [concat [read_names $::env(WTE_ECO_HELD).nets] [read_names $::env(WTE_ECO_HELD).release]]
set trimmed [read_names $::env(WTE_ECO_HELD).trimmed]
# One box a net, since one box around nets spread over the die took 33 GB in the checker
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set regions {}
foreach name [concat $routed $trimmed] {
  set xs {}
  set ys {}
  $paths begin [[$block findNet $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend xs [$shape xMin] [$shape xMax]
      lappend ys [$shape yMin] [$shape yMax]
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 1056 "held route: $name has no wire to check"
  }
  lappend regions [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
set report $::env(REPORTS_DIR)/6_0_held_route_check.rpt
set out [open $report w]
set index 0
foreach region $regions {
  drt::check_drc -box $region -output_file $report.$index -marker_name held
  set in [open $report.$index]
  puts -nonewline $out [read $in]
  close $in
  incr index
}
close $out

# {type layer box sources} of every marker in a checker's report
proc read_markers {file} {
  set markers {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*violation type: (.*)} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)} $line -> sources]} continue
    if {[regexp {^\s*bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list $type $layer $box [lsort $sources]]
    }
  }
  close $in
  return $markers
}
set baseline_report $::env(REPORTS_DIR)/6_0_held_route_baseline.rpt
file delete $baseline_report
set ::env(WTE_BASELINE_BOXES) [join $regions \;]
set ::env(WTE_BASELINE_OUT) $baseline_report
exec {*}$::env(OPENROAD_CMD) $::env(WTE_ROOT)/flow/eco_held_baseline.tcl >@ stdout 2>@ stderr
if {![file exists $baseline_report]} {
  utl::error FLW 1040 "held route: the frozen database's check wrote no report"
}
set baseline [dict create]
foreach marker [read_markers $baseline_report] {
  dict set baseline $marker 1
}
set known 0

set violations 0
set release [read_names $::env(WTE_ECO_HELD).release]
foreach marker [read_markers $report] {
  lassign $marker type layer box sources
  if {[dict exists $baseline $marker]} {
    incr known
    continue
  }
  # A trimmed net keeps its wires, so a new marker at its cut cannot be routed away
  foreach source $sources {
    set raw [string range $source 4 end]
    if {[string match net:* $source] && ($raw in $trimmed || [string map {[ \\[ ] \\]} $raw] in $trimmed)} {
      utl::error FLW 1049 "held route: $type at the trimmed net $raw on $layer at $box: [join $sources {, }]"
    }
  }
  set own {}
  set others {}
  foreach source $sources {
    set raw [string range $source 4 end]
    if {[string match net:* $source] && ($raw in $routed || [string map {[ \\[ ] \\]} $raw] in $routed)} {
      lappend own $source
    } else {
      lappend others $source
    }
  }
  if {[llength $own] == 0} continue
  if {[llength $others] == 0} {
    utl::error FLW 1036 "held route: $type between routed nets: [join $own {, }]"
  }
  incr violations
  foreach source $others {
    # The checker writes bus bits unescaped, and odb keeps them escaped
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {![string match net:* $source] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      utl::error FLW 1035 "held route: $type between [join $own {, }] and $source, which cannot be released"
    }
    if {[$net getName] ni $release} {
      lappend release [$net getName]
    }
  }
}
utl::info FLW 1041 "held route: $known markers in the checked box are the frozen database's own"

if {$violations > 0} {
  set out [open $::env(WTE_ECO_HELD).release w]
  puts $out [join $release \n]
  close $out
  utl::warn FLW 1034 "held route: $violations violations at the routed nets, [llength $release] nets released: [join $release {, }]"
} else {
  utl::info FLW 1032 "held route loaded: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength $routed] routed"
  write_db $::env(WTE_ECO_OUT)
}
