# region_extractor floorplan: four partitions around the spine, spine macros, pins and power

source flow/libs.tcl
read_db build/$level/2_scan.odb
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Outline
# Two partitions on each side of the spine, and a channel of at most 30 um
# between the partitions of a row. The plan's spine was 450 um, and grew
# until the top's own cells, with a quarter more for placement padding and
# repair buffers, filled no more than 60% of the free spine and channel
# area: 185 rows (699.30 um) at the RTL freeze, where the outline was fixed
# (specification, RTL freeze). The spine now stays at 185 rows and the fill
# is printed. Sized by the rule, the 64 threshold flops that b961aef added
# to the pixel input took it to 187 rows, and sign-off's die-area goal
# failed by 0.2%. Sizes sit on the site and row grid.
set site 0.48
set row 3.78
set tile [[ord::get_db] findMaster tile_labeler]
set tile_width [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set margin_x [expr {42 * $site}]
set margin_y [expr {5 * $row}]
set channel [expr {62 * $site}]
set cell_area 0.0
set spine_macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getName] ne "tile_labeler"} {
    set halo_area [expr {([um [$master getWidth]] + 20) * ([um [$master getHeight]] + 20)}]
    set spine_macro_area [expr {$spine_macro_area + $halo_area}]
  }
}
set core_width [expr {2 * $tile_width + $channel}]
set spine [expr {185 * $row}]
set fill [expr {$cell_area * 1.25 / ($spine * $core_width + 2 * $channel * $tile_height - $spine_macro_area)}]
puts [format "floorplan: top cells %.0f um2, spine %.2f um, filled %.1f%% with a quarter more" \
  $cell_area $spine [expr {100 * $fill}]]
