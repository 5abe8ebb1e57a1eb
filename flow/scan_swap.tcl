# SCAN SWAP
# scan_replace fails on ASAP7, so each DFFHQN becomes the SDFH of the same drive and Vt here.
# Both have only QN, so data and clock keep their nets. The divider registers, whose outputs are
# clocks, stay plain. Reset synchronizer stages are DFFASRHQN, which has no scan twin, and are
# not matched. Until the chains are stitched every SI takes its own QN and every SE takes scan_en.
# The swap runs on the synthesized database before any SDC is read, because an exception that
# names a register loses it when the register is replaced.
read_db $::env(WTE_SCAN_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 921 "no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set kept_off {u_clock_reset.u_clock_divider.*}
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  if {[string match $kept_off $name]} {
    incr skipped
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
utl::info FLW 923 "scan swap: $swapped flops to SDFH, $skipped divider flops kept, $plain non-scan flops in all"

write_db $::env(WTE_SCAN_OUT)
