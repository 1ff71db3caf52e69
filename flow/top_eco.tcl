# Top ECO after the second closure pass: macro clock pins over their slew
# limit, and weak stages on setup paths
#
# The closure passes repair slew on signal nets alone. In the clean run of
# b961aef both record SRAMs' A_CLK pins read 0.39 and 0.38 ns against the
# fast corner's limit of 0.38 ns after the first and second passes (0.49 and
# 0.46 ns after the third, with 8% more wire capacitance), because
# their clock net runs from a repeater (sg13g2_buf_16) at its west end 1 mm
# east to the SRAMs and four leaf buffers. A buffer of the driver's type is
# added at the middle of the macro pins and takes those pins alone, so the
# long wire ends on one buffer input and the macro pins get a short net of
# their own. The leaf buffers keep their driver and their wire.
#
# The first form of this stage moved the driver to the middle of the macro
# pins. Tried on that run's second pass, it cleared the slew, but it made
# the four leaf buffers' clock 0.08 to 0.24 ns later at the slow corner;
# the third pass after it began at -1.429 ns of setup, sized 43 cells to
# +0.054 ns, and sign-off read -0.047 ns after its route. With the split
# on the same database the leaf buffers moved by 0.008 to 0.030 ns, the
# third pass began at -1.344 ns (most of that miss comes from the second
# pass's own route), sized 30 cells to +0.085 ns, and sign-off read
# +0.086 ns of setup, +0.022 ns of hold, and passed electrical and clocks
# (--only parasitics,electrical,slack,clocks). Nothing else changes, and
# only the split net and the new net are routed again.
#
# The stage also buffers setup paths whose slowest stage is a weak cell
# with no stronger size (below), which the closure passes cannot mend by
# sizing.
#
# Environment: ECO_INPUT, the folder of the input database (5_eco.odb,
# with 5_eco_CORNER.spef beside it); ECO_DIR, the folder of the output
# database (5_eco.odb) and its reports; CLOSE_VIEWS, the partition's final
# views.

source flow/libs.tcl
source flow/close_views.tcl
set input $::env(ECO_INPUT)
set dir $::env(ECO_DIR)
set reports $dir/reports
file mkdir $reports
read_db $input/5_eco.odb
keep_plan_flops
source $kit/setRC.tcl
set block [ord::get_db_block]

# Same margin as the closure passes: 8% more wire capacitance
foreach corner $corners {
  set text [read [set channel [open $input/5_eco_$corner.spef]]]
  close $channel
  if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> unit]} {
    error "eco: no C_UNIT in $input/5_eco_$corner.spef"
  }
  set channel [open $reports/eco_margin_$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT $unit PF" "*C_UNIT [expr {$unit * 1.08}] PF"] $text]
  close $channel
  read_spef -corner $corner $reports/eco_margin_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# Clock nets with a macro pin over its slew limit at any corner
set nets {}
foreach corner $corners {
  report_check_types -max_slew -violators -corner $corner > $reports/eco_slew_before_$corner.rpt
  set channel [open $reports/eco_slew_before_$corner.rpt]
  foreach line [split [read $channel] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    puts "eco: $corner [string trim $line]"
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![[$db_pin getInst] isBlock]} {
      continue
    }
    set net [$db_pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  close $channel
}

# Setup paths whose slowest stage is a weak cell with no stronger size
# The closure passes size cells and never buffer a setup path. In the run
# of 488eb4a the first pass stopped at -0.430 ns after 20 sizing rounds on
# a path in u_engine1 whose sg13g2_o21ai_1, with no larger size in the
# library, drove 118 fF at 1.77 ns of slew (1.40 ns of delay) into a clock
# gate's enable. Such a cell on a path within 0.05 ns of setup at the slow
# corner, at 0.6 ns of delay or more, gets a buffer beside it that takes
# its loads (sg13g2_buf_4, narrow enough to find a site in the packed
# reducer more often), unless the path's end is within 0.1 ns of hold.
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
proc has_stronger {master} {
  global drives
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive] || ![dict exists $drives $base]} {
    return 0
  }
  foreach candidate [dict get $drives $base] {
    if {$candidate > $drive} {
      return 1
    }
  }
  return 0
}
# The paths are read in full first: a hold query (slack_min) makes the
# timer search again, and the path ends found before it then crash
# get_property (signal 11).
set candidates {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0.05 -group_path_count 500 \
               -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $end slack]
  set best ""
  set best_delay 0.6
  set previous ""
  set last ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set last [get_full_name $pin]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set delay [expr {$arrival - $previous}]
      if {$delay >= $best_delay && [string match sg13g2_* $master] && ![has_stronger $master]
          && ![regexp {dfrbp|sdfrbp|dllrq|dlhq|lgcp|buf_16} $master]} {
        set best [list [get_full_name $pin] $master $delay]
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best ne ""} {
    lappend candidates [list {*}$best $slack $last]
  }
}
set weak {}
foreach candidate $candidates {
  lassign $candidate name master delay slack last
  if {[dict exists $weak $name]} {
    continue
  }
  if {[get_property [sta::find_pin $last] slack_min] < 0.1} {
    puts [format "eco: %s (%s, %.3f ns) left alone: %s is within 0.1 ns of hold" $name $master $delay $last]
    continue
  }
  dict set weak $name [list $master $delay $slack]
}
puts "eco: [llength $candidates] setup paths within 0.05 ns with a weak stage, [dict size $weak] drivers to buffer"

if {[dict size $nets] == 0 && [dict size $weak] == 0} {
  puts "eco: no macro clock pin over its slew limit and no weak driver on a setup path, database unchanged"
  write_db $dir/5_eco.odb
  exit
}