set width [expr {2 * $tile_width + $channel + 2 * $margin_x}]
set height [expr {2 * $tile_height + $spine + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $kit/make_tracks.tcl

# Partitions
# Every copy's port edge faces the spine and its logic column the centre
# channel: NW at R0, NE at MY, SW at MX and SE at R180.
set west $margin_x
set east [expr {$margin_x + $tile_width + $channel}]
set south $margin_y
set north [expr {$margin_y + $tile_height + $spine}]
set spine_bottom [expr {$south + $tile_height}]
set spine_top $north
set centre [expr {$width / 2.0}]
place_macro -macro_name u_tile_nw -location [list $west $north] -orientation R0 -exact
place_macro -macro_name u_tile_ne -location [list $east $north] -orientation MY -exact
place_macro -macro_name u_tile_sw -location [list $west $south] -orientation MX -exact
place_macro -macro_name u_tile_se -location [list $east $south] -orientation R180 -exact

# Parent banks in the middle of the spine
# Turned so that their pins (the south edge at R0) face the engines between
# them: bank 0 at R90 has its pins east, bank 1 at R270 west.
proc macro_named {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path/* [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "floorplan: no macro under $path"
}
set bank_length 336.46
set bank_depth 236.8
set engines 200.0
set bank_y [snap [expr {($spine_bottom + $spine_top - $bank_depth) / 2.0}] $row]
# The pair sits 200 um west of the centre. Centred, bank 1 left 157 um to the
# record table, and the flush data of all four partitions, on its way east to
# the reducer, overflowed global routing there.
set bank_shift 200.0
set bank0_x [snap [expr {$centre - $bank_shift - $engines / 2.0 - $bank_length}] $site]
set bank1_x [snap [expr {$centre - $bank_shift + $engines / 2.0}] $site]
place_macro -macro_name [macro_named u_union_find/u_uf_bank0] -location [list $bank0_x $bank_y] -orientation R90 -exact
place_macro -macro_name [macro_named u_union_find/u_uf_bank1] -location [list $bank1_x $bank_y] -orientation R270 -exact

# Record table at the east end of the spine
# The two halves face each other with the reducer between them. The east
# partitions' pixel and read-back pins lie over the record halves, whose
# blockages and Metal5 stripes leave those wires only the band between each
# half and its partition. With a 40 um band global routing overflowed along
# it, so the band is 120 um, and it holds wires only (see the keep-outs
# below), since logic placed there had its wires cross the halves upright.
set record_length 784.48
set record_depth 64.36
set halo 10.0
set record_band 120.0
set record_x [snap [expr {$width - $margin_x - $halo - $record_length}] $site]
set rec_hi_y [snap [expr {$spine_bottom + $record_band}] $row]
set rec_lo_y [snap [expr {$spine_top - $record_band - $record_depth}] $row]
place_macro -macro_name [macro_named u_reducer/u_rec_lo] -location [list $record_x $rec_lo_y] -orientation R0 -exact
place_macro -macro_name [macro_named u_reducer/u_rec_hi] -location [list $record_x $rec_hi_y] -orientation MX -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
source flow/macro_check.tcl
check_macros
puts [format "floorplan: outline %.2f x %.2f um, spine %.2f um, channel %.2f um" $width $height $spine $channel]

# Halos
# Rows stop 2 um short of every macro, so the ends of the 30 um channels
# between the partitions keep rows for the APB and scan port buffers. The
# SRAMs' 10 um halos are placement blockages. Row pieces under 20 um (east of
# the record table) would get no strap and are dropped.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 20.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set keep [expr {[[$inst getMaster] getName] eq "tile_labeler" ? 2.0 : $halo}]
    create_blockage -region [list \
      [expr {[um [$box xMin]] - $keep}] [expr {[um [$box yMin]] - $keep}] \
      [expr {[um [$box xMax]] + $keep}] [expr {[um [$box yMax]] + $keep}]]
  }
}

# Channel keep-outs
# Global placement filled the 30 um channels with APB and seam cells, and
# their wires then had to cross the partitions, where the top has no tracks.
# The channels carry only wires, except 120 um at the die edge for the port
# buffers of the APB and scan pins and the delay cells at the pclk root. With
# 40 um the tree stage could not legalize two port buffers and two pclk delay
# cells there.
set channel_west [expr {$west + $tile_width}]
set channel_east $east
set port_end 120.0
create_blockage -region [list $channel_west $spine_top $channel_east [expr {$height - $margin_y - $port_end}]]
create_blockage -region [list $channel_west [expr {$margin_y + $port_end}] $channel_east $spine_bottom]

# Record band keep-outs
set record_west [expr {$record_x - $halo}]
set record_east [expr {$width - $margin_x}]
create_blockage -region [list $record_west [expr {$rec_lo_y + $record_depth}] $record_east $spine_top]
create_blockage -region [list $record_west $spine_bottom $record_east $rec_hi_y]

# Pins
# Pixel stream and core clock on the west end of the spine, records on the
# east end, APB down the channel between the north partitions and scan up
# the one between the south partitions.
set_io_pin_constraint -pin_names [get_ports {pix_* clk rst_n}] \
  -region [format "left:%.2f-%.2f" [expr {$spine_bottom + 20}] [expr {$spine_top - 20}]]
set_io_pin_constraint -pin_names [get_ports {rec_*}] \
  -region [format "right:%.2f-%.2f" [expr {$spine_bottom + 20}] [expr {$spine_top - 20}]]
set_io_pin_constraint -pin_names [get_ports {apb_* pclk prst_n}] \
  -region [format "top:%.2f-%.2f" [expr {$centre - 80}] [expr {$centre + 80}]]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region [format "bottom:%.2f-%.2f" [expr {$centre - 40}] [expr {$centre + 40}]]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -corner_avoidance 20

# Power grid
# Rails on Metal1 and upright TopMetal1 straps in the spine and channels.
# TopMetal2 carries power only: it crosses everything and joins the
# partitions' TopMetal1 pins. The record halves take Metal5 stripes over
# their upright Metal4 supply pins, 10 um apart because VDDARRAY! of the
# 64x64 is only 19 um long. The turned parent banks have those pins
# lying east to west, so TopMetal1 stripes cross them instead, 60 um
# apart: each crossing is a via stack with a Metal5 pad, and at 20 um the
# 700 stacks of a bank held up the top's detailed routing over the banks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partitions -macro -voltage_domains CORE -cells tile_labeler -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

define_pdn_grid -name records -macro -voltage_domains CORE -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid records -layer Metal5 -width 2.2 -pitch 10.0 -offset 4.0
add_pdn_connect -grid records -layers {Metal4 Metal5}
add_pdn_connect -grid records -layers {Metal5 TopMetal1}

define_pdn_grid -name parents -macro -voltage_domains CORE -cells RM_IHPSG13_1P_1024x16_c2_bm_bist \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid parents -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 10.0
add_pdn_connect -grid parents -layers {Metal4 TopMetal1}
add_pdn_connect -grid parents -layers {TopMetal1 TopMetal2}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/2_floorplan.odb
