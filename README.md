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

![Final top of the run of c5c030d (SIGNOFF PASS at both levels, see Status): the four partitions, the parent banks in the middle of the spine, the record halves at its east end and the top's placed cells; wires, fill and decap left out (`make pictures`, flow/picture.tcl)](runs/region_extractor_cells.png)

## Status

The RTL was frozen at b696bd9 with the outlines of both levels
(doc/specification.rst, RTL freeze). b961aef changes it once, in the top's
`rx_pix_in`: a patch now takes the threshold pair of the edge that accepted
its first beat at the pins, where it took the pair when that beat left the
skid FIFO, which could be thousands of cycles later. The top testbench run
`thresh_boundary` (and the sign-off `threshold` run, which holds its cases)
fails before b961aef and passes after it. The partition is unchanged, and
so are its flow scripts since b077fee. The top's floorplan, global route,
ECO stage and a gate after its third closure pass changed after b961aef
(below); its closure passes are as of b077fee (hold judged at every
corner, with 0.08 ns of margin on paths out of a partition). 52dc7f3 sets
the own check `clock-tree`'s skew bounds from the specification (Clock
trees, Skew bounds).

**Both levels are signed off on the layout of c5c030d**, with the RTL of
b961aef (threshold fault mended) on the frozen 185-row floorplan. The run
(`make signoff SIGNOFF_RECORD=--record`, fresh clone of c5c030d, 15 cores,
8 threads a session, 04:37 to 05:46 UTC on 2026-12-24) is not a clean run
from an empty `build/`: it carried over, by the Makefile's content stamps,
the partition's build and the top's synthesis from the clean run of
b961aef, the top's floorplan and placement (made at de5e43f's content),
tree (de5e43f), route and first two closure passes (488eb4a), and ran the
top's ECO stage, third closure pass, gate, final stage and both sign-offs
itself (runs/signoff_clean.rst, Runs of the 185-row top after b961aef).

- **Partition: SIGNOFF PASS**, 28 passed, final DEF cece2470 (recovery
  +0.260 ns, setup +0.458 ns slow, hold +0.038 ns fast, 19.48 mW).
- **Top: SIGNOFF PASS**, 29 passed: setup +0.082 ns slow, hold +0.029 ns
  fast, 109.65 mW at typical, die 7.7377e+06 um2 (2,815.68 x 2,748.06 um,
  `goals` passes), electrical, clocks, drc (2,313 s), lvs, antenna, ir,
  routing, levels and the rest. The ECO stage split the low record SRAM's
  clock pin onto its own buffer and buffered 11 weak cells on setup paths;
  the third pass then began at +0.082 ns and added 4 delay gates, and the
  gate after it answered "no pass".
- Own checks in this run: `outlines`, `ir-share`, `xcheck-top`,
  `scan-tile`, `xcheck-tile`, and, run by hand in the clone on the same
  databases, `cell-breakdown` (47,991 placed without decap and fill) and
  `antenna-strict` (PASS: 64 markers on four nets at Ant.b ratios of
  200.04 to 213.16, accepted up to 220). `flat-timing` passes (flat setup
  +0.082 ns slow, hold +0.080 ns slow and +0.029 ns fast) and `scan-top`
  passes (11 chains, 4,449 shifts). **`clock-tree` fails**: the top's own
  registers spread 1.103 ns at the slow corner (3.751 to 4.854 ns, from
  `u_seam/store_entry[52]` to `u_reducer/fifo_entry[657]`) against the
  bound of 1.0 ns (specification, Clock trees, Skew bounds); the partition
  (0.676 ns) and flat (1.513 ns against 1.7) bounds hold. The clean run of
  b077fee read 0.860 ns there.
- `signoff run --release` in the work tree on this run's databases: SIGNOFF
  PASS for the partition (30 passed, 05:47 to 05:56 UTC) and the top (31
  passed, 05:46 to about 06:10 UTC, drc 1,164 s).

