# Hold at the top's input ports, for flat timing, after the closure round
#
# Flat timing of the top of 232a471 found hold -0.010 ns at the fast corner
# from rec_ready into u_rec_out/out_beat[9] (3 endpoints), which the
# hierarchical run on the flow's extraction reads as +0.13 ns: the port
# budget counts from the register nearest the mean clock arrival, and with
# the partitions' registers counted too that reference arrives about 0.14 ns
# earlier at the fast corner (design review E5). The closure round's rule 5
# (flow/eco_close.tcl) puts one delay gate behind a port's input buffer, but
# leaves a port whose buffer has less than 1 ns of setup slack: in the top's
# closure round that was rec_ready, whose buffer also feeds rec_valid
# (0.71 ns of setup slack at the slow corner).
#
# This step, on the closure round's result (build/LEVEL/close/5_eco.odb) and
# its extraction, puts a sg13g2_dlygate4sd3_1 ahead of each endpoint of a
# path from an input port with less than 0.16 ns of hold at the fast corner
# (0.02 ns plus that offset), with scan_en and test_mode free, where the
# endpoint has 1 ns of setup slack at the slow corner. Only the new gates
# move in legalization, and only their nets are routed again. It writes
# build/LEVEL/final/5_eco.odb, the final stage's input.

source flow/libs.tcl
source flow/close_views.tcl
set dir build/$level/close
set final build/$level/final
set reports $final/reports
file mkdir $reports
read_db $dir/5_eco.odb
keep_plan_flops
source $kit/setRC.tcl
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $dir/5_eco_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
# Shift paths count too (the period does not enter a hold check)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

proc path_slack {side corner args} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}
proc ports_status {when} {
  puts [format "ports: %s, hold %.3f ns fast from input ports (%.3f ns on all paths), setup %.3f ns slow" \
    $when [path_slack min fast -from [all_inputs]] [path_slack min fast] [path_slack max slow]]
}
ports_status before
set limit 0.16
report_checks -path_delay min -corner fast -from [all_inputs] -slack_max $limit -group_path_count 100 \
  -endpoint_path_count 1 -digits 3 > $reports/5_ports_hold_before.rpt

# Endpoints from the report's text (see flow/eco_size.tcl)
sta::redirect_string_begin
report_checks -path_delay min -corner fast -from [all_inputs] -slack_max $limit -group_path_count 1000 \
  -endpoint_path_count 1 -format end
set text [sta::redirect_string_end]
set endpoints {}
foreach line [split $text \n] {
  if {[llength $line] >= 4 && [string is double -strict [lindex $line end-1]]
      && [string first / [lindex $line 0]] >= 0} {
    dict set endpoints [lindex $line 0] [lindex $line end-1]
  }
}

remove_fillers
global_route -start_incremental
set changed_cells {}
set gates 0
dict for {name slack} $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "ports: endpoint $name not found"
  }
  if {[get_property $pin slack_max] <= 1.0} {
    puts [format "ports: hold %.3f ns at %s left alone: less than 1 ns of setup slack" $slack $name]
    continue
  }
  incr gates
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_ports_dly_$gates -net_name eco_ports_dly_${gates}_net]
  set gate [sta::sta_to_db_inst $cell]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  $gate setLocation [expr {$x - [ord::microns_to_dbu 3]}] $y
  $gate setPlacementStatus PLACED
  dict set changed_cells [$gate getName] 1
  puts [format "ports: delay gate %s ahead of %s (hold %.3f ns at the fast corner)" [$gate getName] $name $slack]
}
ports_status "after $gates delay gates"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/5_ports_setup_after.rpt

# Legalization: only the new gates may move
if {[dict size $changed_cells] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net on a new gate
set touched {}
dict for {name flag} $changed_cells {
  foreach pin [[$block findInst $name] getITerms] {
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
puts "ports: [dict size $changed_cells] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_ports_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/5_ports_antennas.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/5_ports_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect
set violations 0
if {[file exists $reports/5_ports_drc.rpt]} {
  set channel [open $reports/5_ports_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "ports: $violations DRC violations, [check_antennas] antenna violations after the route and $rounds repair rounds"

write_db $final/5_eco.odb
