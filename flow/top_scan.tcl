# Scan flops and clock-gate test enables for region_extractor

source flow/libs.tcl
read_db build/$level/1_synth.odb
keep_plan_flops
read_sdc constraints/$level.flow.sdc
set block [ord::get_db_block]

# Synchronizer first stages stay out of the chains
# A chain must never end on a synchronizer's first stage, and the stitcher
# cannot order a chain, so those flops keep their plain type.
set first_stages 0
foreach inst [$block getInsts] {
  if {[string match *_sync/meta* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr first_stages
  }
}

# Muxed-D scan flops
# scan_replace must run before the power grid exists, where it crashes on IHP.
source flow/top_dft.tcl
report_dft_config
scan_replace
foreach inst [$block getInsts] {
  if {[string match *_sync/meta* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}

# Clock-gate test enables onto scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $scan_enable
    incr gates
  }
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
puts "scan: $flops scan flops, $plain synchronizer first stages left plain, $gates clock gates on scan_en"
if {$plain != $first_stages} {
  error "scan: [expr {$plain - $first_stages}] flops were not replaced"
}

write_db build/$level/2_scan.odb
