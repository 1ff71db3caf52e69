# region_extractor partition-edge diodes, global route, repair, antennas, decap, fill and detailed route

source flow/libs.tcl
read_db build/$level/4_cts.odb
keep_plan_flops
source $kit/setRC.tcl
# Clock wires on Metal4 and Metal5, as in the tree stage (flow/top_cts.tcl)
set_wire_rc -clock -layers {Metal4 Metal5}
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set reports build/$level/reports
file mkdir $reports

set_max_fanout 8 [current_design]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold}]

# Constraints on the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc

# Diodes at the partition edges
# The partition's LEF gives the gate area behind each input and the
# diffusion area at each output, but not the metal inside the partition on
# those nets (a rough sum of its shapes gives up to 273 times the gate area,
# on px_data[1]), which the installed OpenROAD ignores as
# ANTENNAPARTIALMETALAREA, and it credits
# an output's diffusion on layers below the one that joins its driver. So
# each partition input still gets a diode beside its pin, and each gate that
# a partition output drives gets one beside that gate.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc place_diode {net x y {prefix partition_diode}} {
  global block diode diode_count
  set cell [odb::dbInst_create $block $diode ${prefix}_[incr diode_count]]
  [$cell findITerm A] connect $net
  set blockage [keepout_at $x $y]
  if {$blockage ne ""} {
    place_in_keepout $cell $blockage $x $y
  } else {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# Diodes in the keep-outs
# The bands between the east partitions and the record halves hold wires
# only, so the legalizer moved the diodes of the east partitions' inputs
# there, 200 of them, past the record halves into the reducer, and each of
# those nets (the pixel data and configuration broadcast to both east
# partitions) then crossed both halves upright: the cecbbd6 run's detailed
# route had 522 violations after its sixth pass, 476 of them over the
# halves' east parts on those nets. Such a diode goes on the nearest free
# site of the row nearest its pin, and is fixed (FIRM) so that no later
# legalization moves it. The legalizer sees no sites under a keep-out, so
# the keep-out then gives up the diodes' row (see open_diode_rows).
proc keepout_at {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $blockage
    }
  }
  return ""
}

set keepout_sites [dict create]
set keepout_rows [dict create]
set keepout_count 0
proc place_in_keepout {cell blockage x y} {
  global block keepout_sites keepout_rows keepout_count
  set width [[$cell getMaster] getWidth]
  set best ""
  set best_gap 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "route: no row for diode [$cell getName] at $x $y"
  }
  set box [$best getBBox]
  set pitch [$best getSpacing]
  set span [expr {($width + $pitch - 1) / $pitch}]
  set first [expr {round(double($x - [$box xMin]) / $pitch)}]
  set last [expr {([$box xMax] - [$box xMin]) / $pitch - $span}]
  for {set step 0} {$step < 200} {incr step} {
    set site [expr {$first + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$site < 0 || $site > $last} {
      continue
    }
    set free 1
    for {set s $site} {$s < $site + $span} {incr s} {
      if {[dict exists $keepout_sites $best,$s]} {
        set free 0
        break
      }
    }
    if {$free} {
      for {set s $site} {$s < $site + $span} {incr s} {
        dict set keepout_sites $best,$s 1
      }
      $cell setOrient [$best getOrient]
      $cell setLocation [expr {[$box xMin] + $site * $pitch}] [$box yMin]
      $cell setPlacementStatus FIRM
      dict lappend keepout_rows $blockage [list [$box yMin] [$box yMax]]
      incr keepout_count
      return
    }
  }
  error "route: no free site for diode [$cell getName] near $x $y"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(ABSTRACTS)} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isInputSignal]} {
      # Just outside the partition edge that holds the pin
      lassign [$pin getAvgXY] found x y
      set gap [ord::microns_to_dbu 4]
      set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $gap : [$box yMax] + $gap}]
      place_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}

