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

![Final top of the clean run of 4acb01b (SIGNOFF PASS at both levels, see Status): the four partitions, the parent banks in the middle of the spine, the record halves at its east end and the top's placed cells; wires, fill and decap left out (`make pictures`, flow/picture.tcl)](runs/region_extractor_cells.png)

## Status

The RTL is frozen at b696bd9 with the outlines of both levels
(doc/specification.rst, RTL freeze). Flow scripts stand as of 7d8ca33 (with
47b9633). Later commits change documents and records only.

**Clean run of 4acb01b** (`make signoff SIGNOFF_RECORD=--record` on a fresh
clone with an empty `build/`, 15 cores, openroad sessions at 8 threads, no
step by hand; started 07:53 UTC, both verdicts by 12:05, `make signoff`
ended 12:15 after 4 h 22 min, status 2 for the one failing own check):

- **Partition: SIGNOFF PASS**, 28 checks passing (`lock` is not
  applicable in a clone). Final DEF checksum cece2470, the same as in the
  clean runs of efdf2e7, fa69757 and 2e4ef69. Views written 25 minutes
  after the start. Own checks `scan-tile` and `xcheck-tile` pass.
- **Top: SIGNOFF PASS**, 29 checks passing, among them slack (setup
  +0.057 ns slow, hold +0.014 ns fast), electrical, drc (2,037 s), lvs,
  antenna, ir, clocks, levels, goals and record. Three closure passes after
  the route (top-close, top-close2, top-close3).
- Own checks: `outlines`, `ir-share`, `flat-timing` (flat setup +0.057 ns
  slow, flat hold +0.002 ns fast), `clock-tree`, `cell-breakdown`,
  `scan-top`, `xcheck-top`, `scan-tile` and `xcheck-tile` pass;
  **`antenna-strict` fails** (1,193 s on the merged GDS, 46 markers in 5
  rules): the partition's known net `u_pixbuf/net6792` at a ratio of
  200.04 at Metal3, and two gates inside parent bank 0 at a Metal5 ratio of
  251.8 (open items).

So both levels have SIGNOFF PASS from one clean run, and the design is
**not signed off** in the specification's sense, since one own check fails.
The top's stages repeated the 2e4ef69 clean run and the work-tree trials
line for line (route, each closure pass and sign-off's figures), which
shows the flow repeating at a fixed thread count.

On this run's databases, in the work tree (with the locked limits beside
it): `signoff run --release` gives **SIGNOFF PASS** at both levels
(partition 30 passed, top 31 passed, lock, record and levels among them;
14:13 to 14:30 UTC), and `make handoff` built and read back every view of
both levels (14:28 to 14:32 UTC; top GDS 2,815.68 x 2,748.06 um, LEF 243
signal pins, Liberty at three corners, netlists, SPEF, SDC). **Release 1.0
is not declared** while the own check `antenna-strict` fails.

Every figure below names the run that gave it.

## Targets and results

Partition figures are from the clean runs of efdf2e7, fa69757, 2e4ef69
and 4acb01b, which built the same final DEF. Top figures are from the clean
run of 4acb01b ("4acb01b", SIGNOFF PASS).

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition, func: setup +0.458 ns slow, +1.783 ns typical, +2.504 ns fast; reset recovery +0.260 ns slow (the worst of all). Shift (25 MHz): +12.458 ns slow. Top (4acb01b): +0.057 ns slow, +1.477 ns typical, +2.067 ns fast; reset recovery +4.374 ns slow; flat +0.057 ns slow | whole sign-off of each level, clean run of 4acb01b; `make flat-timing` |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.038 ns fast, +0.059 ns typical, +0.063 ns slow, both modes. Top (4acb01b): +0.014 ns fast, +0.046 ns typical, +0.036 ns slow; flat +0.002 ns fast, +0.011 ns slow | same; `make flat-timing` in the clean run of 4acb01b |
| patch interval at most 2,560 cycles at 64 labels a tile, down to UF_QUEUE_DEPTH 4 | 2,288 (workload) and 2,352 (comb) at UF_QUEUE_DEPTH 16; 2,336 and 2,392 at 8; 2,368 and 2,424 at 4 | top sign-off bench (depth 16); `make bench-depths` (4, 8, 16) |
| tile interval at most 2,560 cycles | 2,144 | partition sign-off bench, clean run |
| pixel read latency at most 4 cycles | 3 on the read-back port; 3 on the labeling path (address register to the block register, `make bench-tile`) | partition sign-off bench, clean run; tb/README.rst |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um die (goal on `die_area_um2` passes) | clean run, `goals` and `placement` |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um (aspect 1.025), spine 699.30 um, channels 29.76 um | floorplan stage of the clean run |
| partition size (estimate 14,000 placed cells) | 14,835 placed without fill and decap, and 14,312 decap cells; 9,007 synthesized (8,114 without ABC's buffers) | clean run; the breakdown by kind is of the clean run of a3db455 (14,848 cells, doc/specification.rst, Placed cells by kind) |
| top own size (estimate 16,000 placed cells) | 28,786 synthesized (26,076 without ABC's buffers); 46,419 placed without decap and fill (16,396 logic, 9,200 flops, 445 clock gates, 3,040 clock tree, 128 balance cells, 2,146 hold gates, 12,440 repair buffers, 886 ties, 1,738 diodes), and 15,110 decap cells | `make cell-breakdown` in the clean run of 4acb01b |
| coverage 90% of lines and branches | partition 100/100% (794 lines, 304 branches); top 99.5/99.5% (2141 of 2151 lines, 873 of 877 branches; 4acb01b) | sign-off coverage, clean runs |
| mutants 85% caught, 70% in control logic | partition 29/30 and 20/20 (clean run); top 28/30 and 18/20 (4acb01b) | sign-off mutants; survivors in tb/README.rst |
| static IR drop 3% per rail, shared between levels | partition 0.138% (VDD), 0.115% (VSS) with ideal supplies at its TopMetal1 pins; top 0.106% and 0.125% (4acb01b); sums 0.244% and 0.240% | clean runs, `ir` and `make ir-share` |
| DRC and LVS clean (IHP, no waiver) | partition: 0 DRC violations (862 rules), LVS clean, 0 antenna faults; top (4acb01b): `drc` (2,037 s), `lvs`, `routing` and `antenna` pass; the own check `antenna-strict` fails (open items) | clean runs |
| power | partition 19.48 mW at typical on the `random` run; top 108.5 mW at typical on the `workload` run, 81.2 mW of it in the macros and partitions (4acb01b) | clean runs |
| clock trees | partition clk: 1.804 to 2.485 ns (skew 0.681 ns) slow, 0.782 to 1.181 ns (0.400 ns) fast. Top clk: 3.655 to 4.521 ns (0.865 ns) slow, 1.603 to 2.063 ns (0.461 ns) fast; pclk 0.217 / 0.103 ns. Flat clk over 18,844 registers: 3.032 to 4.521 ns (1.488 ns) slow, 0.743 ns fast, the partitions' registers 0.69 to 0.76 ns (slow) and 0.31 to 0.36 ns (fast) earlier than the top's. Clock slew 101 ps at typical (150 allowed) | `make clock-tree` and sign-off `clocks`, clean run of 4acb01b |
| scan shift 25 MHz, full scan | partition: passes on the clean run's final netlist; top: 11 chains, 4,417 shifts, passes (4acb01b) | `make scan-tile`, `make scan-top` |
| no control output unknown after reset (four-state) | partition and top pass on the final netlists of the clean run of 4acb01b | `make xcheck-tile`, `make xcheck-top` |

## Open items

- **`antenna-strict` fails** on the merged GDS of the clean run of 4acb01b
  (46 markers in 5 rules, all Ant.b). The partition's net `u_pixbuf/net6792`
  reads 200.04 against 200 at Metal3 (8 markers, as in every run since
  1865534); the kit's deck and signoff pass it. Two gates at
  (1066.8, 1378.5) um, inside parent bank 0 (`u_union_find/u_uf_bank0`,
  placed R90, pins on its east edge at x 1107.7 um), read 251.8 at Metal5
  (260.9 in the 2e4ef69 run). The marker lies level with the bank's
  `A_ADDR[2]`, `A_ADDR[4]`, `A_ADDR[5]` and `A_BIST_ADDR` pins; on the routed
  top the address and data nets into that bank carry 350 to 700 um of
  Metal5 each (read from `5_route.odb` of this run), so the net is one of
  those, but the marker was not matched to a net. A correction to earlier
  text: the SRAM's LEF does give `ANTENNAGATEAREA` (0.20085 um2 on the
  address pins); OpenROAD and the kit's deck count the driver's diffusion
  (`ANTENNACUMDIFFAREARATIO` allows 3,200 with it), the strict deck does
  not where the driver joins through a higher metal. Planned fix, not yet
  made: a diode beside each parent-bank input whose net climbs to Metal5,
  and the same at the partition's SRAM pins; both change the flow and need
  a new clean run. Both levels' detailed routes still need antenna repair
  rounds after them (three at the top), and partition-edge diodes stay at
  the top (1,312), since the installed OpenROAD ignores
  `ANTENNAPARTIALMETALAREA` in the partition's LEF.
- **Top clock tree.** As routed, the top's tree arrives later than the
  tree stage planned (slow corner mean 3.560 ns at the tree stage, 3.677 ns
  on the global routes, 4.059 ns at sign-off; skew 0.533, 0.723 and
  0.865 ns). A cause found in this run: the partitions' LEF blocks every
  layer from Metal1 to TopMetal1 over their whole outline, so top clock
  nets between them go round through the 30 um channels and the spine,
  which the tree stage's Steiner estimate does not see. Of 2,578 clock nets
  over 50 um of half-perimeter, 387 were routed at 1.3 times that or more
  (25.6 mm of extra wire; one leaf net 862 um of half-perimeter routed with
  1,902 um), and 45% of the clock wire lies on Metal2 and Metal3 despite
  the Metal4-Metal5 clock layers at global route (`5_route.odb` of the
  clean run of 4acb01b, an odb script in a scratch folder, not committed).
  Balancing on global-route parasitics is not built. The hold margin rests
  on three closure passes: flat hold is +0.002 ns.
- **Top closure round.** Three passes (1,066, 383 and 215 changed cells);
  legalization in the packed reducer still shifts neighbours up to 155 um.
  A reserve of free sites at placement was not tried.
- **Clock-tree bounds.** `make clock-tree` still holds the first, loose
  bounds (1.5 ns within a level, 2.5 ns flat); the clean run of 4acb01b
  measured 0.865 ns at the top, 0.681 ns in the partition and 1.488 ns flat
  at the slow corner. Reasoned bounds were not set.
- **Release 1.0 is not declared**: the own check `antenna-strict` fails.
  The release runs and `make handoff` of both levels pass on the clean run
  of 4acb01b.
- The crossbar's request registers sit on their drivers, so their D nets
  are short; their output nets to the engines are long and are buffered by
  repair (a request register's output carried 333 fF at 2.1 ns of slew on
  the route's extraction in the 2e4ef69 run).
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
