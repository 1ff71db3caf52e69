# Closure round on a finished level, for either level (LEVEL)
#
# The first finished database of each level went through sign-off, and a few
# items stayed open that the flow's earlier rounds do not repair:
# - in the partition, a leaf buffer of the fill unit's gated clock drove
#   three registers in the port band and three at the pixel channel, 600 um
#   apart, and the round that moves leaves put it halfway between them over
#   the SRAM column (417 ps of clock slew against 150 ps);
# - in the partition, rst_n missed recovery by 0.025 ns into five fill-unit
#   registers, through a sg13g2_buf_1 that drove 125 fF (0.65 ns); the
#   partition's rounds repair with repair_timing, which leaves recovery alone;
# - in the partition, one SRAM data pin at 0.598 ns of slew against 0.595
#   and one output at 344 fF against 300: pins within a few per cent of their
#   limit in the flow's extraction come out over it in sign-off's;
# - at the top, flat timing read hold at the fast corner 0.034 ns worse than
#   hierarchical timing on input-port paths (rec_ready), since the port
#   budgets then count from a register of the partitions.
# This round, on the extraction of the finished database and, at the top, on
# the partition's final views:
#   1. splits a clock leaf whose register pins exceed 0.14 ns of slew at the
#      typical corner and whose loads fall into two groups more than 100 um
#      apart: a copy of the leaf buffer, on the same input net, drives the
#      second group, and each buffer goes to the middle of its own group;
#      a leaf over that slew whose loads lie together, more than 50 um from
#      it, moves to their middle;
#   2. upsizes the driver of every pin over a slew or capacitance limit with
#      8% more wire capacitance than extracted (a buffer of drive 8 beside a
#      driver that has no larger drive), up to three passes;
#   3. upsizes, one stage a path and pass, the stage with the longest delay
#      on each setup or recovery path within 0.05 ns at the slow corner, and
#      undoes a pass that leaves the worst slack lower;
#   4. puts a sg13g2_dlygate4sd3_1 ahead of each hold endpoint at the fast
#      corner under 0.02 ns, and under 0.06 ns on paths from an input port,
#      where the pin has 1 ns of setup slack at the slow corner to give, with
#      scan_en and test_mode free, so that shift paths count too; at the top,
#      at every corner, and under 0.08 ns on paths out of a partition;
#   5. at the top, puts one behind the input buffer of each input port with
#      a hold endpoint under 0.16 ns, for the flat run's earlier port
#      reference.
# Only the new and changed cells move in legalization (and, where one finds
# no site within 40 um, the logic beside it), and only their nets
# are routed again. The round runs twice (CLOSE_PASS 1 and 2), the second
# time on the extraction of the first: the nets that the first pass changes
# have no extracted wires while it judges them, and in its first run on the
# partition the split leaf brought word_count[8]'s clock 0.2 ns earlier in
# the extraction after it, so that its scan path into read_bank missed hold
# by 0.102 ns.
#
# Environment: CLOSE_INPUT, the folder of the input database; CLOSE_STAGE,
# its name (6_final unless set), beside STAGE_CORNER.spef; CLOSE_DIR, the
# folder that takes the output database (CLOSE_OUTPUT, 5_eco unless set) and
# the reports; CLOSE_PASS, 1 or 2; CLOSE_VIEWS, at the top, the folder of
# the partition's final views (with ABSTRACTS empty, so that flow/libs.tcl
# reads none).

source flow/libs.tcl
source flow/close_views.tcl
set input $::env(CLOSE_INPUT)
set dir $::env(CLOSE_DIR)
set output [expr {[info exists ::env(CLOSE_OUTPUT)] ? $::env(CLOSE_OUTPUT) : "5_eco"}]
set pass_tag 5_close[expr {[info exists ::env(CLOSE_PASS)] ? $::env(CLOSE_PASS) : 1}]
set reports $dir/reports
file mkdir $reports
set stage [expr {[info exists ::env(CLOSE_STAGE)] ? $::env(CLOSE_STAGE) : "6_final"}]
read_db $input/$stage.odb
keep_plan_flops
source $kit/setRC.tcl
set block [ord::get_db_block]

