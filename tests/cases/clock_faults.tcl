# Bad input for scripts/clock_report.tcl: three delay cells in front of the clock pin of the
# register that drives sb_delay[0]. The ck_q insertion and skew then exceed their limits.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

proc delay_clock {block delay_cell inst} {
  set clock_term [$inst findITerm CLK]
  set net [$clock_term getNet]
  set location [$inst getLocation]
  $clock_term disconnect
  for {set stage 0} {$stage < 3} {incr stage} {
    set name "fault_delay_[$inst getId]_$stage"
    set cell [odb::dbInst_create $block $delay_cell $name]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    [$cell findITerm Y] connect $net
  }
  $clock_term connect $net
}

set port_register [get_fanin -to [get_ports {sb_delay[0]}] -flat -startpoints_only -only_cells]
if {[llength $port_register] != 1} {
  error "clock_faults: expected one register behind sb_delay\[0\], found [llength $port_register]"
}
set port_register [sta::sta_to_db_inst $port_register]
delay_clock $block $delay_cell $port_register
puts "clock_faults: three delay cells before [$port_register getName]/CLK"
