# Global placement and scan stitching

source flow/libs.tcl
read_db build/$level/2_floorplan.odb
keep_plan_flops
read_sdc constraints/$level.flow.sdc
source $kit/setRC.tcl
source $kit/fastroute.tcl

# Placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Scan chains, stitched by placement
# The DFT settings live in the session only, so the scan stage's are repeated.
source flow/$::env(SCAN_CONFIG)
execute_dft_plan

# Supplies of the cells that placement and stitching added
global_connect

# The top's chains move onto their numbered ports last. The timer is not
# asked again in this session after that, because it crashes on the removed
# ports, so flow/check_global.tcl checks the result in a fresh one.
if {[info procs finish_chains] ne ""} {
  finish_chains
}

write_db build/$level/3_global.odb
