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
# parasitics that flow/extract.tcl wrote for it; writes the database named by
# ECO_OUTPUT (5_eco unless set). ECO_ROUND (1 unless set) numbers the round;
# from the second round on, two more rules apply (below), on the extraction
# of the round before.

source flow/libs.tcl
set input $::env(ECO_INPUT)
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
# Report names: 5_size_* for the first round, 5_size<round>_* after it
set report_tag [expr {$round == 1 ? "5_size" : "5_size$round"}]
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
  > $reports/${report_tag}_setup_before.rpt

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
  > $reports/${report_tag}_setup_after.rpt

# Repeaters on nets still over a slew or capacitance limit
# A buffer beside the driver, as the first ECO round puts on such nets,
# still drives the whole wire. Here a sg13g2_buf_8 goes halfway between the
# driver and the middle of the loads, so that each half carries about half
# of the wire. Clock nets are left to the tree.
# Macro outlines with a margin of 5 um, partitions included
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin_dbu [ord::microns_to_dbu 5]
    lappend macro_boxes [list [expr {[$box xMin] - $margin_dbu}] [expr {[$box yMin] - $margin_dbu}] \
                              [expr {[$box xMax] + $margin_dbu}] [expr {[$box yMax] + $margin_dbu}]]
  }
}
proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

