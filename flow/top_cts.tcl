# region_extractor clock trees for clk and pclk, and timing repair at both corners

source flow/libs.tcl
read_db build/$level/3_place.odb
keep_plan_flops
read_sdc constraints/$level.flow.sdc
source $kit/setRC.tcl
# Clock wires as the route stage lays them, on Metal4 and Metal5
# The kit's clock wire (2.49 ohm/um, about Metal2's) made the long branches
# of this tree look up to 1 ns slower than they route. On the fa69757
# placement a branch of 800 um to a crossbar gate read 0.98 ns here, the
# registers' arrivals at sign-off differed from this stage's by -0.62 to
# +0.47 ns (skew 0.8 ns here, 1.2 ns at sign-off), and the route stage
# stopped at -0.717 ns on a capture 1 ns earlier than the tree had planned.
# With the clock nets held to Metal4 and Metal5 in the route stage and this
# estimate, the same placement's global route read +0.013 ns.
set_wire_rc -clock -layers {Metal4 Metal5}
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set reports build/$level/reports
file mkdir $reports

set_max_fanout 8 [current_design]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold}]

# Partitions and SRAMs off the tree
# The tree builder puts every macro and every clock gate on one macro tree
# and delays each gate's branch by the partitions' insertion delay. In a
# trial that took 668 delay buffers, against 153 with the partitions off.
# The partitions get a branch of their own instead, and the SRAMs are hung
# on their registers' branch once the tree stands.
set partitions $::env(ABSTRACTS)
set partition_clocks {}
set sram_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
      set master [[$pin getInst] getMaster]
      if {![$master isBlock]} {
        continue
      }
      if {[$master getName] in $partitions} {
        lappend partition_clocks $pin
      } else {
        lappend sram_clocks $pin
      }
      $pin disconnect
    }
  }
}
puts "cts: [llength $partition_clocks] partition and [llength $sram_clocks] SRAM clock pins off the tree"

# Trees for the registers and clock gates
# Every clock net keeps IHP's fanout limit of 8, so leaf clusters hold 8
# sinks at most. The root is buffered every 200 um, because the spine's trees
# span 2.8 mm and a buffer every 100 um gave 14 levels and 3.8 ns of latency
# at the slow corner.
set tree_options {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
                  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
                  -repair_clock_nets}
clock_tree_synthesis {*}$tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition branch
# The four partitions' clk pins sit at the corners of a rectangle around the
# middle of the spine. A buffer beside the clk port drives a line of
# repeaters to the rectangle's centre, which drives one between each pair of
# pins, and that one drives a line to each pin. Repeaters stand at most
# 400 um apart, and each pin has a buffer of its own beside it.
proc clock_line {name input from_x from_y to_x to_y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / [ord::microns_to_dbu 400])))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set buffer [odb::dbInst_create $block $master ${name}_$step]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${step}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($from_x + ($to_x - $from_x) * $step / double($steps))}] \
      [expr {round($from_y + ($to_y - $from_y) * $step / double($steps))}]
    $buffer setPlacementStatus PLACED
  }
  return $net
}

