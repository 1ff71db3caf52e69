# Top ECO after the closure passes: macro clock pins over their slew limit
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
# Setup buffers were tried here and taken out (8fab2a6 to fe56445): a
# buffer beside each weak cell with no stronger size that was the slowest
# stage of a setup path within 0.05 ns. On the second pass of 488eb4a it
# buffered 11 such cells and the third pass then began at +0.082 ns of
# setup (the second pass's route had left -0.626 ns), but fill placement
# on the stage's output then ran for over 45 minutes in dbInst::create name
# look-ups and was stopped, in this session and in the third pass's, while
# the same fill placement on the second pass's database, with one such
# buffer inserted by hand, took under a second. The cause was not found.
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

if {[dict size $nets] == 0} {
  puts "eco: no macro clock pin over its slew limit, database unchanged"
  write_db $dir/5_eco.odb
  exit
}

remove_plain_fill
global_route -start_incremental
set moved {}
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

# Legalization of the new buffers alone, with the decap within 40 um cleared
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set reach [ord::microns_to_dbu 40]
set removed 0
dict for {name target} $moved {
  set box [[$block findInst $name] getBBox]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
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
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name target} $moved {
  lassign $target x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  puts [format "eco: %s legalized %.2f um from its target, %d decap cells removed" $name $distance $removed]
  if {$distance > 60} {
    error "eco: $name found no site within 60 um of its target"
  }
}
check_placement -verbose

# Route the new buffers' nets again: the split net and the macro pins' new net
set touched {}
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

# No fill placement in this session: on the second pass of 488eb4a the
# fill placement after the edits ran for over 45 minutes in dbInst::create
# name look-ups and was stopped, with the split alone too, while the same
# fill placement on that database in a session of its own took under a
# second. The third closure pass places all plain fill again.
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.rpt] > 0 && $rounds < 3} {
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