# Layers and capacity of the route stage (flow/top_layers.tcl)
# The split macro clock net is routed again as a whole, and its clock
# leaves with it. Without the route stage's layers, on the second pass's
# database of 488eb4a, the global router took every layer for the split
# net: it came back 2,455 um long in place of 1,861 um (440 fF in place of
# 357 fF, 3,356 ohm in place of 2,468 ohm), the leaf buffer at its east
# end clocked its reducer registers 0.25 ns later at the slow corner, and
# the spread of the top's own registers grew from 0.856 ns to 1.103 ns,
# over the specification's 1.0 ns (Clock trees, Skew bounds).
source flow/top_layers.tcl

# Fill stays, but for that within 40 um of each new buffer (below).
global_route -start_incremental
set moved {}
set setup_drivers {}
set buffered 0
dict for {name found} $weak {
  lassign $found master delay slack
  set pin [sta::find_pin $name]
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  lassign [$db_pin getAvgXY] found x y
  incr buffered
  set cell [insert_buffer -buffer_cell sg13g2_buf_4 -net [$pin net] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_topeco_drv_$buffered -net_name eco_topeco_drv_${buffered}_net]
  set buffer [sta::sta_to_db_inst $cell]
  $buffer setPlacementStatus PLACED
  dict set moved [$buffer getName] [list $x $y]
  dict set setup_drivers [$buffer getName] [list [$inst getName] [[$db_pin getMTerm] getName]]
  puts [format "eco: %s (sg13g2_buf_4) beside %s (%s, %.3f ns of delay) on a path at %.3f ns of setup" \
    [$buffer getName] $name [[$inst getMaster] getName] $delay $slack]
}
set split 0
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "eco: clock net $name over the slew limit at a macro pin has no buffer driving it"
  }
  set master [[$driver getInst] getMaster]
  set xs {}
  set ys {}
  set macro_pins {}
  set loads 0
  foreach pin [$net getITerms] {
    if {$pin eq $driver} {
      continue
    }
    incr loads
    if {[[$pin getInst] isBlock]} {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend macro_pins [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
  }
  if {$loads == [llength $macro_pins]} {
    error "eco: clock net $name drives macro pins alone, so a split changes nothing"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  incr split
  set cell [insert_buffer -buffer_cell [$master getName] -load_pins $macro_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_macro_clk_$split -net_name eco_macro_clk_${split}_net]
  set buffer [sta::sta_to_db_inst $cell]
  $buffer setPlacementStatus PLACED
  set new_net [[lindex [$buffer getITerms] [lsearch -exact [lmap it [$buffer getITerms] {$it isOutputSignal}] 1]] getNet]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  dict set moved [$buffer getName] [list $x $y]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  puts [format "eco: %s (%s) added on %s (driver %s at %.1f %.1f, %d loads) for its %d macro pins, at their middle %.1f %.1f um" \
    [$buffer getName] [$master getName] $name [[$driver getInst] getName] [ord::dbu_to_microns $driver_x] \
    [ord::dbu_to_microns $driver_y] $loads [llength $macro_pins] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Legalization of the new buffers alone, with the decap and fill within 40 um
# cleared
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set reach [ord::microns_to_dbu 40]
set removed 0
dict for {name target} $moved {
  set box [[$block findInst $name] getBBox]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]
        && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach &&
        [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
detailed_placement
# By name: the decap cells cleared above were on the list, and setting the
# status of a destroyed instance through its old handle corrupted the
# database. Fill placement then never ended, in this session and in any
# later session on its output (runs of 8fab2a6 to d7030b4); a work-tree
# bisection of this script on the second pass's database of 488eb4a put
# the hang right after this loop.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
# A setup buffer that found no site within 100 um is taken out again (its
# driver's net is routed again as one); the macro clock buffer must fit
# within 60 um. In a work-tree trial of this stage on the route of 488eb4a,
# 14 drivers got a buffer; 11 found sites within 2 to 58 um, and three
# were taken out at 63, 276 and 316 um (the last two in the packed
# reducer).
set undo {}
set touched {}
dict for {name target} $moved {
  lassign $target x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  puts [format "eco: %s legalized %.2f um from its target, %d decap and fill cells removed" $name $distance $removed]
  if {![dict exists $setup_drivers $name] && $distance > 60} {
    error "eco: $name found no site within 60 um of its target"
  }
  if {[dict exists $setup_drivers $name] && $distance > 100} {
    lappend undo $name
  }
}
if {[llength $undo] > 0} {
  if {[llength [get_cells $undo]] != [llength $undo]} {
    error "eco: [llength $undo] buffers to take out but [llength [get_cells $undo]] found by name"
  }
  remove_buffers {*}$undo
  foreach name $undo {
    lassign [dict get $setup_drivers $name] driver_inst driver_pin
    set net [[[$block findInst $driver_inst] findITerm $driver_pin] getNet]
    dict set touched [$net getName] $net
    dict unset moved $name
    puts "eco: $name taken out again, $driver_inst/$driver_pin drives its loads as before"
  }
}
check_placement -verbose

# Route the new buffers' nets again: each buffer's input and output nets
dict for {name target} $moved {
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
puts "eco: [dict size $moved] buffers added, [dict size $touched] nets rerouted"
global_route -end_incremental

# No fill placement in this session: the third closure pass takes all
# plain fill out and places it again.
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.rpt] > 0 && $rounds < 3} {
  remove_plain_fill
  repair_antennas sg13g2_antennanp -iterations 5 -diode_only
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "eco: $violations DRC violations, [check_antennas] antenna violations after the route and $rounds repair rounds"
if {$violations > 0} {
  error "eco: $violations DRC violations after the route"
}

write_db $dir/5_eco.odb