set clock_port_net [[$block findBTerm clk] getNet]
set register_roots [$clock_port_net getITerms]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + [ord::microns_to_dbu 4]}]
set port_y [$port_box yMin]
set pin_x {}
set pin_y {}
foreach pin $partition_clocks {
  lassign [$pin getAvgXY] found x y
  lappend pin_x $x
  lappend pin_y $y
}
set west [tcl::mathfunc::min {*}$pin_x]
set east [tcl::mathfunc::max {*}$pin_x]
set centre [expr {($west + $east) / 2}]
set middle [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set partition_net [clock_line clkbuf_partitions $clock_port_net $port_x $port_y $port_x $port_y]
set partition_root [$block findInst clkbuf_partitions_1]
set centre_net [clock_line clkbuf_partitions_centre $partition_net $port_x $port_y $centre $middle]
set west_net [clock_line clkbuf_partitions_west $centre_net $centre $middle $west $middle]
set east_net [clock_line clkbuf_partitions_east $centre_net $centre $middle $east $middle]
foreach pin $partition_clocks {
  lassign [$pin getAvgXY] found x y
  set line clkbuf_partitions_[[$pin getInst] getName]
  $pin connect [clock_line $line [expr {$x == $west ? $west_net : $east_net}] $x $middle $x $y]
}
estimate_parasitics -placement

# Partition insertion delay
# The partitions' registers are clocked at the clk pin's arrival plus the
# insertion delay of the Liberty view (max_clock_tree_path). Delay cells go
# at the root of whichever side is early, until the mean arrival at the top's
# registers matches that at the slow corner.
proc liberty_insertion {file} {
  set text [read [set channel [open $file]]]
  close $channel
  regexp {pin\("clk"\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
    $text -> delay
  return [expr {$delay * 1e-9}]
}

proc mean_register_arrival {clock corner} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc mean_partition_arrival {pins corner} {
  global insertion
  worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise] clk $corner]
    set sum [expr {$sum + $arrival + $insertion([[[$pin getInst] getMaster] getName],$corner)}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_report {stage} {
  global corners partition_clocks
  foreach corner $corners {
    set registers [mean_register_arrival clk $corner]
    set partitions [mean_partition_arrival $partition_clocks $corner]
    puts [format "cts: %s, %s corner, clk at the top's registers %.3f ns, inside the partitions %.3f ns" \
      $stage $corner [expr {1e9 * $registers}] [expr {1e9 * $partitions}]]
  }
}

foreach partition $partitions {
  foreach corner $corners {
    set insertion($partition,$corner) \
      [liberty_insertion [block_views $partition]/${partition}_$corner.lib]
    puts [format "cts: %s clk insertion delay %.3f ns at the %s corner" \
      $partition [expr {1e9 * $insertion($partition,$corner)}] $corner]
  }
}
balance_report "before balancing"

# A delay cell between a clock net and some of its loads
proc insert_delay {net loads name {master sg13g2_dlygate4sd3_1}} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  $delay setLocation [expr {$x - [ord::microns_to_dbu 3]}] $y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  return [$delay findITerm A]
}

# The delay cell taken out again, its loads back on its input net
proc remove_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $delay} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Each step takes the largest delay cell that leaves the early side early
# or brings the sides within 0.05 ns, so that no latency is added on both
# sides, and the loop ends when no cell fits. With one size of cell
# (0.66 ns at the slow corner) and a stop within 0.3 ns, the top on the
# partition views of efdf2e7 was 0.42 ns early before balancing and
# 0.25 ns late after it, and global routing then read -0.670 ns of setup.
set delay_count 0
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_16}
while 1 {
  set gap [expr {[mean_partition_arrival $partition_clocks slow] - [mean_register_arrival clk slow]}]
  if {abs($gap) < 0.05e-9} {
    break
  }
  set closer 0
  foreach master $delay_cells {
    set name clkdly_[expr {$delay_count + 1}]
    if {$gap > 0} {
      set saved $register_roots
      set register_roots [list [insert_delay $clock_port_net $register_roots $name $master]]
      set delay [$block findInst $name]
    } else {
      set saved $partition_root
      set partition_roots [list [$partition_root findITerm A]]
      set partition_root [[insert_delay $clock_port_net $partition_roots $name $master] getInst]
      set delay $partition_root
    }
    set new_gap [expr {[mean_partition_arrival $partition_clocks slow] - [mean_register_arrival clk slow]}]
    if {abs($new_gap) < 0.05e-9 || ($new_gap * $gap > 0 && abs($new_gap) < abs($gap))} {
      incr delay_count
      set closer 1
      puts [format "cts: %s at the %s root, gap %.3f to %.3f ns" $master \
        [expr {$gap > 0 ? "register" : "partition"}] [expr {1e9 * $gap}] [expr {1e9 * $new_gap}]]
      break
    }
    remove_delay $delay
    if {$gap > 0} {
      set register_roots $saved
    } else {
      set partition_root $saved
    }
  }
  if {!$closer} {
    break
  }
}
balance_report "after $delay_count delay cells"

# APB clock beside the core clock
# scan_en and test_mode count against clk in the flow constraints and reach
# the pclk registers, so a pclk tree far earlier than clk's would cost those
# paths the difference. Delay cells at the pclk root bring its mean arrival
# to within half a cell of clk's at the slow corner.
set apb_port_net [[$block findBTerm pclk] getNet]
# A buffer beside the port drives the root net of the pclk tree, whose
# loads lie 1,170 um apart (one at the port, one in the middle of the
# spine), and the delay cells go ahead of it. The first delay cell drove
# that net itself, 337 fF after routing in the work-tree trial of 1865534
# against its limit of 300 fF.
set root_drive [[insert_delay $apb_port_net [$apb_port_net getITerms] pclk_root_drive sg13g2_buf_16] getInst]
lassign [[$block findBTerm pclk] getFirstPinLocation] found x y
$root_drive setLocation $x [expr {$y - [ord::microns_to_dbu 20]}]
estimate_parasitics -placement
set apb_roots [list [$root_drive findITerm A]]
set apb_delay_count 0
while {[mean_register_arrival clk slow] - [mean_register_arrival pclk slow] > 0.3e-9} {
  set apb_roots [list [insert_delay $apb_port_net $apb_roots pclkdly_[incr apb_delay_count]]]
}
puts [format "cts: pclk root after %d delay cells, registers at %.3f ns against clk's %.3f ns at the slow corner" \
  $apb_delay_count [expr {1e9 * [mean_register_arrival pclk slow]}] [expr {1e9 * [mean_register_arrival clk slow]}]]