proc read_parasitics {scale} {
  global corners input reports stage pass_tag
  foreach corner $corners {
    set file $input/${stage}_$corner.spef
    if {$scale != 1.0} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> unit]} {
        error "close: no C_UNIT in $file"
      }
      set file $reports/${pass_tag}_margin_$corner.spef
      set channel [open $file w]
      puts -nonewline $channel [string map [list "*C_UNIT $unit PF" "*C_UNIT [expr {$unit * $scale}] PF"] $text]
      close $channel
    }
    read_spef -corner $corner $file
  }
}
read_parasitics 1.0
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# Worst slack from the worst path: after replace_cell, worst_slack read
# -12.3 ns in a test where the worst reported path had -0.266 ns.
proc path_slack {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}
proc close_status {when} {
  puts [format "close: $::pass_tag %s, setup %.3f ns slow (typical %.3f, fast %.3f), hold %.3f ns fast (slow %.3f), %d slew, %d capacitance violations" \
    $when [path_slack max slow] [path_slack max typical] [path_slack max fast] \
    [path_slack min fast] [path_slack min slow] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
close_status before
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/${pass_tag}_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/${pass_tag}_hold_before.rpt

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

remove_plain_fill
global_route -start_incremental
set changed_cells {}

# 1. Clock leaves over 0.14 ns at the typical corner
proc typical_slew {pin_name} {
  sta::redirect_string_begin
  report_slews -corner typical [sta::find_pin $pin_name]
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
set gap_limit [ord::microns_to_dbu 100]
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  set loads {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    # Sign-off counts the registers' clock pins, not clock gates or macros
    if {[regexp {dfrbp|sdfrbp|dllrq} [[[$pin getInst] getMaster] getName]]} {
      set worst [expr {max($worst, [typical_slew [$pin getName]])}]
    }
    lassign [$pin getAvgXY] found x y
    lappend loads [list $pin $x $y]
  }
  if {$worst <= 0.14 || [llength $loads] < 2} {
    continue
  }
  set leaf [$driver getInst]
  # The loads in order along the longer side of their box, cut at the widest gap
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut 0
  set widest 0
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set parent [[$leaf findITerm A] getNet]
  set parent_loads 0
  foreach pin [$parent getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT"} {
      incr parent_loads
    }
  }
  # A leaf whose loads lie together but away from it moves to their middle
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y_middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$leaf getLocation] x y
  if {$widest <= $gap_limit && abs($x - $x_middle) + abs($y - $y_middle) > [ord::microns_to_dbu 50]} {
    $leaf setLocation $x_middle $y_middle
    $leaf setPlacementStatus PLACED
    dict set changed_cells [$leaf getName] 1
    puts [format "close: clock leaf %s (%.3f ns at typical) moved to the middle of its %d loads, %.1f %.1f um" \
      [$leaf getName] $worst [llength $loads] [ord::dbu_to_microns $x_middle] [ord::dbu_to_microns $y_middle]]
    continue
  }
  if {$widest <= $gap_limit || $parent_loads >= 8} {
    puts [format "close: clock leaf %s (%.3f ns at typical) left alone: widest gap %.1f um, %d loads on its input net" \
      [$leaf getName] $worst [ord::dbu_to_microns $widest] $parent_loads]
    continue
  }
  incr split_leaves
  set copy [odb::dbInst_create $block [$leaf getMaster] eco_${pass_tag}_clk_$split_leaves]
  set copy_net [odb::dbNet_create $block eco_${pass_tag}_clk_${split_leaves}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $copy_net
  foreach group [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]] buffer [list $leaf $copy] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set changed_cells [$buffer getName] 1
    if {$buffer eq $copy} {
      foreach load $group {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $copy_net
      }
    }
    puts [format "close: clock leaf %s (%.3f ns at typical) drives %d loads from %.1f %.1f um" \
      [$buffer getName] $worst [llength $group] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
puts "close: $split_leaves clock leaves split"

# 2. Pins over a limit with 8% more wire capacitance
# The margin parasitics are read for this step alone.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffered 0
set upsized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  read_parasitics 1.08
  report_check_types -max_slew -max_capacitance -violators > $reports/${pass_tag}_electrical_margin_$pass.rpt
  set nets {}
  set channel [open $reports/${pass_tag}_electrical_margin_$pass.rpt]
  foreach line [split [read $channel] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      set port [sta::find_port [lindex $line 0]]
      if {$port eq "NULL" || $port eq ""} {
        error "close: unknown pin or port [lindex $line 0] in the electrical report"
      }
      set net [sta::find_net [[[$block findBTerm [lindex $line 0]] getNet] getName]]
    } else {
      set net [$pin net]
    }
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "SIGNAL"} {
      dict set nets [$db_net getName] [list $db_net $net]
    }
  }
  close $channel
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name both} $nets {
    lassign $both db_net net
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "close: net $name over a limit has no driving cell, left alone"
      continue
    }
    set inst [$driver getInst]
    set bigger [next_drive [[$inst getMaster] getName]]
    if {$bigger ne ""} {
      puts "close: electrical, $name: [$inst getName] [[$inst getMaster] getName] to $bigger"
      replace_cell [sta::find_instance [$inst getName]] $bigger
      dict set changed_cells [$inst getName] 1
      incr upsized
    } else {
      lassign [$driver getAvgXY] found x y
      incr buffered
      set buffer_name eco_${pass_tag}_drv_$buffered
      set cell [insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
      set buffer [sta::sta_to_db_inst $cell]
      $buffer setPlacementStatus PLACED
      dict set changed_cells [$buffer getName] 1
      puts "close: electrical, $name: [$buffer getName] beside [$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
read_parasitics 1.0
puts "close: electrical, $upsized drivers upsized and $buffered buffers beside drivers, $pass passes"
close_status "after the clock leaves and the electrical margin"

# 3. Setup and recovery by sizing
set margin 0.05
set hold_floor 0.1
set frozen {}
set resized 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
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
    if {$best ne "" && ![dict exists $chosen [get_full_name $best]]} {
      dict set chosen [get_full_name $best] [list $best $best_master $best_pin]
    }
  }
  set undo {}
  set before [path_slack max slow]
  dict for {name choice} $chosen {
    lassign $choice inst master pin
    if {[get_property $pin slack_min] > $hold_floor} {
      lappend undo [list $name $inst [get_property $inst ref_name]]
      replace_cell $inst $master
    }
  }
  set after [path_slack max slow]
  if {[llength $undo] > 0 && $after < $before} {
    foreach change $undo {
      lassign $change name inst master
      replace_cell $inst $master
      dict set frozen $name 1
    }
    puts [format "close: sizing pass %d, %d paths, %d cells resized and undone (%.3f ns against %.3f ns)" \
      $pass [llength $ends] [llength $undo] $after $before]
    continue
  }
  foreach change $undo {
    lassign $change name inst master
    puts "close: sizing $name $master to [get_property $inst ref_name]"
    dict set changed_cells [[sta::sta_to_db_inst $inst] getName] 1
    incr resized
  }
  puts [format "close: sizing pass %d, %d paths within %.2f ns, %d cells resized, slow corner setup %.3f ns" \
    $pass [llength $ends] $margin [llength $undo] $after]
  if {[llength $undo] == 0} {
    break
  }
}
close_status "after $resized resized cells"

