# SCRATCH DESIGN
# The scratch session reads the patched DEF, not the .odb: the router has crashed on a database read
# from .odb once its nets were made special.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def_file $::env(WTE_ECO_HELD).def
read_def $def_file
set block [ord::get_db_block]
set start_time [clock seconds]

# NETS TO ROUTE
set routed {}
set in [open $::env(WTE_ECO_HELD).nets]
foreach name [split [string trim [read $in]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 1020 "held route: no signal net $name in $def_file"
  }
  lappend routed $net
}
close $in
if {[llength $routed] == 0} {
  utl::error FLW 1021 "held route: no nets to route"
}

# RELEASED NETS
# Nets that the last round's check found too close to the changed nets stay regular with their
# wires, so the router can move them too.
set released {}
if {[file exists $::env(WTE_ECO_HELD).release]} {
  set in [open $::env(WTE_ECO_HELD).release]
  foreach name [split [string trim [read $in]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 1028 "held route: no signal net $name to release"
    }
    lappend released $net
  }
  close $in
}

# VIA PATCHES
# The wire iterator skips the RECT patches that the router leaves at vias, so they are taken from
# the NETS section of the DEF.
set patches [dict create]
set patch_count 0
set in [open $def_file]
while {[gets $in line] >= 0} {
  if {[string match "NETS *" $line]} break
}
set name ""
while {[gets $in line] >= 0} {
  if {$line eq "END NETS"} break
  regexp {^\s*- (\S+)} $line -> name
  if {[string first RECT $line] < 0} continue
  if {![regexp {(?:ROUTED|NEW) (\S+) .*\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y left bottom right top]} {
    utl::error FLW 1022 "held route: unread patch of $name: $line"
  }
  dict lappend patches $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
  incr patch_count
}
close $in

# HELD NETS
# Every other net becomes special, with its wires, vias and patches as special wires, so the
# detailed router treats them as fixed shapes and never rips them up.
set tech [ord::get_db_tech]
set held 0
set shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed || $net in $released} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set point [$piece cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point x] [$point y] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    set name [$net getName]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr shapes
        incr patch_count -1
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
foreach net $released {
  if {[dict exists $patches [$net getName]]} {
    incr patch_count -[llength [dict get $patches [$net getName]]]
  }
}
if {$patch_count != 0} {
  utl::error FLW 1023 "held route: $patch_count via patches of the DEF belong to no held net"
}
utl::info FLW 1024 "held route: $held nets held with $shapes shapes, [llength $routed] to route, [llength $released] released"

# ROUTE
# The held wires fill the global router's capacity, so congestion is allowed: the guides only
# need to lead the changed nets to their pins.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_held_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]

# VIOLATIONS LEFT
# A violation that the router cannot clear lies against a held net, which it may not move (rel13,
# second round: a released net against the held net _35602_ on M2, four markers). Each held net in
# a violation left is released for the next round, and this round writes no wiring. A violation
# between nets that the router could move, or against a shape that is not a signal net, stops the
# ECO.
if {$violations > 0} {
  set release [lmap net $released {$net getName}]
  set added {}
  set in [open $::env(REPORTS_DIR)/6_0_held_route_drc.rpt]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs: (.*)} $line -> sources]} continue
    set found 0
    foreach source $sources {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # The router writes bus bits unescaped, and odb keeps them escaped
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {![string match net:* $source] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        utl::error FLW 1038 "held route: a violation left against $source, which cannot be released"
      }
      if {[$net isSpecial] && [$net getName] ni $release} {
        lappend release [$net getName]
        lappend added [$net getName]
      }
      if {[$net isSpecial]} {
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 1027 "held route: $violations violations left, one between nets that the router could move: $sources"
    }
  }
  close $in
  if {[llength $added] == 0} {
    utl::error FLW 1027 "held route: $violations violations left and no held net in them"
  }
  set out [open $::env(WTE_ECO_HELD).release w]
  puts $out [join $release \n]
  close $out
  utl::warn FLW 1037 "held route: $violations violations left, [llength $added] held nets released for the next round: [join $added {, }]"
} else {
  foreach net $routed {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 1025 "held route: [$net getName] has no wire"
    }
  }
  write_def $::env(WTE_ECO_HELD).routed.def
  utl::info FLW 1026 "held route done in [expr {[clock seconds] - $start_time}] s: [llength $routed] nets routed, [llength $released] released, $held held"
}
