# region_extractor routing layers and global-route capacity, for every
# session that routes the top: the route stage (flow/top_route.tcl) and the
# ECO stage (flow/top_eco.tcl). A session that routes nets again without
# them lets the global router use every layer, clock nets included.

# Layers and capacity
# Metal2 and Metal3 carry the pin escapes and most local wiring, so they keep
# more spare tracks than the upper layers. TopMetal2 carries power only.
# After the clock tree, hold repair and the partition-edge diodes, 0.5 on
# Metal3 and 0.15 above left 26 overflowing gcells after 30 iterations,
# mostly on Metal5 around the reducer, with 43% of Metal5 used.
# Clock nets run on Metal4 and Metal5, whose resistance the tree stage's
# estimate assumes.
# With the spine at 185 rows and rx_pix_in's threshold pairs (b961aef),
# 0.1 above Metal3 left 62 overflowing gcells after 30 iterations, all over
# parent bank 1 and at the west end of the high record SRAM: over a bank
# only Metal5 runs east to west. 0.05 above Metal3 let the nets go round
# the bank and routed with none (43.3% used, slow corner setup -0.997 ns
# before repair). Trials on that placement: a Metal5 adjustment over the
# banks of 0.4 or 0.35 in place of 0.5 left 69 and 46; 80 iterations in
# place of 30 reached none but with 46.5% used and -3.851 ns of setup;
# 0.3 on Metal3 in place of 0.4 reached none with 44.5% used (-0.988 ns),
# on a layer that is busier than those above it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

# Metal5 over the parent banks
# The banks' supply pins run east to west on Metal4 every 5.6 um, and each
# crossing with a TopMetal1 stripe of their grid is a via stack with a
# Metal5 pad, which chops the Metal5 tracks above the pins. Global routing
# counted those tracks as free, and detailed routing then spent its last
# passes on Metal5 shorts over the banks.
foreach inst [$block getInsts] {
  if {[string match u_union_find/u_uf_bank*/u_macro [$inst getName]]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer Metal5 -adjustment 0.5
  }
}
