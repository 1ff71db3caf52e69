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

![Final top of the run of c5c030d, whose placement and tree the clean run of 4acfdb8 repeats byte for byte; the ECO stage's split net differs only in its route: the four partitions, the parent banks in the middle of the spine, the record halves at its east end and the top's placed cells; wires, fill and decap left out (`make pictures`, flow/picture.tcl)](runs/region_extractor_cells.png)

## Status

**Both levels are signed off on the layout of the clean run of 4acfdb8
(release 1.2, tag `v1.2`).** `make signoff SIGNOFF_RECORD=--record` ran in
a fresh clone of 4acfdb8 with an empty `build/` (15 cores, openroad
sessions at 8 threads, no step by hand), 07:24:41 to 11:56:06 UTC on
2026-12-24, status 0 (runs/signoff_clean.rst, Clean run of 4acfdb8). The
commits after 4acfdb8 change records, documents and comments in
flow/top_backend.mk (not its recipes or stamp inputs), and add
scripts/stage_skew.tcl, a probe outside the build and CI.

- **Partition: SIGNOFF PASS**, 28 passed, final DEF cece2470.
- **Top: SIGNOFF PASS**, 29 passed: setup +0.082 ns slow, hold +0.028 ns
  fast, 109.64 mW at typical, die 7.7377e+06 um2 (2,815.68 x 2,748.06 um).
- **Every own check passes**: `outlines`, `ir-share`, `flat-timing`,
  `clock-tree` (top's own registers 0.931 ns at the slow corner against
  1.0 ns), `xcheck-top`, `scan-top`, `cell-breakdown`, `antenna-strict`,
  `scan-tile`, `xcheck-tile`.
- `signoff run --release` in the work tree on the run's databases, with
  the run's rows of runs/signoff.csv: partition SIGNOFF PASS (30 passed),
  top SIGNOFF PASS (31 passed).
- `signoff/pending` is empty. `.ci/run` on a fresh clone of fe10de7 with
  an empty HOME passed in 844 s.

The RTL was frozen at b696bd9 (doc/specification.rst, RTL freeze) and
changed once since, at b961aef (the top's `rx_pix_in` takes the threshold
pair of the edge that accepted a patch's first beat; testbench run
`thresh_boundary`, sign-off run `threshold`).

Earlier releases: `v1.0` (layout of b077fee) carries the threshold fault
that b961aef mends. `v1.1` (layout of c5c030d) is not signed off: its own
check `clock-tree` failed (1.103 ns) and its build carried stages over
from earlier clones. The cause was the ECO stage routing the split macro
clock net on every layer; 4acfdb8 routes it with the route stage's layers
(runs/signoff_clean.rst, Cause of the top's skew on the layout of
c5c030d).

No ECO script or patch outside the flow applies to any layout of this
design: every ECO is a stage of `make signoff`.

## Targets and results

Every figure is from the clean run of 4acfdb8 unless the row says
otherwise.

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition func setup +0.260 ns slow (the worst of all, reset recovery), +1.545 typical, +2.268 fast; shift +12.260 ns slow. Top func +0.082 ns slow, +1.521 typical, +2.124 fast; shift +8.756 ns slow; flat +0.082 ns slow | whole sign-off of each level; `make flat-timing` |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.038 ns fast, +0.059 typical, +0.063 slow; top +0.028 ns fast, +0.076 typical, +0.143 slow; flat +0.028 ns fast, +0.080 ns slow | same |
| patch interval at most 2,560 cycles | 2,288 cycles (workload, UF_QUEUE_DEPTH 16); 2,368 and 2,424 at depth 4 (`make bench-depths`, earlier runs) | top sign-off bench |
| tile interval at most 2,560 cycles; pixel read latency at most 4 | 2,144 cycles; 3 cycles | partition sign-off bench |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um, 14,831 placed cells | partition sign-off, `goals` |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um, 47,987 placed cells in sign-off's count | top sign-off, `make outlines` |
| coverage 90% of lines and branches | partition 100/100%; top 99.5/99.5% | sign-off coverage |
| mutants 85% caught, 70% in control logic | partition 96.7% and 100%; top 93.3% and 90% | sign-off mutants; survivors in tb/README.rst |
| static IR drop 3% per rail, shared | VDD 0.138% + 0.199% = 0.337%; VSS 0.115% + 0.288% = 0.403% | `ir`, `make ir-share` |
| DRC and LVS clean, no waiver | both levels: drc (top 2,268 s), lvs, antenna and routing pass; `antenna-strict` 64 markers, worst Ant.b 213.16 (accepted up to 220) | sign-off; `make antenna-strict` |
| power | partition 19.48 mW, top 109.64 mW at typical (81.20 mW of it in macros and partitions) | sign-off `power` |
| clock trees: skew 0.8 ns partition, 1.0 ns top's own registers, 1.7 ns flat | partition 0.676 ns slow; top clk 3.751 to 4.683 ns, 0.931 ns slow (0.556 fast), pclk 0.413 ns; flat 1.342 ns slow (0.763 fast); clock slew 119 ps at the top | `make clock-tree`, sign-off `clocks` |
| scan shift 25 MHz, full scan | top 11 chains, 4,449 shifts; partition passes | `make scan-top`, `make scan-tile` |
| no control output unknown after reset | both levels pass | `make xcheck-tile`, `make xcheck-top` |

## Open items

- **Top skew margin is 0.069 ns.** The ECO stage routes the split clock
  net of the low record SRAM again as a whole, and the reducer registers
  on it are clocked later than after the second pass (0.931 against
  0.856 ns). A split that keeps the routed wire was not tried.
- **The closure passes route their changes without the route stage's
  layers**: flow/eco_close.tcl sets no routing layers, as the ECO stage
  did before 4acfdb8. Found by reading; its cost was not measured.
- The closure passes lose setup in their own routes on weak cells with no
  stronger size; only the ECO stage's 11 setup buffers answer it. The
  first pass ends at -0.430 ns, the second reads -0.804 ns before sizing.
- Long closure round: 3,938, 1,981 and 533 s; the aim of one ECO round at
  most is not met.
- Hold margin rests on delay gates, not on the clock balance: the
  partitions' registers are clocked up to 0.538 ns before the top's at the
  slow corner.
- Antenna markers are accepted (64, Ant.b 200 to 213.16), not fixed.
- The top's tree arrives later as routed than the tree stage plans; the
  partitions' LEF blocks every layer over them and the estimate does not
  see the detours. The flat skew (1.342 ns) stays above the about 1.1 ns
  the tree stage plans.
- Surviving mutants are listed in tb/README.rst; the reset crossings need
  each reset pin low for at least 80 ns (doc/integration.rst).
- The picture above is of the c5c030d layout; it was not redrawn from
  the clean run of 4acfdb8.

## Using the repository

The project needs the tools of this machine kind: `signoff` (the project's
sign-off command, and the only judge of sign-off), Verilator 5, Icarus Verilog,
Yosys with the slang front end, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` on a fresh clone with an empty HOME passed at fe10de7 in 844 s): model check, self-tests of the own checks' readers (`check-selftests`), unit benches, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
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
