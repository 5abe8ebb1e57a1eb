set block [ord::get_db_block]
set side $::env(WTE_SIDE_SNAPPED)
set half $::env(WTE_HALF)
set margin $::env(WTE_MARGIN)
set slice [expr {$side / 4.0}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 911 "no instance of $master"
  }
  return $found
}

proc bank_of {inst} {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 912 "no bank index in [$inst getName]"
  }
  return $bank
}

# Rows are 270 nm and sites 54 nm, so every macro starts on both grids.
proc on_grid {value step} {
  return [expr {$step * round($value / $step)}]
}

proc put {inst x y orientation} {
  set x [on_grid $x 0.054]
  set y [on_grid [expr {$y - $::env(WTE_MARGIN)}] 0.27]
  set y [expr {$y + $::env(WTE_MARGIN)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# PATTERN BUFFER
# SRAM c stands in channel c's slice about 20 um above the south edge, with its pin wall facing
# the slice centre. Even banks keep R0 (pins west) at the slice's east side and odd banks are
# mirrored (pins east) at its west side, so banks 0 and 1, and 2 and 3, stand back to back.
set pattern_y 20.0
foreach inst [macros_of fakeram7_64x256] {
  set c [bank_of $inst]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  if {$c % 2 == 0} {
    put $inst [expr {($c + 1) * $slice - $width}] $pattern_y R0
  } else {
    put $inst [expr {$c * $slice}] $pattern_y MY
  }
}

# LATENCY BUFFER
# At the centre of the south arm, beside the EDC pins and the compare lanes, pins facing west.
foreach inst [macros_of fakeregfile_64x64] {
  put $inst [expr {$half + 2.0}] $pattern_y R0
}

# EYE MAP
# Two rows of four in the west arm. Channel c's eye 0 (MY, pins east) and eye 1 (R0, pins west)
# face each other across a channel that holds the lane's accumulator and the hold buffers of
# both pin walls. Row A (channels 0 and 1) is at the north edge, row B (channels 2 and 3)
# below it, reaching into the south arm.
set eye_channel 14.0
set eye_gap 2.0
set eye_west [expr {$margin + 4.0}]
foreach inst [macros_of fakeram_256x128] {
  set k [bank_of $inst]
  set c [expr {$k / 2}]
  set eye [expr {$k % 2}]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set pair [expr {$c % 2}]
  set x [expr {$eye_west + $pair * (2 * $width + $eye_channel + $eye_gap)}]
  if {$eye == 1} {
    set x [expr {$x + $width + $eye_channel}]
  }
  set row_a_y [expr {$side - $margin - 1.0 - $height}]
  set y [expr {$c < 2 ? $row_a_y : $row_a_y - $height - 4.0}]
  put $inst $x $y [expr {$eye == 0 ? "MY" : "R0"}]
}
