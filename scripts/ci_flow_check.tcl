source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set passed 0
set failed 0
proc expect {name ok detail} {
  upvar passed passed failed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {$ok} { incr passed } else { incr failed }
}

# FLOW CONSTRAINTS
# signoff's early run judges the sign-off modes' SDCs. The flow's own SDC is held here: it must
# read without error and name nothing that is missing from the placed netlist.
utl::redirectStringBegin
set error [catch {read_sdc $::env(WTE_ROOT)/constraints/wte_flow.sdc} message]
set text [utl::redirectStringEnd]
set missing [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
expect "flow constraints" [expr {!$error && $missing == 0}] \
  [expr {$error ? "read failed: $message" : "$missing names match nothing"}]

# MACROS
set block [ord::get_db_block]
set grid [[$block getTech] getManufacturingGrid]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || $x % $grid || $y % $grid \
      || [$inst getOrient] ni {R0 MY MX R180}} {
    lappend illegal [$inst getName]
  }
}
expect "macros" [expr {![llength $illegal]}] "[llength $illegal] not fixed on the grid in an allowed orientation $illegal"

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
expect "supply pins" [expr {![llength $open]}] "[llength $open] unconnected [lrange $open 0 2]"
# Cells are not yet on rows after global placement, so the grid itself is checked, from its
# pins to every rail and macro pin, and the cells' own pins by their nets above.
foreach net {VDD VSS} {
  set error [catch {check_power_grid -net $net -floorplanning} message]
  expect "grid $net" [expr {!$error}] [expr {$error ? $message : "connected"}]
}

puts "ci_flow_check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