**Release 1.1** is the commit tagged `v1.1`, which records this run. Its
design, constraints and flow files are those of c5c030d. It is signed off
(SIGNOFF PASS at both levels, both `--release` runs pass), with two
weaknesses written down: its build carried over stages from earlier clones
rather than starting empty, and the own check `clock-tree` fails on the
top's skew (Open items).

The record of the clean run of b961aef follows, whose top failed; the
changes since then are listed after it.

**Clean run of b961aef** (`make signoff SIGNOFF_RECORD=--record` on a
fresh clone, 16:43 to about 21:20 UTC on 2026-12-23; runs/signoff_clean.rst,
Clean run of b961aef) gave:

- **Partition: SIGNOFF PASS**, 28 passed, final DEF cece2470 for the
  seventh time; `signoff run --release` in the work tree passes (30
  passed); `scan-tile` and `xcheck-tile` pass.
- **Top: SIGNOFF FAIL**, 27 passed. `electrical` fails on both record
  SRAMs' clock pins (0.461 and 0.431 ns of slew against 0.38 ns at the
  fast corner, and over the limit at the other corners), and `goals` on the
  die area (7.7589e+06 um2 against at most 7.745e+06), because the
  floorplan script grew the spine by two rows for the 64 new flops. Setup
  +0.068 ns slow, hold +0.022 ns fast, power 109.7 mW; slack, clocks, drc,
  lvs, antenna and the rest pass. Own checks: `outlines` fails (same
  cause), and `antenna-strict` fails on one net of three gates beside the
  low record SRAM at an Ant.b ratio of 238.8 on Metal3 (accepted up to
  220; the kit deck's `antenna` check passes); `flat-timing`,
  `clock-tree`, `cell-breakdown`, `ir-share`, `xcheck-top` and `scan-top`
  pass. `make signoff` ended with status 2 after 4 h 59 min.

Since then (runs/signoff_clean.rst, Runs of the 185-row top after
b961aef): 6c4096a holds the top's spine at the frozen 185 rows (2,815.68 x
2,748.06 um). On that floorplan the top was taken further in fresh clones
of later commits, with the build of the clean run of b961aef carried over
where the inputs of a stage were unchanged by content (not a clean run from
an empty `build/`):

- The partition signed off again in each clone (SIGNOFF PASS, 28 passed,
  DEF cece2470).
- Global route overflowed 62 gcells over parent bank 1 with 0.1 above
  Metal3; 5a25def keeps 0.05 there, which routed with none. Setup repair at
  global route then strung chains of `rebuffer` cells (-1.528 ns), and
  51a7ba9 repairs without buffering moves (-0.000 ns). The route stage of
  488eb4a then passed (0 DRC, 0 antenna violations) and both closure
  passes ran (the second estimated +0.054 ns before its route).
- The ECO stage `top-eco` (flow/top_eco.tcl) now gives the record SRAM's
  clock pin a buffer of its own at the middle of the macro pins, in place
  of moving the branch's shared driver (5a25def). In the work tree, on the
  second pass of the clean run of b961aef (the old 187-row outline), that
  form and the third pass gave sign-off setup +0.086 ns, hold +0.022 ns,
  and `electrical` and `clocks` passing (`--only
  parasitics,electrical,slack,clocks`). On the 185-row top the third pass
  after it read +0.061 ns and no slew violation after sizing 4 cells.
- **Fill placement hung after the ECO stage** on the 185-row top, in the
  ECO session and in the third pass's session (over 45 minutes in
  `dbInst::create` name look-ups each time, stopped). A bisection of the
  script found the cause: the stage set its locked cells back to PLACED
  through handles of decap cells it had destroyed, which corrupted the
  database. c5c030d restores them by name (fill on its ECO output: 1 s)
  and keeps the ECO stage's setup buffers beside weak cells with no
  stronger size, which took the third pass's starting setup from -0.626
  to +0.082 ns. The run of c5c030d then signed off both levels (above).