# 4. Hold at the fast corner
# Endpoints from the report's text: get_property on these path ends
# crashed OpenROAD (signal 11 in Properties::getProperty) after insertions.
proc hold_endpoints {corner limit count args} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner $corner -slack_max $limit -group_path_count $count -endpoint_path_count 1 \
    -format end {*}$args
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[llength $line] >= 4 && [string is double -strict [lindex $line end-1]]
        && [string first / [lindex $line 0]] >= 0} {
      dict set found [lindex $line 0] [lindex $line end-1]
    }
  }
  return $found
}
# The scan paths count too: with the test inputs free, the functional
# constraints time hold on the functional and the shift paths at once (the
# period does not enter a hold check). In the first pass of this round on
# the partition, the split leaf brought word_count[8]'s clock 0.2 ns
# earlier, and its scan path into read_bank missed hold by 0.102 ns, which
# the functional mode alone does not see.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
#
# At the top (CLOSE_VIEWS set) hold is judged at every corner, and paths that
# leave a partition get 0.06 ns more margin. The clean run of 3fad7ad signed
# off the top with hold +0.025 ns at the slow corner on
# u_tile_nw/u_pixbuf/px_ready -> u_pix_in/tile_ready[0], while flat timing of
# the same database read -0.0005 ns there: the partition's registers see a
# clock 0.7 ns earlier than the top's at the slow corner, so paths out of a
# partition are shortest at the slow corner, which this round did not time,
# and the partition's timing view reads them 0.025 ns (slow) and 0.008 ns
# (fast) longer than the flat netlist does (flat-timing, worst hold of each
# level against flat). 0.08 ns is the usual 0.02 plus more than twice that
# difference. Inside a level the fast corner stays the one judged: the
# partition signs off with hold +0.038 ns at its worst corner.
set hold_corners fast
set tile_outs {}
if {[info exists ::env(CLOSE_VIEWS)] && $::env(CLOSE_VIEWS) ne ""} {
  set hold_corners {fast typical slow}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tile_labeler"} {
      lappend blocks [$inst getName]
    }
  }
  if {[llength $blocks] == 0} {
    error "close: no tile_labeler instance at the top"
  }
  set tile_outs [get_pins -of_objects [get_cells $blocks] -filter "direction == output"]
  puts "close: hold at every corner, 0.08 ns on paths through [llength $tile_outs] outputs of [llength $blocks] partitions"
}
set hold_pins {}
foreach corner $hold_corners {
  set found [dict merge [hold_endpoints $corner 0.02 200] [hold_endpoints $corner 0.06 200 -from [all_inputs]]]
  if {[llength $tile_outs] > 0} {
    set found [dict merge $found [hold_endpoints $corner 0.08 2000 -through $tile_outs]]
  }
  dict for {name slack} $found {
    if {![dict exists $hold_pins $name] || $slack < [lindex [dict get $hold_pins $name] 0]} {
      dict set hold_pins $name [list $slack $corner]
    }
  }
}
set gates 0
dict for {name found} $hold_pins {
  lassign $found slack corner
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [get_property $pin slack_max] <= 1.0} {
    puts [format "close: hold %.3f ns (%s) at %s left alone: less than 1 ns of setup slack" $slack $corner $name]
    continue
  }
  incr gates
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_${pass_tag}_dly_$gates -net_name eco_${pass_tag}_dly_${gates}_net]
  set gate [sta::sta_to_db_inst $cell]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  $gate setLocation [expr {$x - [ord::microns_to_dbu 3]}] $y
  $gate setPlacementStatus PLACED
  dict set changed_cells [$gate getName] 1
  puts [format "close: delay gate %s ahead of %s (hold %.3f ns at the %s corner)" [$gate getName] $name $slack $corner]
}