# Diodes at the SRAMs' inputs
# The strict antenna deck (make antenna-strict) gives a layer's metal a
# diode only where the diffusion is joined at that layer. On the clean run
# of 4acb01b two gates inside parent bank 0, level with its address pins,
# read 251.8 against 200 at Metal5: the address and data nets into the
# parent banks carry 350 to 700 um of Metal5, and the SRAM's LEF gives 0.2
# um2 of gate behind each address pin. So each input of a top SRAM that a
# cell drives (the clock and the tied test inputs aside) gets a diode 12 um
# outside the edge that holds the pin, just past the 10 um halo, where the
# router joins it to the pin's wire on the lower metals.
proc sram_pin_edge_point {inst pin gap} {
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  set west [expr {$x - [$box xMin]}]
  set east [expr {[$box xMax] - $x}]
  set south [expr {$y - [$box yMin]}]
  set north [expr {[$box yMax] - $y}]
  set nearest [lindex [lsort -real [list $west $east $south $north]] 0]
  if {$nearest == $east} {
    return [list [expr {[$box xMax] + $gap}] $y]
  } elseif {$nearest == $west} {
    return [list [expr {[$box xMin] - $gap}] $y]
  } elseif {$nearest == $south} {
    return [list $x [expr {[$box yMin] - $gap}]]
  }
  return [list $x [expr {[$box yMax] + $gap}]]
}
proc driven_by_cell {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set master [[$term getInst] getMaster]
      return [expr {![string match sg13g2_tie* [$master getName]]}]
    }
  }
  return 0
}
set partition_diodes $diode_count
set sram_gap [ord::microns_to_dbu 12]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(ABSTRACTS)} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"
        || [string match *CLK [[$pin getMTerm] getName]] || ![driven_by_cell $net]} {
      continue
    }
    lassign [sram_pin_edge_point $inst $pin $sram_gap] x y
    place_diode $net $x $y sram_diode
  }
}
puts "route: [expr {$diode_count - $partition_diodes}] diodes at the top SRAMs' inputs"

