# Setup ECO by sizing, and repeaters, on extracted parasitics (the top's ECO)
#
# repair_timing cannot judge a change on a routed database: a net whose
# driver it resizes or whose buffer it removes loses its extracted
# parasitics and is timed on wire-load models (EST-0027), that is with no
# wire. On the first routed top, one round of it reported the seam unit's
# clock-gate enables met after 32 resizes while sign-off read -1.075 ns.
# replace_cell keeps a net's extracted parasitics, so this stage times every
# change on the extraction of its input: on the violating paths of the
# functional mode at the slow corner, it upsizes the stage with the longest
# delay to the next drive of the same cell, one stage a path and pass, until
# the paths meet or no stage can grow. Cells whose output has less than
# 0.1 ns of hold slack are left alone. Only the resized cells may move in
# legalization, and only their nets are routed again.
#
# Reads the routed database named by ECO_INPUT (5_route at the top) and the
# parasitics that flow/extract.tcl wrote for it; writes 5_eco.odb.

source flow/libs.tcl
set input $::env(ECO_INPUT)
read_db build/$level/$input.odb
keep_plan_flops
source $kit/setRC.tcl
set block [ord::get_db_block]
set reports build/$level/reports
file mkdir $reports

foreach corner $corners {
  read_spef -corner $corner build/$level/${input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set margin 0.05
set hold_floor 0.1
set max_passes 20

# Worst slack from the worst path: after replace_cell, worst_slack read
# -12.3 ns in a test where the worst reported path had -0.266 ns.
proc path_slack {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}
proc size_status {when} {
  puts [format "eco: sizing %s, slow corner setup %.3f ns, fast corner hold %.3f ns, %d slew, %d capacitance violations" \
    $when [path_slack max slow] [path_slack min fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
size_status before
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/5_size_setup_before.rpt

# Drives of each combinational cell, by name: sg13g2_<function>_<drive>
set drives {}
foreach cell [get_lib_cells -quiet */sg13g2_*] {
  set name [get_name $cell]
  if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base drive]
      && ![regexp {dfrbp|sdfrbp|dllrq|dlhq|lgcp|slgcp|sighold|dlygate|antenna|fill|decap|tie} $base]} {
    if {![dict exists $drives $base] || $drive ni [dict get $drives $base]} {
      dict lappend drives $base $drive
    }
  }
}
proc next_drive {master} {
  global drives
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive] || ![dict exists $drives $base]} {
    return ""
  }
  foreach candidate [lsort -integer [dict get $drives $base]] {
    if {$candidate > $drive} {
      return ${base}_$candidate
    }
  }
  return ""
}

remove_fillers
global_route -start_incremental

set resized {}
set frozen {}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # The path ends go stale once a cell changes, so every path's choice is
  # made first and the cells are changed after.
  set chosen {}
  foreach end $ends {
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set bigger [next_drive [get_property $inst ref_name]]
        set delay [expr {$arrival - $previous}]
        if {$bigger ne "" && $delay > $best_delay && ![dict exists $frozen [get_full_name $inst]]} {
          set best $inst
          set best_delay $delay
          set best_master $bigger
          set best_pin $pin
        }
      }
      set previous $arrival
    }
    # Objects, not names: instance names hold brackets, which get_cells reads as patterns
    if {$best ne "" && ![dict exists $chosen [get_full_name $best]]} {
      dict set chosen [get_full_name $best] [list $best $best_master $best_pin]
    }
  }
  # A pass that leaves the worst slack lower is undone, and its cells are
  # not sized again.
  set changed 0
  set undo {}
  set before [path_slack max slow]
  dict for {name choice} $chosen {
    lassign $choice inst master pin
    if {![dict exists $frozen $name] && [get_property $pin slack_min] > $hold_floor} {
      lappend undo [list $name $inst [get_property $inst ref_name]]
      replace_cell $inst $master
      incr changed
    }
  }
  set after [path_slack max slow]
  if {$changed > 0 && $after < $before} {
    foreach change $undo {
      lassign $change name inst master
      replace_cell $inst $master
      dict set frozen $name 1
    }
    puts [format "eco: sizing pass %d, %d paths within %.2f ns, %d cells resized and undone (%.3f ns against %.3f ns)" \
      $pass [llength $ends] $margin $changed $after $before]
    continue
  }
  foreach change $undo {
    lassign $change name inst master
    puts "eco: sizing $name $master to [get_property $inst ref_name]"
    dict set resized [[sta::sta_to_db_inst $inst] getName] [get_property $inst ref_name]
  }
  puts [format "eco: sizing pass %d, %d paths within %.2f ns, %d cells resized, slow corner setup %.3f ns" \
    $pass [llength $ends] $margin $changed $after]
  if {$changed == 0} {
    break
  }
}
size_status "after [dict size $resized] resized cells"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/5_size_setup_after.rpt

# Repeaters on nets still over a slew or capacitance limit
# A buffer beside the driver, as the first ECO round puts on such nets,
# still drives the whole wire. Here a sg13g2_buf_8 goes halfway between the
# driver and the middle of the loads, so that each half carries about half
# of the wire. Clock nets are left to the tree.
report_check_types -max_slew -max_capacitance -violators > $reports/5_size_electrical_before.rpt
set over_nets {}
set channel [open $reports/5_size_electrical_before.rpt]
foreach line [split [read $channel] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set pin [sta::find_pin [lindex $line 0]]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "SIGNAL"} {
    dict set over_nets [$db_net getName] [list $db_net $net]
  }
}
close $channel
set repeaters 0
dict for {name nets} $over_nets {
  lassign $nets db_net net
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x0 y0
  } elseif {[llength [$db_net getBTerms]] == 1} {
    lassign [[lindex [$db_net getBTerms] 0] getFirstPinLocation] found x0 y0
  } else {
    continue
  }
  set x_sum 0
  set y_sum 0
  set loads 0
  foreach pin [$db_net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set x [expr {($x0 + $x_sum / $loads) / 2}]
  set y [expr {($y0 + $y_sum / $loads) / 2}]
  incr repeaters
  set buffer_name eco_size_rep_$repeaters
  # insert_buffer appends a number to the name given, and returns the buffer
  set cell [insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net]
  set repeater [sta::sta_to_db_inst $cell]
  $repeater setPlacementStatus PLACED
  dict set resized [$repeater getName] sg13g2_buf_8
  puts [format "eco: sizing, repeater %s on %s at %.1f %.1f um" [$repeater getName] $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
size_status "after $repeaters repeaters"

# Legalization: only the resized cells and the repeaters may move
set moved {}
if {[dict size $resized] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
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

# Wires of every net on a resized cell
set touched {}
dict for {name master} $resized {
  set inst [$block findInst $name]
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
puts "eco: sizing, [dict size $touched] nets rerouted"
global_route -end_incremental

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
if {[info exists ::env(ECO_SIZE_NO_ROUTE)]} {
  puts "eco: sizing, detailed route left out (ECO_SIZE_NO_ROUTE)"
  exit 0
}
detailed_route -output_drc $reports/5_size_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/5_size_antennas.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/5_size_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect
set violations 0
if {[file exists $reports/5_size_drc.rpt]} {
  set channel [open $reports/5_size_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "eco: sizing, $violations DRC violations, [check_antennas] antenna violations after the route and $rounds repair rounds"

write_db build/$level/5_eco.odb
