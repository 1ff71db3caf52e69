# region_extractor timing ECO on the routed database, on extracted parasitics

source flow/libs.tcl
read_db build/$level/5_route.odb
keep_plan_flops
source $kit/setRC.tcl
set block [ord::get_db_block]
set reports build/$level/reports
file mkdir $reports

set_max_fanout 8 [current_design]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold}]

# Parasitics extracted from the routed database in a session of its own
foreach corner $corners {
  read_spef -corner $corner build/$level/5_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
puts [format "eco: before, slow corner setup %.3f ns, fast corner hold %.3f ns (TNS %.3f)" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/5_eco_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/5_eco_hold_before.rpt

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
repair_timing -setup -setup_margin 0.02 -skip_last_gasp
detailed_placement
check_placement -verbose

# Wires of every net whose pins were added, moved or changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# Antennas on the rerouted nets, as in the route stage
set rounds 0
while {[check_antennas -report_file $reports/5_eco_antennas.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect
puts "eco: [check_antennas] antenna violations after the ECO route and $rounds repair rounds"

write_db build/$level/5_eco.odb
