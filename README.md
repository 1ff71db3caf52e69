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

![Routed partition (flow of ce5f276): SRAM column on the west, logic column on the east](runs/tile_labeler_routed.png)

![Routed top after its two ECO rounds (flow of 232a471): four partitions round the spine, parent banks and record halves in it](runs/region_extractor_routed.png)

## Status

Not signed off. The RTL is frozen at b696bd9 with the outlines of both levels
(doc/specification.rst, RTL freeze).

The partition is routed, closed by two scripted ECO rounds on extracted
parasitics, and its whole sign-off run (flow of ce5f276, run record
`runs/tile_labeler_signoff.rst`) ends SIGNOFF OPEN: 26 checks pass, among
them DRC, LVS, IR drop, antennas, routing, equivalence, gate-level
simulation, coverage and mutants, and three are open in `signoff/pending`
(reset recovery -0.025 ns on five registers, clock slew 417 ps on six pins
at typical, one SRAM pin 3 ps over its slew limit and one 344 fF output).

The top has been built twice on that partition's views (run record
`runs/region_extractor_flow.rst`); the faults found on the way are in the
design review under "Review of the first routed top" (C1 to C5) and "Review
of the second routed top" (D1 to D5). The second build (flows of 85f4598 to
e99b49e) routed to 0 router violations and 0 antenna faults, and its whole
sign-off run (its figures recorded in `runs/signoff.csv` at 1901391) ended
SIGNOFF OPEN with 26 checks passing, DRC (862
rules) and LVS clean with the partitions and SRAMs as black boxes, and
setup -1.033 ns, hold -0.031 ns, four slew pins, one SRAM load and clock slew
at one reducer leaf open.

