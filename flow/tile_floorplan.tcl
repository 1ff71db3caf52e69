# tile_labeler floorplan: outline, SRAM column, keep-outs, pins and power grid

source flow/libs.tcl
read_db build/$level/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the synthesized area
# 52% utilization. The plan's 1,300 x 1,100 um aspect left the top at 0.89
# once its spine had grown to about 750 um, so the partition is made wider and
# lower (width 1.37 times the height) to bring the top back to near-square.
# It is never lower than the SRAM column needs.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set site 0.48
set row 3.78
set halo 10.0
set channel 90.0
# The band under the SRAM column carries the pixel and read-back wires east
# to the logic column. At 113 um its Metal3 and Metal5 tracks overflowed where
# the band meets the logic column, so it is 160 um, which still fits the
# column under the outline.
set port_band 160.0
set pix_height 191.34
set feat_height 118.78
set column_height [expr {$port_band + 2 * $pix_height + 2 * $feat_height + 2 * $channel + 3 * $halo}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set aspect 1.37
set height [expr {max(sqrt($core_area / $aspect), $column_height + 2 * $row)}]
set width [expr {$core_area / $height}]
set width [expr {ceil($width / $site / 10) * 10 * $site}]
set height [expr {ceil($height / $row / 2) * 2 * $row}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Die and rows
# The core is the die less one row of margin, so rails and pins stay clear.
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list [expr {10 * $site}] $row [expr {$width - 10 * $site}] [expr {$height - $row}]]
source $kit/make_tracks.tcl

# SRAM column on the west side
# Pins of every macro are on its south edge at R0. The pixel banks face each
# other across the upper channel (bank 0 at R0 above, bank 1 at MX below), and
# the feature tables across the lower one. Locations sit on the site and row
# grid, which is also on the 5 nm manufacturing grid.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
proc macro_named {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path/* [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "floorplan: no macro under $path"
}
set column_x [snap [expr {10 * $site + $halo}] $site]
set feat_hi_y [snap [expr {$row + $port_band + $halo}] $row]
set feat_lo_y [snap [expr {$feat_hi_y + $feat_height + $channel}] $row]
set pix_bank1_y [snap [expr {$feat_lo_y + $feat_height + $halo}] $row]
set pix_bank0_y [snap [expr {$pix_bank1_y + $pix_height + $channel}] $row]
place_macro -macro_name [macro_named u_feat/u_feat_hi] -location [list $column_x $feat_hi_y] -orientation MX -exact
place_macro -macro_name [macro_named u_feat/u_feat_lo] -location [list $column_x $feat_lo_y] -orientation R0 -exact
place_macro -macro_name [macro_named u_pixbuf/u_pix_bank1] -location [list $column_x $pix_bank1_y] -orientation MX -exact
place_macro -macro_name [macro_named u_pixbuf/u_pix_bank0] -location [list $column_x $pix_bank0_y] -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
source flow/macro_check.tcl
check_macros

# Halos
# No rows and no placement within 10 um of a macro, so cells keep clear of
# the macro edges and the pins stay reachable.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
}

# Channel keep-outs
# Only the register rows at the SRAM pins belong in the channels. A partial
# blockage holds the channel to 30% density, which leaves room for those
# rows and keeps the adders and forwarding muxes in the logic column.
set column_right [expr {$column_x + 784.48}]
set pix_channel [list $column_x [expr {$pix_bank1_y + $pix_height}] $column_right $pix_bank0_y]
set feat_channel [list $column_x [expr {$feat_hi_y + $feat_height}] $column_right $feat_lo_y]
create_blockage -region $pix_channel -max_density 30
create_blockage -region $feat_channel -max_density 30

# Pins on the south edge, grouped by interface
# Interfaces run west to east in the order of their users at the top: the
# pixel bus and read-back first, the seam and union-find channels in the
# middle, the flush stream toward the reducer.
set interfaces {
  pixel {px_valid px_last px_ready px_data[*] cfg_thr_hi[*] cfg_thr_lo[*]}
  readback {rb_req rb_bank rb_addr[*] rb_ready rb_valid rb_data[*]}
  control {clk rst_n scan_en test_mode scan_in[*] scan_out[*] st_busy st_alloc_wait st_frame_err}
  merge {eq_valid eq_ready eq_end eq_cluster eq_bank eq_a[*] eq_b[*]}
  edge {edge_valid edge_ready edge_bank edge_last edge_side[*] edge_index[*] edge_label[*] edge_pix[*]}
  flush {fl_req fl_bank fl_release fl_valid fl_ready fl_last fl_label[*] fl_data[*]}
}
set pin_total 0
dict for {name patterns} $interfaces {
  set pins [get_ports $patterns]
  dict set pin_lists $name $pins
  incr pin_total [llength $pins]
}
set edge_start [expr {10 * $site}]
set edge_length [expr {$width - 20 * $site}]
set start $edge_start
dict for {name pins} $pin_lists {
  set stop [expr {$start + $edge_length * [llength $pins] / $pin_total}]
  set_io_pin_constraint -pin_names $pins -region [format "bottom:%.2f-%.2f" $start $stop]
  set start $stop
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 10

# Power grid
# Rails on Metal1 and upright straps on TopMetal1, which also carry the
# supply pins. Metal5 straps run across the SRAM column only. In the logic
# column a Metal5 strap lies along a rail and its wide vias to TopMetal1
# crowd out the rail's own via stacks (PDN-0179), so Metal5 stays free there.
# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4 and join the
# Metal5 straps of the macro grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/2_floorplan.odb
