# tile_labeler timing ECO on the routed database, on extracted parasitics

source flow/libs.tcl
read_db build/$level/5_route.odb
source $kit/setRC.tcl
set block [ord::get_db_block]
set reports build/$level/reports
file mkdir $reports

set_max_fanout 8 [current_design]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]

# Parasitics extracted from the routed database in a session of its own
foreach corner $corners {
  read_spef -corner $corner build/$level/5_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
puts [format "eco: before, slow corner setup %.3f ns, fast corner hold %.3f ns (TNS %.3f)" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/5_eco_hold_before.rpt

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Slew and capacitance first: the pixel pin registers' nets go round the
# SRAM column and came out at up to 540 fF against the 300 fF limit. Then
# hold, since the routed partition misses hold where global routing bent
# clock branches around the column, and setup on what is left.
remove_fillers
global_route -start_incremental

# Clock leaves far from their registers
# The tree builder left a few leaf buffers between the SRAMs, away from the
# registers they clock, and their wires go round the column (460 ps of slew
# at the typical corner, where sign-off allows 150). Each buffer whose loads
# see more than 0.2 ns at the slow corner moves to the middle of its loads.
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" \
      || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set slew [get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
    lassign [$pin getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr loads
  }
  if {$loads > 0 && $worst > 0.2} {
    set buffer [$driver getInst]
    $buffer setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s moved to its %d loads (%.3f ns)" [$buffer getName] $loads $worst]
    incr moved
  }
}
detailed_placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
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

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# Antennas on the rerouted nets, as in the route stage
set rounds 0
while {[check_antennas -report_file $reports/5_eco_antennas.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -diode_only
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect

# The final stage extracts the repaired database and reports its timing
puts "eco: [check_antennas] antenna violations after the ECO route and $rounds repair rounds"

write_db build/$level/5_eco.odb