report_check_types -max_slew -max_capacitance -violators > $reports/${report_tag}_electrical_before.rpt
set over_nets {}
set over_clock_nets {}
set channel [open $reports/${report_tag}_electrical_before.rpt]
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
  } elseif {[$db_net getSigType] eq "CLOCK"} {
    dict set over_clock_nets [$db_net getName] $db_net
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
  # Halfway may fall on a macro, and legalization then puts the repeater
  # wherever the rows have room: on the second build, 180 um past a union-find
  # bank, so that the crossbar's a22oi_1 still drove 290 fF. There the
  # repeater goes beside the driver.
  if {[on_macro $x $y]} {
    set x $x0
    set y $y0
  }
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

# Buffers beside weak drivers of long nets on the paths that still fail
# Sizing cannot help a stage whose cell has no larger drive: on the second
# build an a21oi_2 of union-find engine 0 drove 214 fF to the crossbar, 255 um
# away, with 1.39 ns of slew. Each output on a path within the margin whose
# slew at the slow corner exceeds 0.8 ns gets a sg13g2_buf_8 beside it, which
# then drives the whole net. Delay gates (hold repair), buffers of drive 8
# and more, clock gates and clock nets are left alone. The driver's new net
# has no extracted wire until the route, so these are judged after it.
set slew_floor 0.8
set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]
set weak {}
foreach end $ends {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "output" || [string first / $name] < 0} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    # From the second round on, hold delay gates count too: after the first
    # round of the third top pass, one on a crossbar register's output drove
    # 136 fF with 0.87 ns of slew (1.6 ns through it). The buffer makes the
    # gate's own delay shorter, and the hold step below judges the result.
    set skipped [expr {$round == 1 ? {dlygate|buf_8|buf_16|lgcp} : {buf_8|buf_16|lgcp}}]
    if {[regexp $skipped [get_property $inst ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] > $slew_floor} {
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      # A net that the repeaters above already start is left alone
      if {[$db_net getSigType] eq "SIGNAL" && ![string match *eco_size_rep_* [$db_net getName]]
          && ![dict exists $weak [$db_net getName]]} {
        dict set weak [$db_net getName] [list $db_net $net [sta::sta_to_db_pin $pin]]
      }
    }
  }
}
set drivers_buffered 0
dict for {name nets} $weak {
  lassign $nets db_net net driver
  lassign [$driver getAvgXY] found x y
  incr drivers_buffered
  set buffer_name eco_size_drv_$drivers_buffered
  set cell [insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net]
  set buffer [sta::sta_to_db_inst $cell]
  $buffer setPlacementStatus PLACED
  dict set resized [$buffer getName] sg13g2_buf_8
  puts [format "eco: sizing, buffer %s beside %s on %s at %.1f %.1f um" [$buffer getName] [$driver getName] \
    $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
size_status "after $drivers_buffered buffers beside weak drivers"

# Clock leaves over the clock slew limit
# Sign-off limits the slew at clock pins to 0.15 ns at the typical corner.
# On the second build one leaf buffer of the reducer's gated clock sat at the
# left edge of a union-find bank and drove seven registers 230 to 440 um to
# its right, up to 0.615 ns. A leaf buffer any of whose loads sees more than
# 0.14 ns at the typical corner moves to the middle of its loads' bounding
# box, so that the farthest load comes nearer; its input
# net, driven by the stronger stage above it, takes the distance.
set clock_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] && [[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    # Sign-off counts the registers' clock pins, not clock gates or macros
    if {[regexp {dfrbp|sdfrbp|dllrq} [[[$pin getInst] getMaster] getName]]} {
      sta::redirect_string_begin
      report_slews -corner typical [sta::find_pin [$pin getName]]
      set text [sta::redirect_string_end]
      foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set worst [expr {max($worst, $value)}]
      }
    }
    lassign [$pin getAvgXY] found x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
    incr loads
  }
  if {$loads > 0 && $worst > 0.14} {
    set inst [$driver getInst]
    set x [expr {int(($x_min + $x_max) / 2)}]
    set y [expr {int(($y_min + $y_max) / 2)}]
    lassign [$inst getLocation] x_old y_old
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set resized [$inst getName] [[$inst getMaster] getName]
    dict set clock_moves [$inst getName] 1
    puts [format "eco: sizing, clock leaf %s (%.3f ns at typical on %d loads) from %.1f %.1f to %.1f %.1f um" \
      [$inst getName] $worst $loads [ord::dbu_to_microns $x_old] [ord::dbu_to_microns $y_old] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Clock nets over a slew limit, from the second round on
# After the first round of the third top pass, union-find bank 0's clock pin
# had 0.3803 ns of slew at the fast corner against its 0.38 ns, on a delay
# buffer's net that also ran 620 um west to a leaf buffer. A sg13g2_buf_16
# beside the driver takes the loads more than 300 um from it, so that the
# near loads keep a short net; the far ones get one more stage.
if {$round > 1} {
  set far_limit [ord::microns_to_dbu 300]
  set split 0
  dict for {name db_net} $over_clock_nets {
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: sizing, clock net $name over a slew limit has no driver pin, left alone"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set far {}
    foreach pin [$db_net getITerms] {
      if {$pin eq $driver || ![$pin isInputSignal]} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) > $far_limit} {
        lappend far [sta::find_pin [$pin getName]]
      }
    }
    if {[llength $far] == 0} {
      puts "eco: sizing, clock net $name over a slew limit has no load beyond 300 um, left alone"
      continue
    }
    incr split
    set buffer_name eco_size_clk_$split
    set cell [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far \
      -location [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    set buffer [sta::sta_to_db_inst $cell]
    $buffer setPlacementStatus PLACED
    [[$buffer findITerm X] getNet] setSigType CLOCK
    dict set resized [$buffer getName] sg13g2_buf_16
    puts [format "eco: sizing, clock buffer %s on %s for %d loads beyond 300 um" [$buffer getName] $name [llength $far]]
  }
}

# Hold
# Removal at the reset synchronizers that rst_n clears: flat timing of the
# second build, where the shift mode's input delays count from every
# register of the four partitions as well, found rst_n short of removal by
# 0.238 ns into u_rst/u_core_catch_sync (a pclk pair) and by 0.093 ns into
# u_rst/u_core_sync, against +0.055 ns in the hierarchical run. As the tree
# stage does for the APB reset's catch pair (design review C4), two delay
# gates go ahead of the catch pair's reset pins and one ahead of each of the
# other two rst_n pairs; in the functional mode rst_n's bound of one core
# period leaves room for them.
# The gates go in in the first round only.
foreach {pattern count gates} [expr {$round > 1 ? {} : {
  u_rst/u_core_catch_sync/*/RESET_B 2 2
  u_rst/u_core_sync/*/RESET_B 2 1
  u_rst/u_cross_core_sync/*/RESET_B 2 1
}}] {
  set reset_pins [get_pins -quiet $pattern]
  if {[llength $reset_pins] != $count} {
    error "eco: expected $count reset pins for $pattern, found [llength $reset_pins]"
  }
  set tag [lindex [split $pattern /] 1]
  for {set n 1} {$n <= $gates} {incr n} {
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_pins \
      -buffer_name eco_${tag}_rst_dly_$n -net_name eco_${tag}_rst_dly_${n}_net]
    set gate [sta::sta_to_db_inst $cell]
    $gate setPlacementStatus PLACED
    dict set resized [$gate getName] sg13g2_dlygate4sd3_1
  }
  puts "eco: sizing, $gates delay gates ahead of $count reset pins of u_rst/$tag"
}
# Hold misses at the fast corner: a sg13g2_dlygate4sd3_1 beside the pin,
# where the pin has 1 ns of setup slack at the slow corner to give.
# The endpoints come from the report's text: get_property on these path ends
# crashed OpenROAD (signal 11 in Properties::getProperty) after the
# insertions above.
sta::redirect_string_begin
report_checks -path_delay min -corner fast -slack_max 0.02 -group_path_count 100 -endpoint_path_count 1 \
  -format end
set text [sta::redirect_string_end]
set hold_pins {}
foreach line [split $text \n] {
  if {[llength $line] >= 4 && [string is double -strict [lindex $line end-1]]
      && [string first / [lindex $line 0]] >= 0} {
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin slack_max] > 1.0} {
      dict set hold_pins [lindex $line 0] [list $pin [lindex $line end-1]]
    }
  }
}
set n 0
dict for {name entry} $hold_pins {
  lassign $entry pin slack
  incr n
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_hold_dly_$n -net_name eco_hold_dly_${n}_net]
  set gate [sta::sta_to_db_inst $cell]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  $gate setLocation [expr {$x - [ord::microns_to_dbu 3]}] $y
  $gate setPlacementStatus PLACED
  dict set resized [$gate getName] sg13g2_dlygate4sd3_1
  puts [format "eco: sizing, delay gate %s ahead of %s (hold %.3f ns at the fast corner)" [$gate getName] $name $slack]
}
size_status "after [dict size $clock_moves] clock leaves moved and the delay gates"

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
detailed_route -output_drc $reports/${report_tag}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/${report_tag}_antennas.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/${report_tag}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect
set violations 0
if {[file exists $reports/${report_tag}_drc.rpt]} {
  set channel [open $reports/${report_tag}_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "eco: sizing, $violations DRC violations, [check_antennas] antenna violations after the route and $rounds repair rounds"

write_db build/$level/$output.odb
