# Gate for a further closure pass at the top
#
# Reads a routed database with the extraction of its own route (no added
# wire capacitance) and prints one line: "gate: another pass" when the slow
# corner's setup is under GATE_SETUP ns, hold at any corner under GATE_HOLD
# ns, or any slew or capacitance limit is broken; "gate: no pass" otherwise.
# The Makefile runs a fourth closure pass on the first answer.
#
# A closure pass sizes setup paths to 0.05 ns on the extraction of its input
# and then routes its changes again, and the legalization of the changed
# cells can shift their neighbours by up to 200 um. In the work-tree trial
# of the ECO stage on the clean run of b961aef, the third pass estimated
# +0.054 ns of setup before its route and sign-off read -0.047 ns after it.
#
# Environment: GATE_INPUT, the folder of the database (5_eco.odb with
# 5_eco_CORNER.spef beside it); GATE_SETUP and GATE_HOLD, the bounds in ns;
# CLOSE_VIEWS, the partition's final views.

source flow/libs.tcl
source flow/close_views.tcl
foreach name {GATE_INPUT GATE_SETUP GATE_HOLD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gate: $name is not set"
  }
}
set input $::env(GATE_INPUT)
read_db $input/5_eco.odb
foreach corner $corners {
  read_spef -corner $corner $input/5_eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "gate: no $side path at the $corner corner"
  }
  return [get_property [lindex $ends 0] slack]
}
set setup [worst max slow]
set hold 1e9
foreach corner $corners {
  set hold [expr {min($hold, [worst min $corner])}]
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $input/gate_setup_slow.rpt
puts [format "gate: setup %.3f ns slow (bound %s), hold %.3f ns at the worst corner (bound %s), %d slew, %d capacitance violations" \
  $setup $::env(GATE_SETUP) $hold $::env(GATE_HOLD) $slew $capacitance]
if {$setup < $::env(GATE_SETUP) || $hold < $::env(GATE_HOLD) || $slew > 0 || $capacitance > 0} {
  puts "gate: another pass"
} else {
  puts "gate: no pass"
}
