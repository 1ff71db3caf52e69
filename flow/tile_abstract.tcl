# tile_labeler abstract for the top: LEF, and the Liberty view of one corner
# With several corners loaded every view gets the slow clock-to-output, so
# flow.mk runs this once per corner (CORNERS = slow, typical or fast).

source flow/libs.tcl
read_db build/$level/3_place.odb
set abstract 1
read_sdc constraints/$level.flow.sdc
source $kit/setRC.tcl
estimate_parasitics -placement
file mkdir build/$level/views

write_timing_model -library_name ${level}_$corners -cell_name $level \
  build/$level/views/${level}_$corners.lib

if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/$level/views/$level.lef
}
