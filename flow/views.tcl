# Views of a routed level: LEF, and the Liberty view of one corner
# With several corners loaded every view gets the slow clock-to-output, so
# the Makefile runs this once per corner (CORNERS = slow, typical or fast).

source flow/libs.tcl
source flow/close_views.tcl
# STAGE_DIR: the folder of the routed level, build/LEVEL unless set
set dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/$level"}]
read_db $dir/6_final.odb
read_spef -corner $corners $dir/6_final_$corners.spef
file mkdir $dir/views

# Constraints without the clock ports' drivers
# write_timing_model would count the driver into every arc, and the level
# above drives the clocks with its own tree.
set abstract 1
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corners -cell_name $level \
  $dir/views/${level}_$corners.lib

if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/views/$level.lef
}
