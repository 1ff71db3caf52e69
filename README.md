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
the memory release withdrew the 1024x64 shape of the original plan
(doc/memory_rebank.rst).

![Final top of the clean run of 2e4ef69 (which fails sign-off's slack and electrical checks, see Status): the four partitions, the parent banks in the middle of the spine, the record halves at its east end and the top's placed cells; wires, fill and decap left out (`make pictures`, flow/picture.tcl)](runs/region_extractor_cells.png)

## Status

The RTL is frozen at b696bd9 with the outlines of both levels
(doc/specification.rst, RTL freeze). The flow is built so that one
`make signoff` from an empty `build/` runs every stage with no step by hand
(runs/signoff_clean.rst).

**Clean run of 2e4ef69** (`make signoff SIGNOFF_RECORD=--record` on a
fresh clone with an empty `build/`, 15 cores, openroad sessions at 8
threads; started 02:45 UTC, top verdict 2 h 57 min later, `make signoff` ended 3 h 22 min
after the start):

- **Partition: SIGNOFF PASS**, 28 checks passing (`lock` is not
  applicable in a clone). Final DEF checksum cece2470, the same as in the
  clean runs of efdf2e7 and fa69757. Views written 29 minutes after the
  start. Own checks `scan-tile` and `xcheck-tile` pass.
- **Top: SIGNOFF FAIL**, 27 checks passing (DRC, LVS, routing, IR,
  power, clocks, antenna, levels and the rest) and two failing:
  - `slack`: setup -0.046 ns at the slow corner on 2 of 19,430
    endpoints (union-find queue pointer to a queue count), hold -0.074 ns
    at the fast corner on 55 of 19,123 endpoints (partition outputs into
    the seam unit and the reducer, in both modes);
  - `electrical`: 7 pins over the slew limit (worst 3.728 ns against
    2.507 ns, a crossbar input) and one over the capacitance limit
    (300.6 fF against 300 fF).
- Top own checks: `outlines`, `ir-share`, `clock-tree`, `cell-breakdown`,
  `scan-top` and `xcheck-top` pass; `flat-timing` fails with the top's
  slack misses (flat hold -0.089 ns at the fast corner); `antenna-strict`
  fails (1,344 s on the merged GDS): the partition's known net at a ratio
  of 200.04, and a new marker at Metal5, ratio 260.9 on two gates, inside
  parent bank 0's outline (open items).

The top's placement and tree in the clean run are the same, byte for
byte, as those of a work-tree trial of the same scripts on the fa69757
placement, and its sign-off faults are the same as that trial's. So the
failures are those of the flow, not of the run. The cause, as far as it
was traced (runs/region_extractor_cts.rst): the top's clock tree, as
routed, arrives half a nanosecond later than the tree stage planned, and
its spread is not what the stage balanced. The route stage's gate passes
on estimates (setup +0.013 ns at global route), and the closure round
then starts at -1.6 ns setup and -0.18 ns hold on the route's extraction.
Its repairs (over a thousand changed cells, most of them hold gates in the
packed reducer) move other cells when legalized and leave new faults. A
second closure pass (a875f0e, `top-close2`, after the clean run) was tried
in a work tree: setup then passed, and hold (8 endpoints, -0.011 ns) and
slew (3 crossbar pins) still failed. A third pass (7d8ca33, `top-close3`)
then passed sign-off's slack, electrical, antenna, corners and clocks
checks in the work tree (setup +0.057 ns slow, hold +0.014 ns fast;
runs/region_extractor_close.rst). `make signoff` was started again in the
clean run's clone, advanced to 47b9633, where the content stamps keep every
stage up to the top's first closure pass; its result is not in this
README.

The design is signed off only when a clean run ends SIGNOFF PASS at both
levels with every own check passing; that has not happened for the top.
The top's last SIGNOFF PASS, on the flow of be16ef3 (recorded at 35e0503,
runs/region_extractor_signoff.rst), was built stage by stage over several
sessions with two steps by hand and does not count. Every figure below
names the run that gave it. Flow scripts stand as of 7d8ca33.

## Targets and results

