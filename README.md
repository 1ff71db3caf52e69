# Region extractor

The region extractor is the defect-patch labeling block of a wafer-inspection
image computer. It takes 128x128 patches of signed 8-bit die-to-die difference
pixels on a 64-bit valid/ready stream, marks the pixels beyond a bright or a dark
threshold, finds the 8-connected regions, and sends one feature record per region
(area, first moments, bounding box, intensity sum and peak) on a 64-bit record
channel, three beats per record. It is built for IHP SG13G2 at 100 MHz.

The block has two levels. The hardened partition `tile_labeler` labels one 64x64
tile with a ping-pong pixel buffer and a feature table, and is placed four times.
The top `region_extractor` splits each patch into tiles, pairs labels across the
tile borders, resolves them in a double-buffered union-find table and folds the
tile features into per-defect records. Each partition holds four SRAMs and the top
four more. The pixel buffer of every tile is rebanked on two 512x64 macros, since
the memory release withdrew the 1024x64 shape of the original plan.

![Placed top: four partitions around the spine](runs/region_extractor_placed.png)

## Status

Not signed off. The RTL, the reference model and both testbenches are complete
and pass at both levels, with coverage and mutants over their bars. Both levels
are placed on the designed floorplan and meet timing there with ideal clocks.
The back-end stages (clock tree, routing, GDS, views) exist as scripts but no
level has been routed clean on its current floorplan, so the whole sign-off has
not run; see Open items. The RTL is not frozen.

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C | placed WNS partition +0.830 ns, top +0.580 ns, TNS 0 (ideal clocks, 5% derate, 0.3 ns uncertainty); hold at the fast corner +0.431 ns at both levels | placement runs at 9e43cea (partition) and d60ab5c (top) |
| patch interval at most 2,560 cycles at 64 labels a tile | 2,288 (workload), 2,352 (comb) at UF_QUEUE_DEPTH 16; 2,360 and 2,336 at 4 and 8 | top testbench on RTL, `make bench-depths` at 5757bc4 |
| tile interval at most 2,560 cycles | 2,144 | partition testbench `comb` at 5757bc4 |
| pixel read latency 3 cycles (at most 4) | 3 | partition testbench `readback` at 5757bc4 |
| partition outline rectangular, 52% utilization | 1,372.80 x 1,005.48 um, 52.4% at floorplan, 57% placed | `make outlines` at 54387c1 |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,751.84 um (aspect 1.02), channels 29.76 um | `make outlines` at 54387c1 |
| partition size (estimate 14,000 placed cells) | 12,797 placed cells, 9,007 synthesized (8,114 without ABC's buffers) | placement run at dfd3dcf |
| top own size (estimate 16,000 placed cells) | 29,852 synthesized (26,847 without ABC's buffers), nearly twice the estimate | synthesis at dfd3dcf |
| coverage 90% of lines and branches | partition 100/100%, top 99.5/99.5% | `signoff --only coverage,mutants` at 5757bc4 |
| mutants 26 of 30, 14 of 20 in control logic | partition 28/30 and 20/20, top 29/30 and 18/20 | same |
| constraints held to the limits before routing | `signoff --early` SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing at both levels | at d60ab5c |
| scan shift 25 MHz, full scan, clock gating | 2 chains per partition (2,509 scan flops), top chains 8 and 9 on clk and 10 on pclk (9,181 scan flops), 60 clock gates per partition and 445 at the top | placement runs |
| static IR drop 3% per rail | not measured | |
| DRC and LVS clean | not run | |

## Open items

- Routing. The partition's detailed-routing trial ran on its earlier outline
  (1,276.80 x 1,081.08 um) and had not reached zero violations when this
  README was written. On the current outline the partition has been placed
  but not routed. The top's first global route overflowed (12,417 gcells over
  the partitions, because placement had filled the 30 um channels); the
  channels are now keep-outs and the top has been placed again (WNS +0.580
  ns) but not routed. A scratch trial of the same fix left 179 overflowing
  gcells beside the record table.
- Known next fixes for routing: the kit copy's TopMetal1 track pitch (2.28 um)
  is below the layer's width plus spacing, so the route stage replaces those
  tracks; the pixel and read-back pins under the SRAM column could move east
  of it; `top-floorplan` should take the routed partition views (`tile-views`)
  instead of the placement views, since both write the same files (`make
  signoff` orders them by hand for now); the reset tree of the partition had
  only +0.25 ns of recovery slack after the clock tree.
- The top's clock tree needs the partition's routed views: on the placement
  views the partition's insertion delay is 3.5 ns and the balance does not
  converge (see `runs/region_extractor_cts.rst`).
- The whole sign-off of both levels, the hand-off views, and the own checks
  that need a routed database (flat timing, IR share, scan shift and the reset
  check on the final netlists) have not run. They stand in `signoff/pending`.
- The top's own logic is about 30,000 cells against the plan's 16,000, mostly
  the seam stores (about 3,400 flops) and the reducer. The spine grew from
  450 um to 703 um, and the partition outline was widened to keep the top
  near-square. This is a change of the plan that still needs its review.
- Two mutants survive at the top and two at the partition. Each is explained
  in the testbench notes: a root-cache hit that only changes timing, an extra
  flush beat that the top's reducer discards, `edge_bank` between transfers,
  and an idle SRAM enable.

## Using the repository

The project needs the tools of this machine kind: `signoff` (the project's
sign-off command, and the only judge of sign-off), Verilator 5, Icarus Verilog,
Yosys with the slang front end, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
| `make test` | model check and both testbenches, with the patch and tile intervals at UF_QUEUE_DEPTH 4, 8 and 16 |
| `make tile-place`, `make top-place` | the flow of one level through placement |
| `make outlines`, `make ir-share`, `make flat-timing` | the project's own checks of what signoff does not measure |

`build/` holds every result and is never committed; `make` rebuilds it from the
committed files.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`tl_*` partition, `rx_*` top) |
| `tb/` | the self-checking testbenches of both levels |
| `model/` | the reference model, its own check and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/xcheck/`, `tests/scan/` | the four-state reset check and the scan shift check |
| `constraints/` | SDC by level and mode |
| `flow/` | the kit set-up, synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, the locked limits, pending items and own checks |
| `doc/` | specification, interface, design review, memory rebank memo, integration notes |
| `runs/` | run table, run records and layout pictures |
