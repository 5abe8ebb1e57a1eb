# The chip's M8 straps are assumed at a 40 um pitch for each net, VDD at y = 10 + 40k um and VSS
# half a pitch higher, in block coordinates. M8_PITCH and M8_OFFSET override both.
set pitch [expr {[info exists ::env(M8_PITCH)] ? $::env(M8_PITCH) : 40.0}]
set offset [expr {[info exists ::env(M8_OFFSET)] ? $::env(M8_OFFSET) : 10.0}]
set offsets [list VDD $offset VSS [expr {$offset + $pitch / 2.0}]]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL feed points: no database, set ODB to 2_floorplan.odb or a later one"
  exit 1
}
read_db $::env(ODB)
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  source $::env(FAULTS)
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# STRAPS
# Vertical M7 supply shapes, as {x y_low y_high} in um
set straps {}
foreach name {VDD VSS} {
  dict set straps $name {}
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box getDY] <= [$box getDX]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
      dict lappend straps $name [list $x [expr {[$box yMin] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
    }
  }
}

# CROSSINGS
set failed 0
set height [expr {[[$block getDieArea] yMax] / double($scale)}]
set lines [list "# Written by scripts/feed_points.tcl from [file tail $::env(ODB)], for M8 straps at $pitch um pitch" \
  "# with VDD at y = [dict get $offsets VDD] um and VSS at y = [dict get $offsets VSS] um, then every $pitch um"]
foreach name {VDD VSS} {
  set points {}
  foreach strap [dict get $straps $name] {
    lassign $strap x low high
    for {set y [dict get $offsets $name]} {$y <= $height} {set y [expr {$y + $pitch}]} {
      if {$y >= $low && $y <= $high} {
        dict set points [format {["M7", %.3f, %.3f]} $x $y] 1
      }
    }
  }
  set count [dict size $points]
  set strap_count [llength [dict get $straps $name]]
  if {$strap_count == 0 || $count == 0} {
    puts "FAIL feed points $name: $strap_count M7 straps, $count crossings with M8 at $pitch um pitch"
    incr failed
    continue
  }
  lappend lines "# $name: $count points on $strap_count M7 straps" "sources.$name = \["
  foreach point [lsort -dictionary [dict keys $points]] {
    lappend lines "  $point,"
  }
  lappend lines "\]"
}

if {$failed} {
  exit 1
}
puts [join $lines \n]
exit 0
