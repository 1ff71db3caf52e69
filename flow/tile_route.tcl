# tile_labeler global route, repair, antennas, fill and detailed route

source flow/libs.tcl
read_db build/$level/4_cts.odb
source $kit/setRC.tcl
set reports build/$level/reports
file mkdir $reports

set_max_fanout 8 [current_design]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# Constraints on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc

# Layers and capacity
# Metal2 and Metal3 carry the SRAM pin escapes and most local wiring, so
# they keep more spare tracks than the upper layers.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Global route
global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.08 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_timing.rpt

estimate_parasitics -global_routing
puts [format "route: global route, slow corner setup %.3f ns, fast corner hold %.3f ns" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Fill before detailed routing
# Plain fill only, because IHP's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze build/$level/5_maze.log \
  -droute_end_iter 64 -or_seed 1 -verbose 1

# Antennas left after detailed routing
# Any diode needs room, so the fill comes out around a repair and goes
# back before the router runs again.
set rounds 0
while {[check_antennas -report_file $reports/5_antennas.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -output_maze build/$level/5_maze.log \
    -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}

puts "route: [check_antennas -report_file $reports/5_antennas.rpt] antenna violations after $rounds repair rounds"
report_design_area

write_db build/$level/5_route.odb