Partition figures are from the clean runs of efdf2e7, fa69757 and
2e4ef69, which built the same final DEF. Top figures are from the clean run
of 2e4ef69 ("2e4ef69", SIGNOFF FAIL on slack and electrical), and for
comparison from the top's last whole sign-off, built stage by stage on the
flow of be16ef3 ("be16ef3", SIGNOFF PASS, not a clean run).

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition, func: setup +0.458 ns slow, +1.783 ns typical, +2.504 ns fast; reset recovery +0.260 ns slow (the worst of all). Shift (25 MHz): +12.458 ns slow. Top (2e4ef69): **-0.046 ns slow (2 endpoints, fails)**, +1.477 ns typical, +2.067 ns fast; reset recovery +4.366 ns slow. Top (be16ef3): +0.106 ns slow | partition: clean run, whole sign-off; top: clean run of 2e4ef69; runs/region_extractor_signoff.rst (be16ef3) |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.038 ns fast, +0.059 ns typical, +0.063 ns slow, both modes. Top (2e4ef69): **-0.074 ns fast (55 endpoints, fails)**, +0.003 ns typical, +0.048 ns slow; flat -0.089 ns fast. Top (be16ef3): +0.024 ns fast | same; `make flat-timing` in the clean run |
| patch interval at most 2,560 cycles at 64 labels a tile, down to UF_QUEUE_DEPTH 4 | 2,288 (workload) and 2,352 (comb) at UF_QUEUE_DEPTH 16; 2,336 and 2,392 at 8; 2,368 and 2,424 at 4 | top sign-off bench (depth 16); `make bench-depths` (4, 8, 16) |
| tile interval at most 2,560 cycles | 2,144 | partition sign-off bench, clean run |
| pixel read latency at most 4 cycles | 3 on the read-back port; 3 on the labeling path (address register to the block register, `make bench-tile`) | partition sign-off bench, clean run; tb/README.rst |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um die (goal on `die_area_um2` passes) | clean run, `goals` and `placement` |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um (aspect 1.025), spine 699.30 um, channels 29.76 um | floorplan stage of the clean run |
| partition size (estimate 14,000 placed cells) | 14,835 placed without fill and decap, and 14,312 decap cells; 9,007 synthesized (8,114 without ABC's buffers) | clean run; the breakdown by kind is of the clean run of a3db455 (14,848 cells, doc/specification.rst, Placed cells by kind) |
| top own size (estimate 16,000 placed cells) | 28,786 synthesized (26,076 without ABC's buffers); 46,257 placed without decap and fill (16,396 logic, 9,200 flops, 445 clock gates, 3,040 clock tree, 128 balance cells, 2,017 hold gates, 12,432 repair buffers, 886 ties, 1,713 diodes), and 16,168 decap cells | `make cell-breakdown` in the clean run of 2e4ef69 |
| coverage 90% of lines and branches | partition 100/100% (794 lines, 304 branches); top 99.5/99.5% (2141 of 2151 lines, 873 of 877 branches; 2e4ef69) | sign-off coverage, clean runs |
| mutants 85% caught, 70% in control logic | partition 29/30 and 20/20 (clean run); top 28/30 and 18/20 (2e4ef69) | sign-off mutants; survivors in tb/README.rst |
| static IR drop 3% per rail, shared between levels | partition 0.138% (VDD), 0.115% (VSS) with ideal supplies at its TopMetal1 pins; top 0.106% and 0.125% (2e4ef69); sums 0.244% and 0.240% | clean runs, `ir` and `make ir-share` |
| DRC and LVS clean (IHP, no waiver) | partition: 0 DRC violations (862 rules), LVS clean, 0 antenna faults; top (2e4ef69): `drc` (2,269 s), `lvs`, `routing` and `antenna` pass | clean runs |
| power | partition 19.48 mW at typical on the `random` run; top 108.5 mW at typical on the `workload` run, 81.2 mW of it in the macros and partitions (2e4ef69) | clean runs |
| clock trees | partition clk: 1.804 to 2.485 ns (skew 0.681 ns) slow, 0.782 to 1.181 ns (0.400 ns) fast. Top clk: 3.655 to 4.516 ns (0.861 ns) slow, 1.602 to 2.059 ns (0.457 ns) fast; pclk 0.217 / 0.102 ns. Flat clk over 18,844 registers: 3.044 to 4.516 ns (1.472 ns) slow, 0.725 ns fast, the partitions' registers 0.66 to 0.74 ns (slow) and 0.28 to 0.34 ns (fast) earlier than the top's. Clock slew 101 ps at typical (150 allowed) | `make clock-tree` and sign-off `clocks`, clean run of 2e4ef69 |
| scan shift 25 MHz, full scan | partition: passes on the clean run's final netlist; top: 11 chains, 4,417 shifts, passes (2e4ef69) | `make scan-tile`, `make scan-top` |
| no control output unknown after reset (four-state) | partition and top pass on the final netlists of the clean run of 2e4ef69 | `make xcheck-tile`, `make xcheck-top` |

## Open items

- **Top sign-off.** The clean run of 2e4ef69 fails `slack` (setup
  -0.046 ns on 2 endpoints, hold -0.074 ns on 55) and `electrical` (8 pins)
  at the top, and the own check `flat-timing` with them. The partition is
  signed off.
- **Top clock tree.** As routed, the top's tree arrives 0.52 ns later on
  average than the tree stage planned, per register from +0.20 to
  +1.18 ns (correlation 0.19), with either clock wire estimate tried; the
  partitions' registers end 0.66 to 0.74 ns earlier than the top's at the
  slow corner, and most hold misses run from partition outputs into the
  top. The balance is made on estimates that routing does not keep
  (runs/region_extractor_cts.rst). 2e4ef69 (clock nets on Metal4 and
  Metal5, estimated so) moved the global route's estimate but not the
  routed tree; why the estimates miss long clock nets by this much was not
  found.
- **Top closure round.** On that tree it starts at -1.6 ns setup and
  -0.18 ns hold and changes over a thousand cells; legalizing them in the
  packed reducer frees and shifts neighbours, some over 100 um, which the
  rounds' 40 um limit should have stopped (they end after 30 um). A second
  pass (a875f0e, after the clean run, work tree only) leaves hold at
  -0.011 ns on 8 endpoints and 3 slew pins, and a third passes sign-off's
  timing and electrical checks with little margin (+0.057 ns setup,
  +0.014 ns hold), in a work tree (runs/region_extractor_close.rst). A
  reserve of free sites at placement was not tried.
- **Flow after the clean run.** a875f0e and 7d8ca33 add the top's second
  and third closure passes; they ran in a work tree only, not in a clean
  run from an empty `build/`.
- **Antennas.** Both levels' detailed routes still need antenna repair
  rounds after them (three at the top in the clean run). Partition-edge
  diodes stay at the top (1,312), since the installed OpenROAD ignores
  `ANTENNAPARTIALMETALAREA` in the partition's LEF (doc/integration.rst,
  Decap and antennas). The own check `make antenna-strict` failed on the
  merged GDS of the 1865534 trial on one net inside the partition,
  `u_pixbuf/net6792`, at a ratio of 200.04 against 200 (40 markers); the
  kit's deck and signoff pass that net. It stays a listed miss of the
  check. On the merged GDS of the clean run of 2e4ef69 the check also
  marks two gates at Metal5 with a ratio of 260.9, at
  (1066.8, 1378.5) um, inside the outline of parent bank 0
  (`u_union_find/u_uf_bank0`, placed R90), 41 um inside its east edge; no pin
  of the bank lies within 3 um of it, and the net was not identified. The trial of
  1865534 had no such marker; 2e4ef69 moved the clock nets, the bank's
  clock pin among them, to Metal4 and Metal5, which may be the cause (not
  checked). The SRAM's LEF gives no antenna gate area, so the flow's own
  antenna repair does not see gates behind its pins.
- **Clock-tree bounds.** `make clock-tree` still holds the first, loose
  bounds (1.5 ns within a level, 2.5 ns flat). The clean run measured
  0.861 ns at the top, 0.681 ns in the partition and 1.472 ns flat at the
  slow corner; reasoned bounds were not set, since the top's skew is the
  open fault above.
- **Release 1.0 is not declared**: the top has no SIGNOFF PASS from a
  clean run, and `signoff run --release` has not run on either level.
  `make handoff` has run on the partition only.
- The crossbar's request registers sit on their drivers, so their D nets
  are short; their output nets to the engines are long and are buffered by
  repair (a request register's output carried 333 fF at 2.1 ns of slew on
  the route's extraction in the 2e4ef69 trial).
- Surviving mutants are listed with their reasons in tb/README.rst; five
  survive sign-off, each caught by a make-target bench with internal
  probes, which sign-off's bench may not use.
- The reset crossings need each reset pin low for at least 80 ns. Shorter
  `rst_n` pulses can make the core take a stale request (`make bench-probes`,
  doc/integration.rst).

## Using the repository

The project needs the tools of this machine kind: `signoff` (the project's
sign-off command, and the only judge of sign-off), Verilator 5, Icarus Verilog,
Yosys with the slang front end, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` on a fresh clone with an empty HOME passed at a875f0e in 15 min, later commits change documents and one comment in the top tree script, which CI does not run): model check, unit benches, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
| `make test` | model check, both testbenches and the unit benches, with the patch and tile intervals at UF_QUEUE_DEPTH 4, 8 and 16 |
| `make signoff` | every level from an empty `build/` to GDS, the whole sign-off of both levels and the own checks, the partition's sign-off and own checks beside the top's flow (`make -j 4` inside); wall times of every stage in `build/stage_times.txt` |
| `make tile-close`, `make top-final` | the partition to GDS, views and LEF antenna figures (`build/tile_labeler/close`), the top to GDS (`build/region_extractor/final`) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlists with and without physical cells, SPEF (slow, typical, fast) and SDC of both levels in `build/handoff`, each read back once (doc/integration.rst) |
| `make outlines`, `make ir-share`, `make flat-timing`, `make clock-tree`, `make cell-breakdown`, `make antenna-strict` | the project's own checks of what signoff does not measure |
| `make scan-tile`, `make scan-top`, `make xcheck-tile`, `make xcheck-top` | scan shift through every chain and the four-state reset check on the final netlists |
| `make bench-faults`, `make checks-faults`, `make fault-handoff`, `make lef-antenna-fault`, `make fault-clock-tree`, `make fault-antenna-strict` | each own check on a deliberately bad input, which must fail |
| `make bench-probes` | the reset-pulse probe below the specified pulse width |
| `make pictures` | the pictures of both final databases in `runs/` |

`build/` holds every result and is never committed; `make` rebuilds it from the
committed files. Each stage runs again only when the content of its inputs
changes.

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
