# Bad input for scripts/feed_points.tcl: the VSS straps on M7 removed, as on a grid that ends on M6.
set block [ord::get_db_block]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $box
    }
  }
}
