read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# BROKEN COPY
# With BREAK_CHAIN set, the middle flop of that chain is skipped, so the chain is one flop
# short. Only the netlist written here changes.
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne ""} {
  set order {}
  set report [open $::env(CHAIN_REPORT)]
  while {[gets $report line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "flop" && [lindex $words 1] == $::env(BREAK_CHAIN)} {
      lappend order [lindex $words 3]
    }
  }
  close $report
  if {[llength $order] < 3} {
    utl::error FLW 951 "chain $::env(BREAK_CHAIN) has [llength $order] flops in $::env(CHAIN_REPORT)"
  }
  set middle [expr {[llength $order] / 2}]
  set before [$block findInst [lindex $order [expr {$middle - 1}]]]
  set skipped [$block findInst [lindex $order $middle]]
  set after [$block findInst [lindex $order [expr {$middle + 1}]]]
  set si [$after findITerm SI]
  $si disconnect
  $si connect [[$before findITerm QN] getNet]
  utl::info FLW 952 "chain $::env(BREAK_CHAIN) broken: [$after getName] follows [$before getName], and [$skipped getName] drops out"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