- 488eb4a adds a gate after the third pass (flow/close_gate.tcl), which
  runs a fourth pass when the routed third pass has under 0.03 ns of
  setup, under 0.005 ns of hold or any slew or capacitance violation. It
  has not run in a make run.

No ECO script or patch outside the flow applies to any layout of this
design.

The figures below, up to the release, are of the **clean run of b077fee**,
whose RTL has the threshold fault that b961aef mends.

**Clean run of b077fee** (`make signoff SIGNOFF_RECORD=--record` on a fresh
clone with an empty `build/`, 15 cores, openroad sessions at 8 threads, no
step by hand; started 21:27 UTC, `make signoff` ended 02:48 after 5 h 21 min,
status 0):

- **Partition: SIGNOFF PASS**, 28 checks passing (`lock` is not
  applicable in a clone). Final DEF checksum cece2470, the sixth clean run
  to give it. Own checks `scan-tile` and `xcheck-tile` pass.
- **Top: SIGNOFF PASS**, 29 checks passing, among them slack (setup
  +0.082 ns slow, hold +0.015 ns fast), electrical, drc (2,092 s), lvs,
  antenna, ir, clocks, levels and goals. Three closure passes after the
  route. The top's placement, tree and route databases are byte-identical
  to those of the clean run of 3fad7ad.
- **Own checks: all pass**: `scan-tile`, `xcheck-tile`, `scan-top`,
  `xcheck-top`, `outlines`, `ir-share`, `clock-tree`, `cell-breakdown`,
  `flat-timing` and `antenna-strict` (76 markers on five nets at Ant.b
  ratios of 200.04 to 203.83, accepted up to 220; Open items).
  `flat-timing` passes: flat hold +0.080 ns at the slow corner (it failed
  by 0.0005 ns in the 3fad7ad run) and +0.015 ns at the fast one.
- **Release runs** in the work tree on this run's databases:
  `signoff run --release` gives SIGNOFF PASS for the partition (30 passed,
  22:27 to 22:34 UTC) and the top (31 passed, 02:31 to 02:49 UTC), with
  `lock`, `record` and, at the top, `levels` passing. `make handoff` in
  the clone built and read back every view of both levels (02:01 to 02:05
  UTC, 234 s). `signoff/pending` is empty.

**Release 1.0** is the commit tagged `v1.0`, which records the run of
b077fee. It carries the threshold fault that b961aef mends. Its
design, constraints and flow files are those of b077fee. Its own-check
scripts are those of 52dc7f3, which changes only the `clock-tree` bounds
and reader. The clean run of b077fee signs it off: SIGNOFF PASS at both
levels, every own check passing, and both release runs passing. The
clean run judged `clock-tree` with the bounds of b077fee. Its sessions
pass the bounds of 52dc7f3 too.

Every figure below names the run that gave it. The run's record is in
runs/signoff_clean.rst (Clean run of b077fee).

## Targets and results

