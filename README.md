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

![Final top of the clean run of 3fad7ad (SIGNOFF PASS at both levels, see Status): the four partitions, the parent banks in the middle of the spine, the record halves at its east end and the top's placed cells; wires, fill and decap left out (`make pictures`, flow/picture.tcl)](runs/region_extractor_cells.png)

## Status

The RTL is frozen at b696bd9 with the outlines of both levels
(doc/specification.rst, RTL freeze). Flow scripts stand as of 3fad7ad
(diodes at the top SRAMs' inputs in the route stage). 8f3fff1 and
fd4c97d add the composition of flat clock figures to the own
check `clock-tree`; later commits change documents and records only.

**Clean run of 3fad7ad** (`make signoff SIGNOFF_RECORD=--record` on a fresh
clone with an empty `build/`, 15 cores, openroad sessions at 8 threads, no
step by hand; started 15:41 UTC, `make signoff` ended 20:37 after 4 h 56 min,
status 2 for the one failing own check):

- **Partition: SIGNOFF PASS**, 28 checks passing (`lock` is not
  applicable in a clone). Final DEF checksum cece2470, the same as in the
  clean runs of efdf2e7, fa69757, 2e4ef69 and 4acb01b. Own checks
  `scan-tile` and `xcheck-tile` pass. `signoff run --release` on this
  run's partition databases in the work tree: SIGNOFF PASS, 30 passed
  (19:05 to 19:13 UTC).
- **Top: SIGNOFF PASS**, 29 checks passing, among them slack (setup
  +0.104 ns slow, hold +0.009 ns fast), electrical, drc (1,939 s), lvs,
  antenna, ir, clocks, levels and goals. Three closure passes after the
  route.
- Own checks: `outlines`, `ir-share`, `clock-tree` (as of 3fad7ad),
  `cell-breakdown`, `scan-top`, `xcheck-top`, `scan-tile`, `xcheck-tile`
  and `antenna-strict` pass; **`flat-timing` fails**: flat hold at the slow
  corner is -0.0005 ns (printed -0.001) on `u_tile_nw/u_pixbuf/px_ready`
  into `u_pix_in/tile_ready[0]`, where the top's own figure is +0.025 ns.
- `antenna-strict` passes with accepted markers: the bank 0 marker (251.8
  at Metal5) is gone with the SRAM-input diodes, and 86 markers on six
  nets remain at ratios of 200.04 to 203.83 against 200, which the check
  accepts as the sign-off command's notes on this deck allow (up to 220,
  `signoff help closing`, ihp-sg13g2). They are listed in Open items.
- The own check `clock-tree` with the composition of flat figures from the
  levels, run after the clean run on its sessions (the partition's four
  sessions again, read without the clock port's driving cell as its
  timing views are written): passes; flat and composed register arrivals
  agree within 0.045 ns (slow) and 0.017 ns (fast). Its first form
  (8f3fff1) kept the driving cell in the partition's session and failed by
  0.16 to 0.18 ns at the slow corner; that was the check's error, not the
  design's.

So both levels have SIGNOFF PASS from one clean run, and the design is
**not signed off** in the specification's sense, since an own check fails
(flat hold by half a picosecond). **Release 1.0 is not declared.** The top's
`signoff run --release` and `make handoff` were not run on this run's
databases; they passed on those of the 4acb01b run (see runs/signoff_clean.rst).

Every figure below names the run that gave it.

## Targets and results

Partition figures are from the clean runs of efdf2e7, fa69757, 2e4ef69,
4acb01b and 3fad7ad, which built the same final DEF. Top figures are from
the clean run of 3fad7ad ("3fad7ad", SIGNOFF PASS; flat hold fails by
0.0005 ns).

| target (block implementation specification) | measured | from |
|---|---|---|
| core clock 100 MHz at slow 1.08 V 125 C, 5% derate, 0.3 ns setup uncertainty | partition, func: setup +0.458 ns slow, +1.783 ns typical, +2.504 ns fast; reset recovery +0.260 ns slow (the worst of all). Shift (25 MHz): +12.458 ns slow. Top (3fad7ad): +0.104 ns slow, +1.557 ns typical, +2.126 ns fast; reset recovery +4.223 ns slow; flat +0.104 ns slow | whole sign-off of each level, clean run of 3fad7ad; `make flat-timing` |
| hold at the fast corner, 0.05 ns uncertainty | partition +0.038 ns fast, +0.059 ns typical, +0.063 ns slow, both modes. Top (3fad7ad): +0.009 ns fast, +0.033 ns typical, +0.025 ns slow; flat +0.001 ns fast, **-0.0005 ns slow** (fails, Open items) | same; `make flat-timing` in the clean run of 3fad7ad |
| patch interval at most 2,560 cycles at 64 labels a tile, down to UF_QUEUE_DEPTH 4 | 2,288 (workload) and 2,352 (comb) at UF_QUEUE_DEPTH 16; 2,336 and 2,392 at 8; 2,368 and 2,424 at 4 | top sign-off bench (depth 16); `make bench-depths` (4, 8, 16) |
| tile interval at most 2,560 cycles | 2,144 | partition sign-off bench, clean run |
| pixel read latency at most 4 cycles | 3 on the read-back port; 3 on the labeling path (address register to the block register, `make bench-tile`) | partition sign-off bench, clean run; tb/README.rst |
| partition outline, 52% utilization | 1,372.80 x 1,005.48 um die (goal on `die_area_um2` passes) | clean run, `goals` and `placement` |
| top outline near-square, channels at most 30 um | 2,815.68 x 2,748.06 um (aspect 1.025), spine 699.30 um, channels 29.76 um | floorplan stage of the clean run |
| partition size (estimate 14,000 placed cells) | 14,835 placed without fill and decap, and 14,312 decap cells; 9,007 synthesized (8,114 without ABC's buffers) | clean run; the breakdown by kind is of the clean run of a3db455 (14,848 cells, doc/specification.rst, Placed cells by kind) |
| top own size (estimate 16,000 placed cells) | 28,786 synthesized (26,076 without ABC's buffers); 46,742 placed without decap and fill (16,396 logic, 9,200 flops, 445 clock gates, 3,040 clock tree, 128 balance cells, 2,275 hold gates, 12,449 repair buffers, 886 ties, 1,923 diodes), and 15,095 decap cells | `make cell-breakdown` in the clean run of 3fad7ad |
| coverage 90% of lines and branches | partition 100/100% (794 lines, 304 branches); top 99.5/99.5% (2141 of 2151 lines, 873 of 877 branches; 3fad7ad) | sign-off coverage, clean runs |
| mutants 85% caught, 70% in control logic | partition 29/30 and 20/20 (clean run); top 28/30 and 18/20 (3fad7ad) | sign-off mutants; survivors in tb/README.rst |
| static IR drop 3% per rail, shared between levels | partition 0.138% (VDD), 0.115% (VSS) with ideal supplies at its TopMetal1 pins; top 0.106% and 0.125% (3fad7ad); sums 0.244% and 0.240% | clean runs, `ir` and `make ir-share` |
| DRC and LVS clean (IHP, no waiver) | partition: 0 DRC violations (862 rules), LVS clean, 0 antenna faults; top (3fad7ad): `drc` (1,939 s), `lvs`, `routing` and `antenna` pass; the own check `antenna-strict` passes with 86 markers on six nets at ratios 200.04 to 203.83 accepted (up to 220 as the sign-off command's notes allow; open items) | clean runs |
| power | partition 19.48 mW at typical on the `random` run; top 108.6 mW at typical on the `workload` run, 81.2 mW of it in the macros and partitions (3fad7ad) | clean runs |
| clock trees | partition clk, from its port without a driver (as its timing views): 1.598 to 2.274 ns (skew 0.676 ns) slow, 0.716 to 1.114 ns (0.399 ns) fast. Top clk: 3.756 to 4.664 ns (0.908 ns) slow, 1.646 to 2.149 ns (0.503 ns) fast; pclk 0.210 / 0.133 ns. Flat clk over 18,844 registers: 3.109 to 4.664 ns (1.555 ns) slow, 1.357 to 2.149 ns (0.792 ns) fast; the partitions' registers 0.57 to 0.81 ns (slow) and 0.23 to 0.40 ns (fast) earlier than the top's mean. Composed from the levels: 1.580 ns slow and 0.796 ns fast, each copy's arrivals within 0.045 ns of flat. Clock slew 116 ps at typical (150 allowed) | `make clock-tree` (with the composition, rerun on the sessions of the clean run of 3fad7ad) and sign-off `clocks` |
| scan shift 25 MHz, full scan | partition: passes on the clean run's final netlist; top: 11 chains, 4,417 shifts, passes (3fad7ad) | `make scan-tile`, `make scan-top` |
| no control output unknown after reset (four-state) | partition and top pass on the final netlists of the clean run of 3fad7ad | `make xcheck-tile`, `make xcheck-top` |

## Open items

- **Flat hold fails by half a picosecond** (`flat-timing`, clean run of
  3fad7ad): at the slow corner, flat, `u_tile_nw/u_pixbuf/px_ready` into
  `u_pix_in/tile_ready[0]` holds by -0.0005 ns, where the top's sign-off
  reads +0.025 ns on the partition's timing view; the 4acb01b run had the
  same gap (flat 25 ps worse at the slow corner) and passed by 11 ps. The
  closure passes judge hold on the partition's view only. Planned fix:
  the top's closure passes take the flat-minus-level difference as hold
  margin on endpoints fed by partition outputs, or judge them on flat
  timing; not made, needs a new clean run.
- **Antenna markers accepted, not fixed.** `antenna-strict` (clean run of
  3fad7ad, 1,220 s) passes with 86 markers on six nets, all Ant.b at
  ratios of 200.04 to 203.83 against 200: the partition's net
  `u_pixbuf/net6792` (200.04 at Metal3, 8 gates, as in every run since
  1865534) and five top nets of 2 gates each (203.83 at Metal4 at
  (1248.2, 1106.7), 203.45 at Metal3 at (1104.2, 1552.8), 203.09 at Metal3
  at (1416.7, 2669.7), 200.54 at Metal3 at (1424.2, 1696.3), 200.22 at
  Metal4 at (1969.1, 1384.6) um), which were not matched to nets. The
  check accepts an Ant.b ratio up to 220, since the sign-off command's
  notes on this deck say such a ratio may stand (`signoff help closing`,
  ihp-sg13g2); anything over 220, any other rule and any marker without a
  ratio fail it (`make check-selftests`). The kit's deck and signoff's
  `antenna` pass all of them. The 251.8 marker inside parent bank 0 of the
  4acb01b run is gone: 3fad7ad puts a diode beside each cell-driven input
  of the top SRAMs (191 diodes). Both levels' detailed routes still need
  antenna repair rounds after them, and partition-edge diodes stay at the
  top (1,312), since the installed OpenROAD ignores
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
  on three closure passes: flat hold was +0.002 ns in the 4acb01b run and
  -0.0005 ns in the 3fad7ad run. In the 3fad7ad run the top's tree read
  3.681 ns mean (skew 0.585 ns) on the global routes and 4.188 ns (0.908 ns)
  at sign-off, slow corner.
- **Top closure round.** Three passes (1,066, 383 and 215 changed cells in
  the 4acb01b run; 3,124, 4,765 and 1,884 s in the 3fad7ad run, whose
  second pass changed 686 cells and needed an antenna round); legalization
  in the packed reducer still shifts neighbours up to 155 um.
  A reserve of free sites at placement was not tried.
- **Clock-tree bounds.** `make clock-tree` still holds the first, loose
  bounds (1.5 ns within a level, 2.5 ns flat); the clean run of 3fad7ad
  measured 0.908 ns at the top, 0.681 ns in the partition and 1.555 ns flat
  at the slow corner. The flat figures are now also composed from the
  levels (each copy's clk-pin arrival in the top plus the partition's
  tree) and must agree within 0.1 ns (they agree within 0.045 ns).
  Reasoned bounds on skew itself were not set.
- **Release 1.0 is not declared**: the own check `flat-timing` fails on
  the clean run of 3fad7ad. The release runs and `make handoff` of both
  levels passed on the clean run of 4acb01b, and the partition's release
  run on the 3fad7ad run.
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
| `make ci` | the test command (`.ci/run` on a fresh clone with an empty HOME passed at 8f3fff1 in 880 s): model check, self-tests of the own checks' readers (`check-selftests`), unit benches, sign-off function checks of both levels (lock, design, bench, coverage, mutants), early constraint checks of both levels, and the partition flow through global placement with the floorplan check |
| `make test` | model check, both testbenches and the unit benches, with the patch and tile intervals at UF_QUEUE_DEPTH 4, 8 and 16 |
| `make signoff` | every level from an empty `build/` to GDS, the whole sign-off of both levels and the own checks, the partition's sign-off and own checks beside the top's flow (`make -j 4` inside); wall times of every stage in `build/stage_times.txt` |
| `make tile-close`, `make top-final` | the partition to GDS, views and LEF antenna figures (`build/tile_labeler/close`), the top to GDS (`build/region_extractor/final`) |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlists with and without physical cells, SPEF (slow, typical, fast) and SDC of both levels in `build/handoff`, each read back once (doc/integration.rst) |
| `make outlines`, `make ir-share`, `make flat-timing`, `make clock-tree`, `make cell-breakdown`, `make antenna-strict`, `make check-selftests` | the project's own checks of what signoff does not measure |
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
