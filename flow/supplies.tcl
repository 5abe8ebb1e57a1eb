# SUPPLIES
# Cells that a stage adds take their supply pins from the grid's rules. global_connect skips
# do-not-touch cells, so the divider's output gates are released for it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
