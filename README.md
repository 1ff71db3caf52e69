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

![Placed top (first build, flow of 323c4df): four partitions around the spine, parent banks west of the centre, record halves at the east end](runs/region_extractor_placed.png)

![Routed partition after its closure round (flow of be16ef3): SRAM column on the west, logic column on the east](runs/tile_labeler_routed.png)

![Final top (flow of be16ef3): four partitions round the spine, parent banks and record halves in it](runs/region_extractor_routed.png)

## Status

Both levels are signed off: the whole `signoff` runs of the partition and
of the top end SIGNOFF PASS, on the flow of be16ef3 (figures recorded in
`runs/signoff.csv` at 7059940 for the partition and 35e0503 for the top).
The RTL is frozen at b696bd9 with the outlines of both levels
(doc/specification.rst, RTL freeze).

The partition (`tile_labeler`) is routed, repaired by two ECO rounds and a
closure round (`flow/eco_close.tcl`, design review E1 to E4), and its whole
sign-off run on the closure round's database (`signoff run
signoff/tile_labeler.toml -j 6 --record`, flow of 5dee46e, run again at
be16ef3 with the same verdict and figures; `runs/tile_labeler_signoff.rst`)
ends SIGNOFF PASS with 29 checks passing and none open: func setup
+0.045 ns at the slow corner, reset recovery +0.323 ns (it missed by
0.025 ns before the closure round), hold +0.056 ns at the fast corner,
clock slew 144 ps at typical against 150 ps (417 ps before), no pin over a
slew or capacitance limit, DRC 0 (862 rules), LVS clean. Its final LEF is
the one the top was placed and routed on (`flow/same_lef.sh`).

The top (`region_extractor`) was built twice on the partition's first
routed views (run record `runs/region_extractor_flow.rst`; design review
C1 to C5 and D1 to D5). On the second build's database after its two ECO
rounds (232a471), its closure round read the partition's final views,
changed 13 drivers of nets near their limits, gated three APB inputs, and a last
step (`flow/eco_ports.tcl`) put delay gates ahead of 14 `out_beat`
registers behind the input `rec_ready`, which flat timing had found short
of hold (design review E5). The top's whole sign-off run (`signoff run
signoff/region_extractor.toml -j 10 --record`,
`runs/region_extractor_signoff.rst`) ends SIGNOFF PASS with 30 checks
passing, `levels` among them: func setup +0.106 ns at the slow corner,
hold +0.024 ns at the fast corner, clock slew 90 ps at typical, no pin
over a limit, DRC 0 (862 rules), LVS clean. The project's own checks on
both levels' final databases and runs pass: `make flat-timing` (setup
equal to the hierarchical figure at the slow corner, worst hold +0.018 ns
at the fast corner against +0.024 ns hierarchical; -0.010 ns before the
input-port step), `make ir-share`, `make outlines`, `make scan-tile`,
`make scan-top`, `make xcheck-tile` and `make xcheck-top`.
`signoff/pending` is empty.

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition, func: setup +0.045 ns slow, +1.444 ns typical, +2.219 ns fast; reset recovery +0.323 ns slow. Shift (25 MHz): setup +12.045 ns slow. Top, func: setup +0.106 ns slow, +1.639 ns typical, +2.151 ns fast; shift: +8.938 ns slow, +9.615 ns fast. Flat: +0.106 ns slow (equal to the top's), +2.307 ns fast; shift +8.938 ns slow. | partition whole sign-off (5dee46e, again at be16ef3); top whole sign-off (be16ef3, `runs/region_extractor_signoff.rst`); `make flat-timing` on both runs |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.056 ns fast, +0.097 ns typical, +0.126 ns slow, in both modes. Top: +0.024 ns fast, +0.045 ns typical, +0.042 ns slow, in both modes. Flat: +0.018 ns fast (three `out_beat` endpoints behind `rec_ready`; the top reads +0.024 ns), +0.042 ns slow, in both modes; -0.010 ns before the input-port step. | same |
| patch interval at most 2,560 cycles at 64 labels a tile | 2,288 (workload), 2,352 (comb) at UF_QUEUE_DEPTH 16 | top testbench, signoff bench |
| tile interval at most 2,560 cycles | 2,144 | partition sign-off bench |
| pixel read latency at most 4 cycles | 3 | partition sign-off bench |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um die, 1,363.20 x 997.92 um core, 52.4% at the floorplan, 60.7% routed (cells and SRAMs) | partition sign-off, `make outlines` |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um (aspect 1.025), spine 699.30 um, channels 29.76 um | `make outlines` |
| partition size (estimate 14,000 placed cells) | 14,950 placed, 9,007 synthesized (8,095 logic cells, 2,509 flops) | partition sign-off |
| top own size (estimate 16,000 placed cells) | 28,786 synthesized (26,041 logic cells), 9,200 flops; 46,792 placed cells in the final top | top sign-off |
| coverage 90% of lines and branches | partition 100/100% (794 lines, 304 branches), top 99.5/99.5% | sign-off coverage, both levels' whole runs |
| mutants 85% caught, 70% in control logic | partition 29/30 and 20/20, top 27/30 and 18/20 | sign-off mutants; survivors in `tb/README.rst` |
| static IR drop 3% per rail, shared between levels | partition 0.075% (VDD), 0.082% (VSS); top 0.110% (VDD), 0.116% (VSS), both with ideal supplies at the level's top-metal pins; shared 0.185% (VDD) and 0.198% (VSS) | both whole sign-off runs, `make ir-share` |
| DRC and LVS clean (IHP, no waiver) | partition: 0 DRC violations (862 rules), LVS clean on 55,415 instances, 15,022 nets, 357 ports, 0 antenna faults; top: 0 DRC violations (862 rules), LVS clean on 83,272 instances, 46,532 nets, 245 ports, 0 antenna faults, the partitions and the kit's SRAMs as black boxes | both whole sign-off runs |
| power | partition 19.21 mW at typical on the `random` run; top 107.6 mW on the workload run with the four partitions at 19.21 mW each | both whole sign-off runs |
| scan shift 25 MHz, full scan | partition: 2 chains of 1,255 and 1,254 flops, 1,271 shifts, passes on the final netlist; top: 11 chains, 4,417 shifts, passes on its final netlist | `make scan-tile`, `make scan-top` |
| no control output unknown after reset (four-state) | partition: 15 control outputs known from cycle 4; top: 5 control outputs known from cycle 4 through 3 resets, on both final netlists | `make xcheck-tile`, `make xcheck-top` |

## Open items

Both levels pass `signoff` and the own checks, and `signoff/pending` is
empty. What remains are weaknesses and work not done:

- Flat timing passes with a thin margin: +0.018 ns of hold at the fast
  corner from `rec_ready` into `u_rec_out/out_beat[26]`, `[13]` and `[44]`,
  which the hierarchical run read just above the input-port step's
  0.16 ns threshold, so they got no delay gate. A threshold with more
  margin would cover them; it was not run.
- `make signoff` has not run end to end from a clean checkout: the top's
  flow alone took about 6.5 hours in the second build, and with the
  partition (66 minutes from a clean checkout), both closure rounds (about
  2.5 hours) and the whole sign-off of both levels (about 2 hours) it needs
  more than one 8-hour session on this machine. A clean clone of 09bcbd7
  rebuilt the partition to its views with a byte-identical DEF, but the
  top's clock-tree stage came out 7 ps different. The cause was traced
  later: the two placed tops have every cell at the same location,
  but five flops of one union-find queue
  (`u_union_find/g_tile[2].u_queue/store[...]`) came out mirrored
  differently by `optimize_mirroring` in the top's placement stage, and the
  tree builder then saw a different sink region for that queue's gated
  clock. OpenROAD's pull request 10573 ("dpl: make optimize_mirroring
  deterministic") addresses this kind of difference; whether the installed
  OpenROAD (26Q2) contains it was not checked, and the stage was not
  changed, since that would send the top back to its placement.
- Steps run by hand with their recipes' commands, each stage's stamp then
  written with the recipe's command: the top's second ECO round
  (232a471), and in the top's closure round the second pass and the
  extraction before it, after the first pass had written its database
  under a wrong name (fixed in be16ef3; the file was renamed). `make` from
  an empty build folder runs all of them in order.
- The partition's two ECO rounds repair with `repair_timing`, which times
  the nets it changes on wire-load models (design review C2); the top's
  rounds and both closure rounds do not.
- Top timing margin: the crossbar request registers stand about 440 um
  from the gates that drive them, across an SRAM, and only the ECO's
  buffers and sizing bring those paths in (+0.106 ns). A placement that
  keeps the crossbar with its registers is for the next top build.
- Top routing: each detailed route has a region with a few dozen Metal5
  shorts that takes up to 10 minutes a pass on about one core, and antenna
  repair with jumpers costs further detailed routes (the closure round's
  first pass took about an hour with one). The region was not located.
- Surviving mutants are listed with their reasons in `tb/README.rst`.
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
| `make ci` | the test command (`.ci/run` on a fresh clone with an empty HOME passed at f49a182 in 21 min 42 s; later commits change documents only): model check, unit benches, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
| `make test` | model check, both testbenches and the unit benches, with the patch and tile intervals at UF_QUEUE_DEPTH 4, 8 and 16 |
| `make tile-place`, `make top-place` | the flow of one level through placement |
| `make tile-close`, `make top-final` | the partition to GDS and its final views (its closure round in `build/tile_labeler/close`), the top to GDS (closure round in `build/region_extractor/close`, input-port step and final stage in `build/region_extractor/final`) |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels and the own checks (outside CI) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF (slow, typical, fast) and SDC of both levels in `build/handoff` |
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