# 5. Input ports of a level that holds partitions (CLOSE_VIEWS set)
# Flat timing of the top of 232a471 found hold -0.010 ns at the fast corner
# from rec_ready into u_rec_out/out_beat[9], which the hierarchical run reads
# as +0.13 ns on the flow's extraction: the port budget counts from the
# register nearest the mean clock arrival, and with the partitions' registers
# counted too that reference arrives about 0.14 ns earlier at the fast
# corner. Each input port with a hold endpoint under 0.16 ns (0.02 plus
# that offset) gets one delay gate between the port and its input buffer,
# where the buffer's output has 1 ns of setup slack. The gate drives only
# the buffer: behind the buffer, on the top of efdf2e7, one drove 0.48 pF
# with 3 ns of slew.
# rst_n and prst_n have a hold check in the shift mode alone, which this
# round does not time, and the shift mode's reference register arrives up
# to 0.29 ns ahead of the reset synchronizers (removal -0.037 ns at the fast
# corner on the top of efdf2e7), so each gets its gate as well.
# scan_en and test_mode are held by case analysis in every sign-off mode,
# so no timed path starts at them.
set port_gates 0
if {[info exists ::env(CLOSE_VIEWS)] && $::env(CLOSE_VIEWS) ne ""} {
  sta::redirect_string_begin
  report_checks -path_delay min -corner fast -from [all_inputs] -slack_max 0.16 -group_path_count 1000 \
    -endpoint_path_count 1 -format short
  set text [sta::redirect_string_end]
  set ports {rst_n 1 prst_n 1}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+) \(input port} $line -> port]} {
      dict set ports $port 1
    }
  }
  foreach port [dict keys $ports] {
    if {$port in {scan_en test_mode}} {
      puts "close: input $port is a constant in every sign-off mode, left alone"
      continue
    }
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    if {[$net getSigType] ne "SIGNAL" || [llength $loads] != 1
        || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      puts "close: input $port has no single input buffer, left alone"
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    set buffer_out [sta::find_pin [$buffer getName]/X]
    if {[get_property $buffer_out slack_max] <= 1.0} {
      puts "close: input $port has less than 1 ns of setup slack behind its buffer, left alone"
      continue
    }
    lassign [$buffer getLocation] x y
    incr port_gates
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins [$buffer getName]/A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_${pass_tag}_port_dly_$port_gates -net_name eco_${pass_tag}_port_dly_${port_gates}_net]
    set gate [sta::sta_to_db_inst $cell]
    $gate setPlacementStatus PLACED
    dict set changed_cells [$gate getName] 1
    puts "close: delay gate [$gate getName] between $port and its input buffer [$buffer getName]"
  }
}
puts [format "close: after %d delay gates and %d at input ports, hold %.3f ns at the fast corner with scan_en and test_mode free" \
  $gates $port_gates [path_slack min fast]]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/${pass_tag}_hold_after.rpt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