Its ECO stage was then run again on the same routed database with the fixes
of D1 to D4 (flow of 3cefe93), and a second ECO round on that result's own
extraction (D5, flow of 232a471). On the database of 232a471, sign-off's
timing, clock and electrical checks (`--only slack,clocks,electrical`) all
pass: func setup +0.092 ns at the slow corner, hold +0.024 ns at the fast
corner, no pin over its slew or capacitance limit, no clock pin over 150 ps
at typical. The whole sign-off run of that database (`signoff run
signoff/region_extractor.toml -j 8 --record`, `runs/region_extractor_signoff.rst`,
figures in `runs/signoff.csv` from e680a34) ends SIGNOFF OPEN with 29
checks passing, DRC and LVS among them, and one open: `levels`, since the
partition's own run is open. The project's own checks on this database:
`make flat-timing` fails on a fast-corner hold miss of -0.010 ns that only
the flat run shows (the input `rec_ready`, listed in `signoff/pending`),
and `make ir-share`, `make outlines`, `make scan-top` and `make xcheck-top`
pass.

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition, func: setup +0.054 ns slow, +1.455 ns typical, +2.228 ns fast; reset recovery -0.025 ns slow (5 endpoints). Shift (25 MHz): setup +11.97 ns. Top after its two ECO rounds: func setup +0.092 ns slow, +1.639 ns typical, +2.151 ns fast; shift setup +8.938 ns slow; flat timing equals these at the slow corner. Second build before them: -1.033 ns slow (12 endpoints). | partition whole sign-off (flow ce5f276); top whole sign-off of 232a471 (`runs/region_extractor_signoff.rst`); `make flat-timing` on that run |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.055 ns fast, +0.126 ns slow. Top after its ECO rounds: +0.024 ns fast, +0.042 ns typical, +0.038 ns slow, in both modes; flat timing finds -0.010 ns at the fast corner on the input `rec_ready` (3 endpoints), where the flat run takes an earlier clock reference for the port (listed in `signoff/pending`). | same |
| patch interval at most 2,560 cycles at 64 labels a tile | 2,288 (workload), 2,352 (comb) at UF_QUEUE_DEPTH 16 | top testbench, signoff bench |
| tile interval at most 2,560 cycles | 2,144 | partition sign-off bench (ce5f276) |
| pixel read latency at most 4 cycles | 3 | partition sign-off bench (ce5f276) |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um die, 1,363.20 x 997.92 um core, 52.4% at the floorplan, 60.7% routed (cells and SRAMs) | partition sign-off, `make outlines` |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um (aspect 1.025), spine 699.30 um, channels 29.76 um | `make outlines` on the placed top |
| partition size (estimate 14,000 placed cells) | 14,943 placed, 9,007 synthesized (8,095 logic cells, 2,509 flops) | partition sign-off |
| top own size (estimate 16,000 placed cells) | 28,786 synthesized (26,076 without ABC's buffers), 9,200 flops; 46,771 placed cells without fill in the routed top of 232a471 | top synthesis at b696bd9, final stage of 232a471 |
| coverage 90% of lines and branches | partition 100/100% (794 lines, 304 branches), top 99.5/99.5% | sign-off coverage (partition ce5f276, top 88ac24f) |
| mutants 85% caught, 70% in control logic | partition 29/30 and 20/20, top 27/30 and 18/20 | sign-off mutants (partition ce5f276, top 88ac24f); survivors in `tb/README.rst` |
| static IR drop 3% per rail, shared between levels | partition 0.075% (VDD), 0.084% (VSS); top 0.111% (VDD), 0.116% (VSS), both with ideal supplies at the level's top-metal pins; shared 0.186% and 0.200% | partition and top whole sign-off, `make ir-share` |
| DRC and LVS clean (IHP, no waiver) | partition: 0 DRC violations (862 rules), LVS clean on 55,423 instances, 0 antenna faults; top: 0 DRC violations (862 rules), LVS clean (12 of 12 items, 83,277 instances, 46,505 nets, 245 ports compared), 0 antenna faults, the partitions and the kit's SRAMs as black boxes | partition whole sign-off; top whole sign-off of 232a471 |
| power | partition 19.23 mW at typical on the `random` run (7.28 mW clock, 6.28 mW SRAMs); top 107.7 mW with the four partitions at 19.23 mW each | partition and top whole sign-off |
| scan shift 25 MHz, full scan | partition: 2 chains of 1,255 and 1,254 flops, shift passes on the final netlist; top of 232a471: 11 chains (19,224 scan flops with the partitions), 4,417 shifts, passes on its final netlist | `make scan-tile`, `make scan-top` |
| no control output unknown after reset (four-state) | partition final netlist passes (15 outputs known from cycle 4); top of 232a471: 5 control outputs known from cycle 4 through 3 resets on its final netlist | `make xcheck-tile`, `make xcheck-top` |

## Open items

- The partition's open sign-off items (`signoff/pending`): reset recovery
  -0.025 ns on five fill-unit registers, 417 ps of clock slew on six pins
  behind one leaf buffer that serves registers 600 um apart, and one SRAM
  pin and one output just over their slew and capacitance limits. The
  sizing round, run on the final partition as an experiment, met the
  recovery check with one resized buffer and put repeaters on both nets
  (`runs/tile_labeler_eco.rst`); it is not in the partition's flow, since
  any partition change sends the top back to its floorplan, and the top's
  flow from floorplan to GDS took about 6.5 hours in the second build. A
  split of the far clock leaf is still to be written. While the partition's
  run is open, the top's `levels` check is open too.
- The partition's two ECO rounds repair with `repair_timing`, which times
  the nets it changes on wire-load models (design review C2); the top's
  two rounds of `flow/eco_size.tcl` do not.
- Top timing margin: the crossbar request registers stand about 440 um
  from the gates that drive them, across an SRAM, and only the ECO's
  buffers and sizing bring those paths in (+0.092 ns). A placement that
  keeps the crossbar with its registers is for the next top build.
- Top routing: each detailed route has a region with a few dozen Metal5
  shorts that takes up to 10 minutes a pass on about one core, and the
  global-route antenna repair with jumpers left 58, then 10, then 2 nets
  for three more detailed routes; the partition repairs with diodes only
  and needs none. The region was not located. The route stage is most of
  the top's 6.5 hours.
- Flat timing (`make flat-timing`) fails on the top of 232a471: hold
  -0.010 ns at the fast corner from the input `rec_ready` (3 endpoints),
  which the hierarchical sign-off reads as met (+0.024 ns), because the
  flat run's port reference register arrives 0.23 ns earlier
  (`signoff/pending`). Neither more hold margin on that input nor a shared
  reference for both runs has been tried.
- `make signoff` has not run end to end from a clean checkout: the top's
  flow alone took about 6.5 hours in the second build, and with the
  partition (66 minutes from a clean checkout) and the whole sign-off of
  both (about 2 hours) it needs more than one 8-hour session on this
  machine. A clean clone of 09bcbd7 was started with `make signoff` and
  stopped in the top's first detailed route, 1 h 53 min in: it rebuilt the partition to its views with a
  byte-identical DEF and the same stage figures, and the top's floorplan
  and placement with the same cell locations, but its clock-tree stage came
  out 7 ps different (setup -0.146 against -0.153 ns, under the flow's
  derate), so a clean rebuild of the top will not repeat its figures
  exactly; the cause was not traced. The top's second ECO round was run by
  hand with the recipe's commands (`runs/region_extractor_flow.rst`).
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
| `make ci` | the test command (`.ci/run` on a fresh clone with an empty HOME passed at e7f73e7 in 21 min 47 s): model check, unit benches, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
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
