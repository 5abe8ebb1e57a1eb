# LOAD
read_db $::env(ODB)
source flow/eco_trim.tcl
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
lassign [split $::env(LOAD) /] inst_name pin_name
set inst [$block findInst $inst_name]
if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] ne $net} {
  puts "FAIL setup: no load $::env(LOAD) on $::env(NET) in $::env(ODB)"
  exit 1
}
set faults [wire_faults $net]
if {[llength $faults] > 0} {
  puts "FAIL setup: the routed wire of $::env(NET) already has faults: [lindex $faults 0]"
  exit 1
}

# DEAD BRANCH LEFT
# The load goes and the wire stays as it was.
[$inst findITerm $pin_name] disconnect
set faults [wire_faults $net]
set dangling [lsearch -all -inline $faults "*lies on no path*"]
if {[llength $dangling] > 0} {
  puts "PASS dead branch left: [llength $dangling] dangling pieces found, such as [lindex $dangling 0]"
} else {
  puts "FAIL dead branch left: the check passed a wire with the branch to $::env(LOAD)"
}

# TRIMMED
lassign [trim_wire $net] segments vias patches shortened length
set faults [wire_faults $net]
if {[llength $faults] == 0} {
  puts "PASS trimmed: $segments segments, $vias vias and $patches patches removed, $shortened segments shortened"
} else {
  puts "FAIL trimmed: [lindex $faults 0]"
}

# DRIVER CUT OFF
# The trimmed wire less every piece that touches the driver's pin.
set pieces [wire_pieces $net]
set terminals [net_terminals $net]
set graph [contact_graph $pieces $terminals]
set driver -1
foreach iterm [$net getITerms] vertex [dict get $graph terminals] {
  if {[$iterm isOutputSignal]} {
    set driver $vertex
  }
}
set kept [lrepeat [llength $pieces] 1]
foreach vertex [lindex [dict get $graph neighbors] $driver] {
  set owner [lindex [dict get $graph owners] $vertex]
  if {$owner >= 0} {
    lset kept $owner 0
  }
}
write_wire $net $pieces $kept {}
set faults [lsearch -all -inline [wire_faults $net] "*is not joined*"]
if {$driver >= 0 && [llength $faults] > 0} {
  puts "PASS driver cut off: [llength $faults] pins found apart, such as [lindex $faults 0]"
} else {
  puts "FAIL driver cut off: the check passed a wire that leaves out the driver's pin"
}
