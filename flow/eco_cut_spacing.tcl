# V1 CUTS TOO CLOSE TO A CELL'S OWN CUTS
# The kit's deck wants 23 nm between the corners of two V1 cuts with 5 nm M2 end caps
# (V1.S.2), which the technology LEF does not carry, so the router can drop a pin via diagonally
# next to a V1 of a cell's pin. In rel14 it did so twice, at the CLK pins of two ICGx8DC clones.
# Each net with such a via loses its wires, a V1 blockage 23 nm wider than the cell's cut keeps
# the router away, and the nets are routed again with every other wire held
# (flow/eco_held_route.tcl). WTE_CUT_MODE=find lists the nets and writes the held route's inputs,
# and WTE_CUT_MODE=clear takes the blockages out of the routed database again.
read_db $::env(WTE_CUT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
set reach 23

proc corner_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
  if {$dx <= 0 || $dy <= 0} {
    return ""
  }
  return [expr {hypot($dx, $dy)}]
}

# The V1 boxes of a placed cell, its pins' and its own, in the block's coordinates
proc cell_cuts {inst} {
  global v1
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $v1} {
          lappend boxes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
  }
  foreach geometry [$master getObstructions] {
    if {[$geometry getTechLayer] eq $v1} {
      lappend boxes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
    }
  }
  set placed {}
  foreach cut $boxes {
    lassign $cut x1 y1 x2 y2
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 1050 "cut spacing: [$inst getName] is placed $orient"
    }
    lappend placed [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
  return $placed
}

# {net blockages} for every net with a V1 cut too close to a cell's cut at one of its pins
proc close_cuts {} {
  global block v1 reach
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set cuts {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$piece cget -point]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $v1} continue
          lappend cuts [list [expr {[$point x] + [$box xMin]}] [expr {[$point y] + [$box yMin]}] \
            [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]]
        }
      }
    }
    set blockages {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      foreach cut $cuts {
        lassign $cut x1 y1 x2 y2
        if {$x2 < [$box xMin] || $x1 > [$box xMax] || $y2 < [$box yMin] || $y1 > [$box yMax]} continue
        foreach other [cell_cuts $inst] {
          set gap [corner_gap $cut $other]
          if {$gap ne "" && $gap < $reach} {
            lassign $other ox1 oy1 ox2 oy2
            lappend blockages [list [expr {$ox1 - $reach}] [expr {$oy1 - $reach}] [expr {$ox2 + $reach}] [expr {$oy2 + $reach}]]
            utl::info FLW 1051 [format "cut spacing: %s has a V1 cut %.1f nm from a cut of %s at (%.3f, %.3f)" \
              [$net getName] $gap [$inst getName] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
          }
        }
      }
    }
    if {[llength $blockages]} {
      lappend found [list $net $blockages]
    }
  }
  return $found
}

if {[$block getDbUnitsPerMicron] != 1000} {
  utl::error FLW 1050 "cut spacing: the gaps are written for 1000 database units a micron"
}

# FIND
if {$::env(WTE_CUT_MODE) eq "find"} {
  set found [close_cuts]
  set names {}
  set boxes {}
  foreach entry $found {
    lassign $entry net blockages
    lappend names [$net getName]
    odb::dbWire_destroy [$net getWire]
    foreach blockage $blockages {
      odb::dbObstruction_create $block $v1 {*}$blockage
      lappend boxes $blockage
    }
  }
  set out [open $::env(WTE_ECO_HELD).blockages w]
  puts $out [join $boxes \n]
  close $out
  set out [open $::env(WTE_ECO_HELD).nets w]
  puts $out [join $names \n]
  close $out
  file delete $::env(WTE_ECO_HELD).release $::env(WTE_ECO_HELD).trimmed
  write_db $::env(WTE_ECO_HELD).odb
  write_def $::env(WTE_ECO_HELD).def
  utl::info FLW 1053 "cut spacing: [llength $names] nets to route again: [join $names {, }]"
}

# CLEAR
# The blockages go, and no net may still have a close cut.
if {$::env(WTE_CUT_MODE) eq "clear"} {
  set in [open $::env(WTE_ECO_HELD).blockages]
  set boxes [split [string trim [read $in]] \n]
  close $in
  set cleared 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $v1 && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbObstruction_destroy $obstruction
      incr cleared
    }
  }
  if {$cleared != [llength $boxes]} {
    utl::error FLW 1052 "cut spacing: $cleared of [llength $boxes] blockages found to take out"
  }
  set left [close_cuts]
  if {[llength $left]} {
    utl::error FLW 1054 "cut spacing: [llength $left] nets still have a V1 cut too close to a cell's cut"
  }
  write_db $::env(WTE_CUT_IN)
  utl::info FLW 1055 "cut spacing: $cleared blockages taken out, no close V1 cut left"
}