# Clock nets over the fanout limit
# The tree builder leaves the odd gated root driving 16. Its driver gets a
# twin on the same input, and the loads are shared by position.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend loads [list $x $y $pin]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      [$twin findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    }
  }
  [$twin getFirstOutput] connect $twin_net
  set x_sum 0
  set y_sum 0
  foreach load [lrange $loads $half end] {
    lassign $load x y pin
    $pin disconnect
    $pin connect $twin_net
    incr x_sum $x
    incr y_sum $y
  }
  set count [expr {[llength $loads] - $half}]
  $twin setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $twin setPlacementStatus PLACED
  puts "cts: [$net getName] split, [llength $loads] loads"
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL" && [llength [$net getITerms]] > 9} {
    split_clock_net $net
  }
}

source flow/clock_leaves.tcl
split_far_leaves clkleaf_split
centre_leaves
estimate_parasitics -placement

# SRAM clocks on their registers' branch
# Each SRAM hangs on the branch that clocks most of the registers at its
# address and data pins, high enough up it to arrive 0.4 ns ahead of them at
# the fast corner. That covers the SRAM's hold time on its inputs (0.36 ns on
# A_DIN there) and gives the long read path a little more time. A register
# behind a clock gate counts by the gate's input, so no SRAM sits on a gated
# net. The other SRAMs in the cone, still off the tree, are skipped.
set sram_advance 0.4e-9

proc fast_arrival {pin} {
  worst_slack -max
  return [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise] clk fast]
}

# The walk goes through the buffers under a gate too. The first build looked
# one level up only, hung both record SRAMs on a reducer gate's output, and
# its gate-level simulation then read unwritten feature words.
proc ungated_net {net} {
  set branch $net
  while {[set driver [$branch getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_slgcp_* { return [[$cell findITerm CLK] getNet] }
      sg13g2_buf_* { set branch [[$cell findITerm A] getNet] }
      default { break }
    }
  }
  return $net
}

foreach pin $sram_clocks {
  set name [[$pin getInst] getName]
  set cells [concat \
    [get_fanin -to [get_pins $name/A_ADDR*] -flat -only_cells] \
    [get_fanout -from [get_pins $name/A_DOUT*] -flat -only_cells -endpoints_only]]
  set counts {}
  set arrivals {}
  foreach clock_pin [get_pins -of_objects $cells -filter is_register_clock] {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict incr counts [ungated_net $net]
    lappend arrivals [fast_arrival [get_full_name $clock_pin]]
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  while {[set driver [$branch getFirstOutput]] ne "NULL"} {
    set output [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[llength [$branch getITerms]] < 9 && [fast_arrival $output] <= $registers - $sram_advance} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set branch [$input getNet]
  }
  $pin connect $branch
  puts [format "cts: %s on %s, %.3f ns ahead of its %d registers at the fast corner" $name [$branch getName] \
    [expr {1e9 * ($registers - [fast_arrival $name/[[$pin getMTerm] getName]])}] \
    [llength $arrivals]]
}
global_connect

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
detailed_placement
estimate_parasitics -placement

# Slew and capacitance, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.08

# Shift-mode removal at the core-side catch of the APB reset
# u_rst's APB catch synchronizer is a clk register pair cleared by prst_n
# itself. In the shift mode prst_n is an ordinary pclk input, and the first
# routed top missed removal there by 0.257 ns at the slow corner and 0.295 ns
# at the fast one, which the flow's constraints (no hold check from prst_n)
# cannot show. Two delay gates go ahead of both reset pins; in the functional
# mode the pin's bound of one core period leaves room for them.
set catch_pins [get_pins -quiet {u_rst/u_apb_catch_sync/*/RESET_B}]
if {[llength $catch_pins] != 2} {
  error "cts: expected the two reset pins of u_rst/u_apb_catch_sync, found [llength $catch_pins]"
}
foreach n {1 2} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $catch_pins \
    -buffer_name shift_prst_dly_$n -net_name shift_prst_dly_${n}_net
}
puts "cts: two delay gates ahead of [llength $catch_pins] reset pins of u_rst/u_apb_catch_sync"

# Hold repair can put a buffer on an APB input halfway between its port and
# its load, in the channel keep-out between the north partitions, beyond
# the legalizer's default reach (DPL-0036 in a work-tree trial). Such
# a cell goes to the nearest free site however far that is.
if {[catch {detailed_placement} error]} {
  puts "cts: legalization failed ($error), again with a reach of 1000 um"
  detailed_placement -max_displacement {1000 1000}
}
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/4_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_clock_skew > $reports/4_cts_skew.rpt
balance_report "after repair"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $corners {
  puts [format "cts: %s corner setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  foreach clock {clk pclk} {
    set arrivals {}
    dict for {pin times} [dict get $latencies $clock] {
      lappend arrivals [dict get $times $corner]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "cts: %s corner %s latency %.3f ns (%.3f to %.3f), skew %.3f ns, %d registers" \
      $corner $clock [expr {1e9 * [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [expr {1e9 * [lindex $arrivals 0]}] [expr {1e9 * [lindex $arrivals end]}] \
      [expr {1e9 * ([lindex $arrivals end] - [lindex $arrivals 0])}] [llength $arrivals]]
  }
}
report_design_area

write_db build/$level/4_cts.odb
