# Parasitics of a routed database at the three corners
# IHP's extraction rules are nominal. The slow and fast corners take them
# with capacitance 12% up and down, the spread of the kit's other rule sets.
# Extraction rewrites the database's wires, so it runs in a session of its
# own that writes nothing back.

source flow/libs.tcl
set stage $::env(EXTRACT_STAGE)
read_db build/$level/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef build/$level/$stage.spef
set spef [read [set channel [open build/$level/$stage.spef]]]
close $channel
foreach {corner scale} {slow 1.12 typical 1.0 fast 0.88} {
  set channel [open build/$level/${stage}_$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
  close $channel
}
puts "extract: build/$level/$stage.spef at slow, typical and fast"