Partition figures are from the clean runs of efdf2e7, fa69757, 2e4ef69,
4acb01b, 3fad7ad, b077fee and b961aef, which built the same final DEF. Top
figures are from the clean run of b077fee ("b077fee", SIGNOFF PASS at both
levels, every own check passing), whose RTL has the threshold fault. The
top of b961aef did not pass sign-off; the top of c5c030d, with the mended
RTL, passes (setup +0.082 ns, hold +0.029 ns, 109.65 mW; Status), but its
own check `clock-tree` fails, so this table keeps b077fee's figures until a
run of the mended RTL passes every own check.

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition, func: setup +0.458 ns slow, +1.783 ns typical, +2.504 ns fast; reset recovery +0.260 ns slow (the worst of all). Shift (25 MHz): +12.458 ns slow. Top (b077fee): +0.082 ns slow (`u_xbar/req_b[6]` into parent bank 0's `A_DIN[13]`), +1.548 ns typical, +2.120 ns fast; reset recovery +3.809 ns slow; flat +0.082 ns slow | whole sign-off of each level, clean run of b077fee; `make flat-timing` |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.038 ns fast, +0.059 ns typical, +0.063 ns slow, both modes. Top (b077fee): +0.015 ns fast, +0.074 ns typical, +0.158 ns slow; flat +0.015 ns fast, +0.080 ns slow | same; `make flat-timing` in the clean run of b077fee |
| patch interval at most 2,560 cycles at 64 labels a tile, down to UF_QUEUE_DEPTH 4 | 2,288 (workload) and 2,352 (comb) at UF_QUEUE_DEPTH 16; 2,336 and 2,392 at 8; 2,368 and 2,424 at 4 | top sign-off bench (depth 16); `make bench-depths` (4, 8, 16) |
| tile interval at most 2,560 cycles | 2,144 | partition sign-off bench, clean run |
| pixel read latency at most 4 cycles | 3 on the read-back port; 3 on the labeling path (address register to the block register, `make bench-tile`) | partition sign-off bench, clean run; tb/README.rst |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um die (goal on `die_area_um2` passes) | clean run, `goals` and `placement` |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um (aspect 1.025), spine 699.30 um, channels 29.76 um | floorplan stage of the clean run |
| partition size (estimate 14,000 placed cells) | 14,835 placed without fill and decap, and 14,312 decap cells; 9,007 synthesized (8,114 without ABC's buffers) | clean run; the breakdown by kind is of the clean run of a3db455 (14,848 cells, doc/specification.rst, Placed cells by kind) |
| top own size (estimate 16,000 placed cells) | 28,786 synthesized (26,076 without ABC's buffers); 47,028 placed without decap and fill (16,396 logic, 9,200 flops, 445 clock gates, 3,040 clock tree, 128 balance cells, 2,507 hold gates, 12,450 repair buffers, 886 ties, 1,976 diodes), and 14,117 decap cells | `make cell-breakdown` in the clean run of b077fee |
| coverage 90% of lines and branches | partition 100/100% (794 lines, 304 branches); top 99.5/99.5% (2141 of 2151 lines, 873 of 877 branches; b077fee) | sign-off coverage, clean runs |
| mutants 85% caught, 70% in control logic | partition 29/30 and 20/20 (clean run); top 28/30 and 18/20 (b077fee) | sign-off mutants; survivors in tb/README.rst |
| static IR drop 3% per rail, shared between levels | partition 0.138% (VDD), 0.115% (VSS) with ideal supplies at its TopMetal1 pins; top 0.105% and 0.126% (b077fee); sums 0.243% and 0.240% | clean runs, `ir` and `make ir-share` |
| DRC and LVS clean (IHP, no waiver) | partition: 0 DRC violations (862 rules), LVS clean, 0 antenna faults; top (b077fee): `drc` (2,092 s), `lvs`, `routing` and `antenna` pass; the own check `antenna-strict` passes with 76 markers on five nets at ratios 200.04 to 203.83 accepted (up to 220 as the sign-off command's notes allow; open items) | clean runs |
| power | partition 19.48 mW at typical on the `random` run; top 108.6 mW at typical on the `workload` run, 81.2 mW of it in the macros and partitions (b077fee) | clean runs |
| clock trees | own bounds (specification, Clock trees, Skew bounds): skew 0.8 ns over the partition and each copy, 1.0 ns over the top's own registers, 1.7 ns flat. Partition clk, from its port without a driver (as its timing views): 1.598 to 2.274 ns (skew 0.676 ns) slow, 0.716 to 1.114 ns (0.399 ns) fast. Top clk: 3.730 to 4.591 ns (0.860 ns) slow, 1.634 to 2.147 ns (0.513 ns) fast; pclk 0.192 / 0.087 ns. Flat clk over 18,844 registers: 3.072 to 4.591 ns (1.519 ns) slow, 1.339 to 2.147 ns (0.807 ns) fast; the partitions' registers 0.60 to 0.83 ns (slow) and 0.25 to 0.40 ns (fast) earlier than the top's mean. Composed from the levels: 1.544 ns slow and 0.812 ns fast. Clock slew 100 ps at typical (150 allowed) | `make clock-tree` in the clean run of b077fee (bounds 1.5/2.5 ns), its sessions read again with the bounds of 52dc7f3; sign-off `clocks` |
| scan shift 25 MHz, full scan | partition: passes on the clean run's final netlist; top: 11 chains, 4,417 shifts, passes (b077fee) | `make scan-tile`, `make scan-top` |
| no control output unknown after reset (four-state) | partition and top pass on the final netlists of the clean run of b077fee | `make xcheck-tile`, `make xcheck-top` |

## Open items

- **Own check `clock-tree` fails on the layout of c5c030d**: skew over the
  top's own registers 1.103 ns against 1.0 ns at the slow corner (Status).
  The tree stage is as before; the routed tree on the 185-row spine
  arrives later at the reducer (up to 4.854 ns). Nothing answers it yet.
- **No clean run from an empty `build/` of the signed-off commit.** The
  run of c5c030d carried over earlier stages by content stamps (Status);
  a clean run of the top takes about five hours here and was not started.
  Release 1.1 rests on that run.
- The ECO stage's earlier bug (cell status restored through handles of
  destroyed decap cells, which corrupted the database and hung every later
  fill placement) cost the runs of 8fab2a6 to d7030b4. The third closure
  pass restores its cells by name and was not affected; no other flow
  script was read for the same fault.
- The top's closure passes lose setup in their own routes: the second pass
  of 488eb4a estimated +0.054 ns before its route, and the ECO stage read
  -0.626 ns on its result (8% more wire capacitance), on paths in
  `u_engine0`, `u_engine1` and `u_seam` whose slowest stage is a weak cell
  with no stronger size (`o21ai_1`, `nand4_1`, `nor4_2`), which sizing
  cannot mend; the ECO stage's setup buffers answer them after the second
  pass only (11 buffers in the run of c5c030d, 2 to 63 um from their
  drivers). The first pass of 488eb4a stopped at -0.430 ns after its 20
  sizing rounds.
- The own check `antenna-strict` failed in the clean run of b961aef on one
  net of three gates beside the low record SRAM (Ant.b on Metal3 at 238.8,
  accepted up to 220). On the layout of c5c030d it passes (worst 213.16),
  but nothing in the flow aims at it.
- **Hold margin rests on delay gates, not on the clock balance.** Flat
  hold passes in the clean run of b077fee (+0.080 ns slow, +0.015 ns
  fast) because the top's closure passes now give paths out of a
  partition 0.08 ns of hold margin at every corner: 473, 112 and 39 delay
  gates in the three passes (202, 164 and 26 in the 3fad7ad run). The
  partitions' registers are still clocked 0.60 to 0.83 ns before the
  top's mean at the slow corner, which is what makes those paths short.
  The 25 ps by which flat hold reads lower than the top's own figure on
  such paths lies in the partition view's clock-to-output arc (2.614 ns in
  the view against 2.592 ns flat on `px_ready`, 3fad7ad databases), not in
  the clock arrival; the view was not changed.
- The top's fast-corner hold is +0.015 ns, at both levels and flat, on a
  path inside the top (`u_union_find/in_data[70]` into a queue store);
  such paths get 0.02 ns of margin in the closure passes, as before.
- **Antenna markers accepted, not fixed.** `antenna-strict` (clean run of
  b077fee, 1,147 s) passes with 76 markers on five nets, all Ant.b at
  ratios of 200.04 to 203.83 against 200: the partition's net
  `u_pixbuf/net6792` (200.04 at Metal3, 8 gates, as in every run since
  1865534) and four top nets of 2 gates each (203.83 at Metal4 at
  (1248.2, 1104.8), 202.25 at Metal3 at (982.4, 1525.9), 200.54 at Metal3
  at (1424.2, 1696.3), 200.22 at Metal4 at (1969.1, 1384.6) um), which
  were not matched to nets. The check accepts an Ant.b ratio up to 220,
  since the sign-off command's notes on this deck say such a ratio may
  stand (`signoff help closing`, ihp-sg13g2); anything over 220, any other
  rule and any marker without a ratio fail it (`make check-selftests`).
  The kit's deck and signoff's `antenna` pass all of them. Both levels'
  detailed routes still need antenna repair rounds after them, and
  partition-edge diodes stay at the top (1,312), since the installed
  OpenROAD ignores `ANTENNAPARTIALMETALAREA` in the partition's LEF.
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
  Balancing on global-route parasitics is not built. In the 3fad7ad and
  b077fee runs (same tree and route) the top's tree read 3.681 ns mean
  (skew 0.585 ns) on the global routes, and 4.188 ns (0.908 ns) and
  4.165 ns (0.860 ns) at sign-off, slow corner.
- **Top closure round.** Three passes (4,788, 4,953 and 2,199 s in the
  b077fee run, 1,462, 633 and 127 changed cells; 3,124, 4,765 and 1,884 s
  in the 3fad7ad run). The second pass needs an antenna round after its
  detailed route in both runs, and legalization in the packed reducer
  shifts neighbours up to 298 um in the first pass (b077fee). The aim of
  one ECO round at most is not met. A reserve of free sites at placement
  was not tried.
- **Flat clock skew misses the planned figure.** `make clock-tree` holds
  bounds derived in the specification (Clock trees, Skew bounds) from
  52dc7f3 on: 0.8 ns over the partition and each copy, 1.0 ns over the
  top's own registers, 1.7 ns flat. The clean run of b077fee was judged
  with the earlier loose bounds (1.5 and 2.5 ns) and its sessions pass the
  new ones (0.676, 0.860 and 1.519 ns, slow corner). With the balance the
  tree stage plans, the flat skew would be about 1.1 ns; the routed top
  tree's 0.6 to 0.8 ns offset from the partitions makes it 1.5 ns. The
  flat bound allows that offset, so it does not hold the planned figure.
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
| `make ci` | the test command (`.ci/run` on a fresh clone with an empty HOME passed at d7030b4 in 839 s): model check, self-tests of the own checks' readers (`check-selftests`), unit benches, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
| `make test` | model check, both testbenches and the unit benches, with the patch and tile intervals at UF_QUEUE_DEPTH 4, 8 and 16 |
| `make signoff` | every level from an empty `build/` to GDS, the whole sign-off of both levels and the own checks, the partition's sign-off and own checks beside the top's flow (`make -j 4` inside); wall times of every stage in `build/stage_times.txt` |
| `make tile-close`, `make top-final` | the partition to GDS, views and LEF antenna figures (`build/tile_labeler/close`), the top to GDS (`build/region_extractor/final`) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlists with and without physical cells, SPEF (slow, typical, fast) and SDC of both levels in `build/handoff`, each read back once (doc/integration.rst) |
| `make outlines`, `make ir-share`, `make flat-timing`, `make clock-tree`, `make cell-breakdown`, `make antenna-strict`, `make check-selftests` | the project's own checks of what signoff does not measure |
| `make scan-tile`, `make scan-top`, `make xcheck-tile`, `make xcheck-top` | scan shift through every chain and the four-state reset check on the final netlists |
| `make bench-faults`, `make checks-faults`, `make fault-handoff`, `make lef-antenna-fault`, `make fault-clock-tree`, `make fault-antenna-strict` | each own check on a deliberately bad input, which must fail |
| `make bench-probes` | the reset-pulse probe below the specified pulse width |
| `make bench-schedule` | the cycle of each step after a patch's first beat, with patches paced at 2,560 cycles, for the specification's schedule (runs/region_extractor_schedule.rst) |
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
