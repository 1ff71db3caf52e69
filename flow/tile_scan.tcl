# Scan flops and clock-gate test enables for tile_labeler

source flow/libs.tcl
read_db build/$level/1_synth.odb
keep_plan_flops
set block [ord::get_db_block]

# Muxed-D scan flops
# scan_replace must run before the power grid exists, where it crashes on IHP.
source flow/tile_dft.tcl
report_dft_config
scan_replace

# Clock-gate test enables onto scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pin [$inst findITerm SCE]
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}

# Count
set flops 0
set plain 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_sdfrbpq_1 { incr flops }
    sg13g2_dfr* { incr plain }
  }
}
puts "scan: $flops scan flops, $plain flops left plain, $gates clock gates on scan_en"
if {$plain > 0} {
  error "scan: $plain flops were not replaced"
}

write_db build/$level/2_scan.odb