close_status "after $gates delay gates"
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/${pass_tag}_setup_after.rpt

proc remove_decap_near {cells radius} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $radius]
  set boxes {}
  dict for {name flag} $cells {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Legalization: only the changed cells may move, and, where that is not
# enough, the logic right beside them
# Decap takes 40% of the free sites, and the logic beside the parent banks
# is packed to the last site. On the top of a61beb8 the legalizer found no
# site for 7 of 61 changed cells, and with decap cleared 10 um round them
# it moved a resized address buffer of a parent bank 441 um (setup +0.061 ns
# before the move, -2.029 ns after). So the decap within 20 um of every
# changed cell gives way first. In the tree trial of 67d6940 a driver that
# this round had upsized to sg13g2_buf_16 (place15125) still went 162 um
# from its net with the decap cleared 40 um round it, since every other cell
# was locked; its net then failed sign-off's slew limit at a partition-edge
# diode (2.666 ns against 2.507). So a cell that finds no site within 40 um,
# or the whole set if the legalizer gives up, goes back to where it was, and
# the logic within 15 um of it (then 30 um) is freed to make room: the
# legalizer then shifts a few neighbours by some microns instead of moving
# one cell across the die. Clock-tree buffers, macros, fixed and firm cells
# stay where they are, and the nets of every cell that moved are routed again.
# Moves of up to 40 um stand: the partition's round moves a few cells 20 to
# 25 um, and its result stays as it was.
proc movable_neighbour {inst} {
  if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^sg13g2_(decap|fill|antenna)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
proc unlock_near {names radius} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $radius]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set freed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" || ![movable_neighbour $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        $inst setPlacementStatus PLACED
        lappend freed [$inst getName] [$inst getLocation]
        break
      }
    }
  }
  return $freed
}
proc far_moves {origins limit} {
  set block [ord::get_db_block]
  set far {}
  foreach {name origin} $origins {
    lassign $origin x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > [ord::microns_to_dbu $limit]} {
      lappend far $name
    }
  }
  return $far
}
if {[dict size $changed_cells] > 0} {
  set origins {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $changed_cells [$inst getName]]} {
      lappend origins [$inst getName] [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  set radius 20
  set removed [remove_decap_near $changed_cells $radius]
  set freed {}
  if {[catch {detailed_placement} error]} {
    puts "close: legalization failed ($error) with decap cleared 20 um round the changed cells"
    set far [dict keys $origins]
  } else {
    set far [far_moves $origins 40]
  }
  foreach reach {15 30} {
    if {[llength $far] == 0} {
      break
    }
    foreach {name origin} $origins {
      [$block findInst $name] setLocation {*}$origin
    }
    foreach {name origin} $freed {
      [$block findInst $name] setLocation {*}$origin
    }
    set radius 40
    set around {}
    foreach name $far {
      dict set around $name 1
    }
    incr removed [remove_decap_near $around $radius]
    set freed [concat $freed [unlock_near $far $reach]]
    # The freed cells get room of their own: in the first trial of this
    # step, decap cleared round the far cells alone, one freed cell went
    # 231 um.
    set room {}
    foreach {name origin} $freed {
      dict set room $name 1
    }
    incr removed [remove_decap_near $room 20]
    puts [format "close: %d cells found no site within 40 um; %d cells within %d um of them freed" \
      [llength $far] [expr {[llength $freed] / 2}] $reach]
    if {[catch {detailed_placement} error]} {
      puts "close: legalization failed ($error) with the logic within $reach um freed"
      set far [dict keys $origins]
    } else {
      set far [concat [far_moves $origins 40] [far_moves $freed 40]]
    }
  }
  if {[llength $far] > 0} {
    # The last resort, as in the route stage: a reach of 1000 um
    detailed_placement -max_displacement {1000 1000}
  }
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set farthest 0
  foreach {name origin} $origins {
    lassign $origin x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > [ord::microns_to_dbu 20]} {
      puts [format "close: legalization moved %s %.1f um" $name [ord::dbu_to_microns $distance]]
    }
  }
  set shifted 0
  set neighbour_farthest 0
  foreach {name origin} $freed {
    set inst [$block findInst $name]
    lassign $origin x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > [ord::microns_to_dbu 20]} {
      puts [format "close: legalization shifted neighbour %s (%s) %.1f um" $name \
        [[$inst getMaster] getName] [ord::dbu_to_microns $distance]]
    }
    if {$distance > 0} {
      incr shifted
      set neighbour_farthest [expr {max($neighbour_farthest, $distance)}]
      dict set changed_cells $name 1
    }
  }
  puts [format "close: %d decap cells removed within %d um of the changed cells, which moved at most %.2f um" \
    $removed $radius [ord::dbu_to_microns $farthest]]
  puts [format "close: %d neighbouring cells freed, %d of them shifted, at most %.2f um" \
    [expr {[llength $freed] / 2}] $shifted [ord::dbu_to_microns $neighbour_farthest]]
  check_placement -verbose
}

# Wires of every net on a changed cell
set touched {}
dict for {name flag} $changed_cells {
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
puts "close: [dict size $changed_cells] cells changed, [dict size $touched] nets rerouted"
global_route -end_incremental

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${pass_tag}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# Antennas on the rerouted nets, as in the level's route stage
set rounds 0
while {[check_antennas -report_file $reports/${pass_tag}_antennas.rpt] > 0 && $rounds < 3} {
  remove_plain_fill
  repair_antennas sg13g2_antennanp -iterations 5 -diode_only
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/${pass_tag}_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect
set violations 0
if {[file exists $reports/${pass_tag}_drc.rpt]} {
  set channel [open $reports/${pass_tag}_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "close: $violations DRC violations, [check_antennas] antenna violations after the route and $rounds repair rounds"

write_db $dir/$output.odb
