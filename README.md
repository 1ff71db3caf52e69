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

![Placed top (flow of aad327c): four partitions around the spine, parent banks west of the centre, record halves at the east end](runs/region_extractor_placed.png)

![Routed partition: SRAM column on the west, logic column on the east](runs/tile_labeler_routed.png)

## Status

Not signed off. The RTL is frozen at b696bd9 with the outlines of both levels
(doc/specification.rst, RTL freeze). The partition is routed, closed by a
scripted ECO and has had its whole sign-off run: 27 checks pass, among them
DRC, LVS, IR drop, antennas, routing, equivalence, gate-level simulation and
coverage, and two fail (one input-port endpoint short by 0.100 ns, and SRAM-pin
slew and capacitance), both listed in `signoff/pending`. The top is placed and
has its clock tree on the routed partition views; its global route is free of
overflow, and its detailed routing had not converged at the last commit; see
Open items.

Partition figures are from the flow of e5a3e20 (whole sign-off, run record
`runs/tile_labeler_signoff.rst`); top figures are from aad327c and later,
stage by stage as named.

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition: setup -0.100 ns at one input-port endpoint of 5,351 (func, slow), +1.366 ns at typical; shift +11.90 ns. Top: placed WNS +0.499 ns, after the clock tree -0.375 ns on `rec_ready` to the output stage, after repair at global route -0.076 ns (flow estimates, not sign-off) | partition sign-off (e5a3e20); top `4_cts.log` and `5_route.log` (7fee630 flow) |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.024 ns; top after repair at global route +0.080 ns (flow estimate) | same |
| patch interval at most 2,560 cycles at 64 labels a tile | 2,288 (workload), 2,352 (comb) at UF_QUEUE_DEPTH 16 | top testbench, signoff bench |
| tile interval at most 2,560 cycles | 2,144 | partition sign-off bench |
| pixel read latency at most 4 cycles | 3 | partition sign-off bench |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um die, 1,363.20 x 997.92 um core, 52.4% at the floorplan, 60.5% routed (cells and SRAMs) | partition sign-off |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um (aspect 1.02), spine 699.30 um, channels 29.76 um | top floorplan log |
| partition size (estimate 14,000 placed cells) | 14,752 placed, 9,007 synthesized (8,095 logic cells, 2,509 flops) | partition sign-off |
| top own size (estimate 16,000 placed cells) | 28,786 synthesized (26,076 without ABC's buffers), 9,200 flops | top synthesis at b696bd9 |
| coverage 90% of lines and branches | partition 100/100%, top 99.5/99.5% | sign-off coverage (partition e5a3e20, top 88ac24f) |
| mutants 85% caught, 70% in control logic | partition 29/30 and 20/20 (b9b2f09), top 27/30 and 18/20 (88ac24f) | sign-off mutants; survivors in `tb/README.rst` |
| static IR drop 3% per rail, shared between levels | partition 0.085% (VDD), 0.082% (VSS) with ideal supplies at its pins; top not measured | partition sign-off |
| DRC and LVS clean (IHP, no waiver) | partition: 0 DRC violations (862 rules), LVS clean on 55,408 instances; top not run | partition sign-off |
| power | partition 19.2 mW at typical on the `random` run | partition sign-off |
| scan shift 25 MHz, full scan | partition: 2 chains of 1,255 and 1,254 flops, shift simulation passes on the final netlist; top: 11 chains stitched (9,188 scan flops), not yet shifted on a final netlist | `make scan-tile` at aad327c |
| no control output unknown after reset (four-state) | partition final netlist passes (15 outputs known from cycle 4); top passes on RTL | `make xcheck-tile`, `make xcheck-top` |

## Open items

- Top routing. With the top's own layer adjustments (Metal2 0.65, Metal3 0.4,
  above 0.1) global routing after the clock tree ends with 0 overflow, and
  after repair there the top stands at slow setup -0.076 ns (one endpoint)
  and fast hold +0.080 ns (flow 7fee630). Detailed routing was converging
  slowly: 23,785, 5,085 and 4,047 violations after its first three passes
  (about 11 minutes each), most of them Metal5 and Metal4 shorts and Metal2
  spacing, and 56 after nine passes, when the session closed. Their places are
  not read, because the router writes its report only at the end. The top's ECO, its GDS with the partition GDS
  merged, and its whole sign-off have not run.
- Top timing: after the clock tree, `rec_ready` to the output stage missed by
  0.375 ns at the slow corner, because hold repair had put two delay cells
  (1.44 ns) on the path against the port's 0 ns minimum input delay (design
  review R13). Repair at global route brought the worst endpoint to -0.076 ns.
- Partition misses, listed in `signoff/pending`: one input-port endpoint
  (`px_data[29]`) 0.100 ns short of its budget, 6 SRAM input pins over the slew
  limit and 29 pins over 300 fF. A second ECO round would fix them but changes
  the partition views the top was built on, so it waits for the top.
- Own checks that need the routed top (flat timing, IR share, scan shift and the
  four-state check on the top's final netlist) have not run; they stand in
  `signoff/pending`.
- The floorplan changes since the plan (spine 699 um, wider partition, record
  bands, parent banks moved west, keep-outs) have not had the review the plan
  had.
- `make signoff` has not been run from a clean checkout end to end, and no
  hand-off target yet gathers the GDS, LEF, Liberty, netlist, SPEF and SDC of
  the two levels.
- Surviving mutants are listed with their reasons in `tb/README.rst`. The
  partition's `edge_bank` survivor (a field that changed between beats) is now
  caught by the partition testbench's hold check (29 of 30 at b9b2f09).
- The reset crossings need each reset pin low for at least 80 ns. Shorter
  `rst_n` pulses can make the core take a stale request (`make bench-probes`).

## Using the repository

The project needs the tools of this machine kind: `signoff` (the project's
sign-off command, and the only judge of sign-off), Verilator 5, Icarus Verilog,
Yosys with the slang front end, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, unit benches, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
| `make test` | model check, both testbenches and the unit benches, with the patch and tile intervals at UF_QUEUE_DEPTH 4, 8 and 16 |
| `make tile-place`, `make top-place` | the flow of one level through placement |
| `make tile-views`, `make top-final` | the partition to GDS and its views, the top to GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels and the own checks (outside CI) |
| `make bench-probes` | the reset-pulse probe below the specified pulse width |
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
