# Spread of clk arrivals over the top's own registers on one stage's database
#
# A probe for finding the stage that changes the top's tree, not a check:
# the own check `make clock-tree` judges the final layout on sign-off's
# parasitics. This session reads a flow database and the flow's own
# extraction beside it at the slow corner, with the functional constraints,
# and prints each register's early and late clk arrival (rise edge) and one
# summary line. Arrivals are taken as the own check takes them: the mean of
# the early and the late latency of each register, and the spread is the
# latest mean less the earliest.
#
# Environment: LEVEL=region_extractor, MACROS, ABSTRACTS= and CLOSE_VIEWS as
# for the top's closure sessions, CORNERS=slow; PROBE_DIR and PROBE_STEM,
# the database PROBE_DIR/PROBE_STEM.odb with PROBE_STEM_slow.spef beside it;
# PROBE_OUT, the table to write.
#
# Example, on the ECO stage:
#   LEVEL=region_extractor MACROS="RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist" \
#   ABSTRACTS= CLOSE_VIEWS=build/tile_labeler/close/views CORNERS=slow \
#   PROBE_DIR=build/region_extractor/eco PROBE_STEM=5_eco PROBE_OUT=build/eco_skew.tsv \
#   openroad -no_init -no_splash -threads 2 -exit scripts/stage_skew.tcl

source flow/libs.tcl
source flow/close_views.tcl
set dir $::env(PROBE_DIR)
set stem $::env(PROBE_STEM)
read_db $dir/$stem.odb
read_spef -corner slow $dir/${stem}_slow.spef
set ::clock_tree_built 1
read_sdc constraints/region_extractor.func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set out [open $::env(PROBE_OUT) w]
set count 0
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_* $cell]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set arrival(min) ""
  set arrival(max) ""
  set clock ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [sta::time_sta_ui [$path arrival]]
      set clock [lindex [$path tag] 3]
      if {$arrival($side) eq "" || ($side eq "min" && $time < $arrival($side))
          || ($side eq "max" && $time > $arrival($side))} {
        set arrival($side) $time
      }
    }
    $paths finish
  }
  if {$arrival(min) eq "" || $arrival(max) eq ""} {
    error "stage_skew: no clock arrival at [get_full_name $pin]"
  }
  puts $out [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] $clock $arrival(min) $arrival(max)]
  if {$clock ne "clk"} {
    continue
  }
  set mean [expr {($arrival(min) + $arrival(max)) / 2}]
  if {$earliest eq "" || $mean < [lindex $earliest 0]} {
    set earliest [list $mean [get_full_name $pin]]
  }
  if {$latest eq "" || $mean > [lindex $latest 0]} {
    set latest [list $mean [get_full_name $pin]]
  }
  incr count
}
close $out
if {$count == 0} {
  error "stage_skew: no clk register"
}
puts [format "stage_skew: %s/%s clk, %d registers: %.3f ns (%s) to %.3f ns (%s), spread %.3f ns" $dir $stem $count \
  [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] \
  [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