# Each keep-out that holds diodes is made again without their rows, as one
# or two keep-outs, so that the diodes stand on free sites.
proc open_diode_rows {} {
  global block keepout_rows
  dict for {blockage rows} $keepout_rows {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set rows [lsort -unique -index 0 -integer $rows]
    set low [lindex $rows 0 0]
    set high [lindex $rows end 1]
    odb::dbBlockage_destroy $blockage
    if {$low > $y0} {
      odb::dbBlockage_create $block $x0 $y0 $x1 $low
    }
    if {$high < $y1} {
      odb::dbBlockage_create $block $x0 $high $x1 $y1
    }
    puts [format "route: keep-out %.2f %.2f %.2f %.2f gives up rows %.2f to %.2f for diodes" \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
      [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
  }
}
open_diode_rows
puts "route: $partition_diodes diodes at the partition edges and [expr {$diode_count - $partition_diodes}] at the SRAMs, $keepout_count of them fixed in keep-outs"
global_connect
detailed_placement
check_placement -verbose

# No non-default rules on the clock nets
# The tree builder gives the root net of every gated tree double spacing,
# 945 nets here, and the first global route spent two rounds of 30
# iterations taking them off one at a time in the spine.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The diodes and the rules changed nets since the first estimate, and
# repair_design stopped with EST-0104 (inconsistent parasitics state) on the
# global-route estimate that followed, so the estimate is made again here.
estimate_parasitics -placement

# Layers and capacity (flow/top_layers.tcl)
source flow/top_layers.tcl

# Global route
# Overflow stops the stage here. The placement is kept for the congestion
# report's markers, which name the nets and the gcells.
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose} error]} {
  write_db build/$level/5_global_failed.odb
  error $error
}
estimate_parasitics -global_routing
puts [format "route: global route, slow corner setup %.3f ns, fast corner hold %.3f ns before repair" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Legalization after each repair
# repair_timing put a hold buffer for apb_paddr[3] halfway between the
# port and its load, in the middle of the channel keep-out between the
# north partitions, over 100 rows from any free site, and the legalizer's
# default reach left it unplaced (DPL-0036, clean run of efdf2e7). Such a
# cell goes to the nearest free site however far that is.
proc legalize {} {
  if {[catch {detailed_placement} error]} {
    puts "route: legalization failed ($error), again with a reach of 1000 um"
    detailed_placement -max_displacement {1000 1000}
  }
}

# Repair on global-route parasitics
# With 40% to spare on slew and capacitance. The detailed routes come out
# longer than the global ones, and at 20% the closure round of efdf2e7
# still found 17 slew and 9 capacitance violations on the route's own
# extraction, and with its 8% wire margin the pixel broadcast into the east
# partitions at up to 3.67 ns against 2.51 ns and parent-bank outputs at up
# to 100 fF against 64 fF. The buffers it added found no free site near the
# SRAM pins.
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt

# No buffer removal: on the first global route with the 15% data derate,
# repair_timing removed six buffers and reported the paths met, and the
# rerouted nets then ran from one a22oi_1 in the crossbar to registers about
# 440 um away round an SRAM (289 fF, 3.7 ns of slew, setup -1.755 ns).
#
# No buffering moves either: on the 185-row spine of b961aef, repair_timing
# strung chains of rebuffer cells (4 chains, 50 cells, the longest 20 in a
# row of sg13g2_buf_1) on paths in u_engine1, reported +0.031 ns, and after
# legalization and the incremental route the slow corner read -1.528 ns
# (TNS -133.9), which stopped the stage at its gate. With sizing and pin
# swaps alone it read -0.000 ns there; removing the chains and repairing
# again without buffering read -0.348 ns.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.08
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_congestion_timing.rpt

# Slew and capacitance once more, on the routes that the timing repair left
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_congestion_final.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/5_global_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/5_global_hold_fast.rpt
foreach corner $corners {
  puts [format "route: global route, %s corner setup %.3f ns (TNS %.3f), hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
# Clock arrival at the registers on the global routes, against the tree
# stage's figures on placement parasitics
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $corners {
  foreach clock {clk pclk} {
    set arrivals {}
    dict for {pin times} [dict get $latencies $clock] {
      lappend arrivals [dict get $times $corner]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "route: global route, %s corner %s latency %.3f ns (%.3f to %.3f), skew %.3f ns, %d registers" \
      $corner $clock [expr {1e9 * [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [expr {1e9 * [lindex $arrivals 0]}] [expr {1e9 * [lindex $arrivals end]}] \
      [expr {1e9 * ([lindex $arrivals end] - [lindex $arrivals 0])}] [llength $arrivals]]
  }
}
write_db build/$level/5_global.odb

# Gate before detailed routing
# Detailed routing takes most of an hour here, so it only starts on a
# global route whose timing is nearly met. The flow's constraints slow data
# paths by 15% against sign-off's 5%, about 0.8 ns on a 9 ns path, so a
# setup slack of -0.5 ns here stands for a few tenths of a ns to spare.
set setup [worst_slack -corner slow -max]
set hold [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
if {$setup < -0.5 || $hold < -0.05} {
  error "route: timing too far off for detailed routing, see $reports/5_global_*.rpt"
}

# Antennas on the global routes
# With a margin of 20% on the global routes, 44 nets still broke the rule
# after the first routed top's detailed route, and the three repair rounds
# that followed, each a full detailed route, took longer than that route.
# A margin of 50% leaves the detailed routes below the limit. Diodes only,
# as in the partition: the detailed routes did not keep the layers of the
# jumpers, and each top needed further antenna rounds.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50 -diode_only
check_placement -verbose

# Decap and fill before detailed routing
# Decap cells placed after routing broke M1.b, so they go in here, in 40%
# of the free sites.
insert_decap_share 0.4
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# Detailed route
# A DRC report every five passes shows where the last passes work.
file delete -force $reports/5_route_drc.rpt
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze build/$level/5_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -or_seed 1 -verbose 1

# Antennas left after detailed routing
# A diode needs room, so the fill comes out around each repair and goes back
# before the router runs again.
set rounds 0
while {[check_antennas -report_file $reports/5_antennas.rpt] > 0 && $rounds < 3} {
  remove_plain_fill
  repair_antennas sg13g2_antennanp -iterations 5 -diode_only
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -output_maze build/$level/5_maze.log \
    -droute_end_iter 64 -or_seed 1 -verbose 1
  incr rounds
}
global_connect

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set channel [open $reports/5_route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "route: $violations DRC violations, [check_antennas -report_file $reports/5_antennas.rpt] antenna violations after $rounds repair rounds"
report_design_area

write_db build/$level/5_route.odb
