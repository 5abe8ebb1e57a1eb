# The final report deletes every obstruction before it writes the DEF. The polygon die's notch is
# held by obstructions that odb creates itself and refuses to delete (ODB-1111), so those stay.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
