=========================================
make signoff from a clean clone (a3db455)
=========================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of a3db455
with an empty ``build/``, with no step run by hand, on this machine (15
cores, 48 GB). Every openroad session runs 8 threads; inside, ``make -j 4``
runs the partition's sign-off (``-j 6``) and its own checks beside the
top's flow. A first clean run of 33ec942 was stopped after the partition's
route, when the stage-by-stage build of the same flow failed the
partition's clock slew check (below), and the run was started again on
a3db455 with the fix.

Partition
=========

Stage wall times (``build/stage_times.txt``; the synthesis and GDS steps
are not openroad sessions and show only in the gaps)::

   15:50:15 make signoff started at a3db455
   1_synth 1 s, 2_scan 1 s, 2_floorplan 2 s, 3_global 28 s, 3_place 26 s, 4_cts 51 s
   5_route 1,212 s (two antenna repair rounds after the detailed route)
   5_extract 7 s, close/5_close1 763 s, 5_extract1 7 s, close/5_close2 325 s
   close/6_final 20 s, views 9 + 8 + 8 s
   16:32:01 partition views written (42 minutes from the start)

Tree, route and closure round::

   cts: 15 clock leaves split
   cts: 34 clock leaves moved to their loads
   cts: slow corner setup 0.220 ns, hold 0.080 ns, register clock arrival 1.797 to 2.197 ns (mean 2.045)
   route: global route, slow corner setup 0.201 ns, fast corner hold 0.011 ns
   decap: 15371 cells, 690.5 pF, in 40% of 456739 um2 of free sites
   route: 0 antenna violations after 2 repair rounds
   close: 5_close1 before, setup 0.249 ns slow (typical 1.548, fast 2.271), hold -0.014 ns fast (slow -0.059), 5 slew, 16 capacitance violations
   close: 5_close2 after 2 delay gates, setup 0.248 ns slow (typical 1.549, fast 2.273), hold 0.026 ns fast (slow 0.045), 0 slew, 0 capacitance violations
   final: 14848 cells without fill and decap, 15371 decap cells, 0 antenna violations
   lef_antenna: 105 pins with gate area, 0.1092 to 2.9016 um2, 1 of them 0 (test_mode)
   lef_antenna: 250 pins with diffusion area, 0.2992 to 0.7086 um2

Whole sign-off (``signoff run signoff/tile_labeler.toml -j 6 --record``,
868 s)::

   SIGNOFF PASS tile_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_tile_interval_cycles=2144 bench_pixel_read_latency_cycles=3 synth_cells=9007 die_area_um2=1.3803e+06 core_area_um2=1.3604e+06 cell_area_um2=3.3884e+05 wire_length_um=1.326e+06 power_mw=19.436 period_ns=10 setup_slack_ns=0.25623 hold_slack_ns=0.026516 timed_endpoints=15762 exceptions=4 excepted_endpoints=0

``lock`` is not applicable in the clone, which has no locked copy beside
it. In the work tree, ``signoff run ... --only lock`` passes at both levels
on the same limits files. Both own checks of the partition, ``make
scan-tile`` and ``make xcheck-tile`` on the final netlist, pass.

Against the partition's earlier sign-off (flow of 5dee46e, two ECO rounds
and a two-pass closure round after the route):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - flow of 5dee46e
     - clean run of a3db455
   * - setup, slow corner
     - +0.045 ns
     - +0.256 ns
   * - hold, fast corner
     - +0.056 ns
     - +0.027 ns
   * - extracted setup after the route, on sign-off's constraints
     - -0.556 ns (53 slew, 55 capacitance pins over)
     - +0.249 ns (5 slew, 16 capacitance pins over)
   * - repair after the route
     - two ECO rounds on ``repair_timing``, then two closure passes
     - two closure passes (sizing, delay gates, leaf moves)
   * - power, typical
     - 19.21 mW
     - 19.44 mW
   * - placed cells without fill and decap
     - 14,950
     - 14,848 (and 15,371 decap cells)

The first clean run and the stage-by-stage build
================================================

The stage-by-stage build of 33ec942's partition flow (the same up to the
tree stage) failed ``clocks`` at sign-off::

   FAIL  clocks       8 of 10 items passed, 133 s
           fail slew/func/typ_1p20V_25C: 400.97 ps (at most 150), u_feat/result[77]$_DFFE_PP_/CLK; 21 of 2509 pins over

The leaf buffer of ``u_feat/result[77]`` and six other registers stood at
(393.6, 306.2) um and its loads at (162 to 304, 93 to 119) um, across the
SRAM column. The ECO rounds that 33ec942 removed used to move such leaves;
a3db455 moves every leaf that stands more than 50 um outside its loads' box
in the tree stage (``flow/clock_leaves.tcl``, 34 in the partition), and the
closure round does the same for a leaf over 0.14 ns at the typical corner.
The partition's floorplan, global placement, placement and tree stages of
the clean run give the same DEF checksums as the same stages of the work
tree at a3db455 (1ce02f8d, d05da577, 839f68a4, 6838646e). The third clean
run (cecbbd6, whose partition inputs have the same content as a3db455's)
built the partition again in another clone: its routed database and the
first closure pass give the same DEF checksums as the second run's
(6ad328c5 after the route, 136fd5c2 after the first pass), the final DEF
is byte for byte the same (2c197fee), and the route's parasitics differ
only in the SPEF's date line. The GDS files differ in their bytes, which was
not followed further. The third run's partition sign-off ends SIGNOFF PASS
with the same figures as the second's, but for power (19.442 against
19.436 mW), which comes from sign-off's own activity run on equal
databases. Its top then went through the same passes of detailed routing
as the work-tree trial of the same route script, with the same violation
count after each of the first nine (22206, 4086, 3342, 596, 533, 514, 499,
491, 486), which points to the top's floorplan, placement, tree and global
route repeating too; their databases were not compared.

Top
===

The top's stages started at 16:32, as soon as the partition's views
were written, beside the partition's sign-off::

   16:32 synthesis (before) and floorplan 10 s, 3_global 126 s, 3_place 105 s, 4_cts 225 s
   place: slow corner WNS 0.293 ns, TNS 0.000 ns
   cts: 44 clock leaves split
   cts: 539 clock leaves moved to their loads
   cts: after repair, slow corner, clk at the top's registers 3.929 ns, inside the partitions 3.884 ns
   cts: slow corner setup -0.288 ns, hold 0.083 ns
   cts: slow corner clk latency 3.929 ns (3.608 to 4.302), skew 0.694 ns, 8808 registers
   cts: fast corner clk latency 1.990 ns (1.767 to 2.192), skew 0.425 ns, 8808 registers
   route: 1311 diodes at the partition edges
   route: global route, slow corner setup -0.489 ns, fast corner hold -0.112 ns before repair
   route: global route, slow corner setup -0.105 ns (TNS -0.383), hold 0.199 ns
   route: global route, fast corner setup 1.889 ns (TNS 0.000), hold 0.043 ns
   decap: 18778 cells, 789.7 pF, in 40% of 528234 um2 of free sites

Global routing had no overflow (Metal2 61.5%, Metal3 57.0%, Metal4 38.5%,
Metal5 33.9% used). Setup at global route, -0.105 ns on the flow's
constraints (15% data derate), compares with -0.372 ns of the second build
before its ECO rounds, and the crossbar's request registers are no longer
among the worst paths. Antenna repair with diodes only left 25 nets over
the rule after its five iterations on the global routes.

Detailed routing is where the top's time goes. Violations and wall time
of each pass, in the clean run and in the stage-by-stage build of the same
flow in the work tree::

   clean run:     22939 6:23, 4940 4:44, 4306 5:40, 1627 4:59, 1500 1:59, 1448 1:45, 1380 1:38,
                  1334 1:17, 1296 2:22, 1186 6:27, 875 7:21, ...
   stage by stage: 27571 9:27, 6293 6:35, 5697 6:16, 1999 4:20, 1788 1:18, 1728 1:14, 1670 1:56,
                  1645 1:32, 1541 2:25, 1457 6:16, 905 6:31, 668 16:00, 588 19:04 (stopped)

After the tenth pass the router works on a few hundred violations with one
or two threads busy, 6 to 19 minutes a pass. A copy of the stage-by-stage
route with a DRC report after every pass (``detailed_route
-drc_report_iter_step 1``) put 2,079 of the 9,375 violations after the
first pass as Metal5 shorts, and 1,646 of those inside the outlines of
the two parent banks (x 771 to 1,108 and 1,308 to 1,644 um, y 1,255 to
1,492 um), most on the union-find's and top-level nets. The banks
are turned, so their 40 supply pins per bank run east to west on Metal4
every 5.6 um, and the top's grid crosses them with TopMetal1 stripes every
20 um through a via stack at each crossing, about 700 stacks per bank. Each
stack has a Metal5 pad that cuts the Metal5 tracks above a pin, which
global routing counts as free, since a track is blocked only in the gcell
of the pad. The report after later passes was not reached before the copy
was stopped.

The clean run of a3db455 was stopped at 18:14 in its thirteenth pass (644
violations), after 80 minutes of detailed routing, to start a third clean
run with the fix below (cecbbd6).

The fix takes the TopMetal1 stripes over the banks from 20 to 60 um apart
(a third of the via stacks) and tells global routing that half of Metal5
over each bank is lost (``set_global_routing_region_adjustment`` on the
banks' outlines). Tried in a work tree from the same partition views, the
top's placement and tree came out as in the clean run (placed WNS
+0.293 ns, tree -0.288 ns), and then::

   route: global route, slow corner setup -0.593 ns, fast corner hold -0.145 ns before repair
   route: global route, slow corner setup -0.067 ns (TNS -0.078), hold 0.125 ns
   route: global route, fast corner setup 1.889 ns (TNS 0.000), hold 0.034 ns
   detailed route: 22206 7:20, 4086 4:57, 3342 6:00, 596 3:28, 533 1:00, 514 1:00, 499 1:01,
                   491 0:52, 486 1:31, 467 5:50, 438 6:39, 383 12:12, 379 17:43, ...

Global routing again had no overflow (Metal5 34.0% used). A copy with a
DRC report after every pass counts 92 Metal5 shorts inside the banks'
outlines after the first pass, against 1,646 before the fix (6,035
violations in all, against 9,375). From the fourth
pass the router has less than half the violations of the clean run
(596 against 1,627), but from the tenth pass on it again spends six to eighteen
minutes a pass on a few hundred violations, so the fix removes the shorts
over the banks but not the tail.

The per-pass reports of that copy show where the rest lie. From the fourth
pass to the seventh the count stays between 565 and 512, and nearly all of
them sit over the east halves of the two record SRAMs (x 2,400 to 2,700 um,
at y 1,100 to 1,200 and 1,500 to 1,600 um): Metal4 shorts between
top-level signal nets and the SRAMs' VSS and VDD pins, and TopMetal1
spacing faults beside them::

   drc.rpt-7.rpt 512
     types [(('Short', 'Metal4'), 172), (('Metal Spacing', 'TopMetal1'), 134), (('Short', 'TopMetal1'), 87), ...]
     100um bins [((2500, 1500), 159), ((2500, 1100), 88), ((2600, 1500), 81), ((2600, 1100), 64), ((2400, 1500), 44), ...]
   Short Metal4 2526.1400 1580.7350 2526.3400 1602.8200 net:VSS net:net15125

The signal wires run up through the gaps that the SRAM abstract leaves in
its Metal4 obstructions and short on the upright supply pins. They belong
to nets between the spine and the east partitions' pins, which lie over the
record halves, so they cross the halves upright. A full blockage on Metal1
to Metal4 over the two record SRAMs, as the partition's route stage puts
over its own SRAMs (8080d40), made it worse in a trial on the same
databases: 756 violations after the fifth pass against 550, 749 of them
over the records, now Metal4 shorts on the blockage and TopMetal1 shorts
and spacing faults between the crossing nets, and global routing read the
same Metal4 resources as before, so it still sent those nets across. The
blockage was taken out again. Global routing has to see the halves as
closed to upright wires below TopMetal1 (a region adjustment on Metal2 and
Metal4 over them), so that it takes those nets round through the bands
beside the halves, or the east partitions' pins have to leave the span of
the halves; neither was tried.

Clean runs of 0130509 to fa69757
================================

Four more clean runs were started in this round, each on a fresh clone of
the committed head with an empty ``build/``:

.. list-table::
   :header-rows: 1

   * - commit
     - partition
     - top
   * - 0130509
     - SIGNOFF PASS (views in 30 minutes)
     - stopped in the route stage by hand once a work-tree trial of the
       same route had shown the closure round's legalization fault
   * - a61beb8
     - stopped in the route stage
     - not reached; the trial's closure round then moved a bank address
       buffer 441 um
   * - efdf2e7
     - SIGNOFF PASS, 28 passing, views in 28 minutes
     - stopped in the route stage (DPL-0036, a hold buffer in the north
       channel keep-out)
   * - fa69757
     - SIGNOFF PASS, 28 passing; views in 26 minutes, final DEF equal to
       efdf2e7's
     - stopped by the route stage's gate: -0.670 ns setup at global route
       on the flow's constraints

Partition stages of the efdf2e7 run (``build/stage_times.txt``)::

   22:52:39 make signoff started at efdf2e7
   1_synth 1 s, 2_scan 0 s, 2_floorplan 1 s, 3_global 42 s, 3_place 20 s, 4_cts 32 s
   5_route 849 s, 5_extract 5 s, close/5_close1 436 s, 5_extract1 4 s, close/5_close2 213 s
   close/6_final 16 s, views 6 + 5 + 5 s
   23:20:17 partition views written (28 minutes from the start)

The closure round of efdf2e7 clears decap round the cells that it changes
before legalizing them. In the partition that removed 1,017 and 42 decap
cells in its two passes, and its changed cells moved at most 25 um (up to
70.5 um before)::

   close: 1017 decap cells removed within 20 um of the changed cells, which moved at most 25.01 um
   final: slow corner setup -0.186 ns, hold 0.063 ns, clock latency 2.072 ns (1.804 to 2.485), skew 0.681 ns
   final: fast corner setup 2.096 ns, hold 0.038 ns, clock latency 0.909 ns (0.782 to 1.182), skew 0.400 ns
   final: 14835 cells without fill and decap, 14312 decap cells, 0 antenna violations
   SIGNOFF PASS tile_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.3876e+05 wire_length_um=1.335e+06 power_mw=19.481 period_ns=10 setup_slack_ns=0.25983 hold_slack_ns=0.03751 ...

Against the clean run of a3db455, fast-corner hold went from +0.027 to
+0.038 ns and setup from +0.453 to +0.458 ns (recovery +0.256 to
+0.260 ns); the decap fell from 15,371 cells to 14,312. ``make scan-tile``
and ``make xcheck-tile`` pass. The partition's final DEF of the fa69757
clean run has the same checksum as efdf2e7's (cece2470); the two commits
differ only in the top's route and closure scripts.

The top of the fa69757 run
==========================

The top's tree on the partition views of efdf2e7 came out 0.34 ns later
than the partitions' registers at the slow corner, with 0.8 ns of skew at
both corners, where the same script on the views of cecbbd6 had matched
them within 0.05 ns::

   fa69757: cts: after repair, slow corner, clk at the top's registers 4.228 ns, inside the partitions 3.893 ns
   fa69757: cts: slow corner clk latency 4.228 ns (3.851 to 4.656), skew 0.805 ns, 8808 registers
   fa69757: cts: fast corner clk latency 2.135 ns (1.834 to 2.609), skew 0.774 ns, 8808 registers
   cecbbd6: cts: after repair, slow corner, clk at the top's registers 3.929 ns, inside the partitions 3.884 ns
   cecbbd6: cts: fast corner clk latency 1.990 ns (1.767 to 2.192), skew 0.425 ns, 8808 registers

The partition views differ only a little (partition clock latency 2.072
against 2.068 ns at the slow corner), so the top's tree is far more
sensitive to its inputs than its own figures suggest. At global route the
repair then left -0.670 ns (TNS -6.737 ns) on the flow's constraints,
from the union-find queues into the crossbar's request registers, a path
launched 0.85 ns after its capture clock and carrying two hold gates of
0.7 and 0.8 ns, and the route stage stopped at its gate (-0.5 ns). The new
fallback of the route stage's legalization placed the hold buffer of
``apb_paddr[3]`` that had stopped the efdf2e7 run. Neither the cause of
the tree's spread nor a fix was tried in this round.

Clean run of 2e4ef69
====================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of 2e4ef69 with
an empty ``build/`` (same machine, 8 threads a session). Two earlier clean
clones of this session, of 550ee27 and 882b949, were stopped during the
partition's first stages when their closure-round changes were revised,
and a third start would have stopped at the top's route gate (the
work-tree trial of its tree, with the scripts of 882b949, read -0.717 ns
there); 2e4ef69 carries the fix for that gate. No step was run by hand.
Stage wall times (``build/stage_times.txt``)::

   02:45:16 make signoff started at 2e4ef69
   partition: 3_global 41 s, 3_place 23 s, 4_cts 30 s, 5_route 902 s,
              close/5_close1 434 s, close/5_close2 244 s, 6_final 16 s, views 6 + 4 + 5 s
   03:14:23 partition views written (29 minutes from the start)
   03:26:16 partition sign-off ended (beside the top's flow)
   top:       3_global 128 s, 3_place 79 s, 4_cts 262 s, 5_route 3,171 s,
              5_extract 21 s, close/5_close1 2,825 s, final/6_final 82 s
   05:04:14 top GDS written
   05:42:19 top sign-off ended (38 minutes; drc 2,269 s of it)
   05:51:28 top own checks ended but antenna-strict
   06:07:17 make signoff ended, status 2 (12,121 s)

Verdicts::

   SIGNOFF PASS tile_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL region_extractor (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, faults, record
   FAIL  electrical   15 of 19 items passed
     fail slew/func/slow_1p08V_125C: 7 pins over; worst u_union_find/u_xbar/_0935_/A 3.728 ns (at most 2.507), u_union_find/g_tile[0].u_queue/_203_/Y 3.719 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_seam/entry[5]$_DFFE_PN0P_/Q 300.6 fF (at most 300)
   FAIL  slack        39 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.046396 ns (at least 0), u_union_find/g_tile[3].u_queue/read_pointer[2]$_DFFE_PN0P_/Q to u_union_find/g_tile[0].u_queue/count[3]$_DFFE_PN0P_/D; 2 of 19430 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.074226 ns (at least 0), u_tile_se/edge_last to u_seam/in_last[3]$_DFFE_PN0P_/D; 55 of 19123 endpoints miss, by 0.9815 ns in all
   OWN PASS: scan-tile, xcheck-tile, outlines, ir-share, cell-breakdown, clock-tree, xcheck-top, scan-top
   OWN FAIL: flat-timing (setup -0.046 ns slow, hold -0.089 ns fast, flat)
   OWN FAIL: antenna-strict (1,344 s on the merged top GDS)
     Ant.b_Metal5         260.893      200.0      2  1066.838 1378.460
     Ant.b_Metal3         200.042      200.0      8  835.600 734.540
     antenna-strict: 46 markers in 5 of 31 rules

Every other check of the top passes, among them drc, lvs, routing,
antenna, ir (0.106% VDD, 0.125% VSS), power (108.5 mW), clocks (clock
slew 101 ps at typical), levels and goals. The partition's final DEF has
checksum cece2470 again, as in the clean runs of efdf2e7 and fa69757, and
its figures are those of those runs; ``runs/signoff.csv`` did not change
for it. The top's rows in the clone's ``runs/signoff.csv`` come from a
failed run and were not taken into the repository.

Determinism. The top's ``3_place.odb`` and ``4_cts.odb`` of this run are
byte for byte the same as those of the work-tree trial of 2e4ef69's tree
and route scripts on the placement of the fa69757 clean run (md5 adeb5c3b
and 50d2aafa), so the top's placement repeats across three builds of two
commits with the same placement inputs, and its tree across two builds in
separate folders. The route stage's report, the closure round's lines and
sign-off's faults of this run are the same, line for line, as those of
that trial (``region_extractor_close.rst``).

Where the top's route and closure went:

- global route, flow's constraints: setup +0.013 ns slow, hold -0.037 ns
  fast; the gate passed. Clock skew on the global routes 0.723 ns slow.
- detailed route: 0 violations after 7 passes, then three antenna rounds;
  3,171 s for the whole route stage. Decap 19,272 cells (811 pF) before the
  detailed route.
- closure round, on the route's extraction: setup -1.628 ns, hold
  -0.183 ns, 25 slew and 12 capacitance pins; after its electrical step,
  31 resized cells and 185 delay gates, setup +0.056 ns and hold -0.109 ns
  on its own estimate, with 1,066 changed cells to legalize among packed
  logic (3,355 neighbours freed, 827 shifted, up to 118 um).

The Metal3 row is the partition's known net ``u_pixbuf/net6792``. The
Metal5 row is new: two gates at a point inside the outline of parent bank
0, 41 um inside its east edge; the net was not identified (README, Open
items).

The run's wall time to both verdicts was 2 h 57 min, and 3 h 22 min (12,121 s, ``make signoff`` ended with status 2) to the
last own check (antenna-strict, which ran beside other work), within the 5.5-hour aim for a whole
rebuild; it ends without a top sign-off. The second closure pass that
a875f0e adds was not part of this run.

Started again in the same clone (47b9633)
=========================================

After the work-tree trials of the second and third closure passes, the
clone of the 2e4ef69 run was advanced to the repository's head and
``make signoff SIGNOFF_RECORD=--record`` started again in it, with no step
by hand; the content stamps keep every stage whose inputs did not change.
A first start at 7d8ca33 (06:37:27) found the top's tree script changed
(a comment added in bf0a8de) and began the tree stage again; it was
stopped within a minute, the comment was taken back in 47b9633, and the
run started again at 06:40:58. Every stage up to the top's first closure
pass was then unchanged (``4_cts.odb`` still 50d2aafa; the stopped session
had overwritten ``4_cts.log``), and the run went on from ``top-close2``.
This is not a run from an empty ``build/``.

The run started again at 47b9633 was ended, with every other process, by a
machine restart during its second closure pass, and gave no result. Its
build was lost with the machine.

Clean run of 4acb01b
====================

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of 4acb01b (flow
scripts of 7d8ca33 and 47b9633) with an empty ``build/``, on this machine
(15 cores, 48 GB, 8 threads a session), no step by hand. Stage wall times
(``build/stage_times.txt``)::

   07:53:09 make signoff started at 4acb01b
   partition: 3_global 18 s, 3_place 20 s, 4_cts 31 s, 5_route 808 s,
              close/5_close1 360 s, close/5_close2 219 s, 6_final 14 s, views 6 + 5 + 4 s
   08:18:34 partition views written (25 minutes from the start)
   top:       3_global 70 s, 3_place 73 s, 4_cts 216 s, 5_route 2,834 s,
              close/5_close1 2,717 s, close2/5_close2 3,089 s,
              close3/5_close3 1,682 s, final/6_final 63 s
   11:18:53 top final database written (GDS after it)
   about 12:05 top sign-off ended (drc 2,037 s, ir 678 s, mutants 788 s)
   12:15:20 make signoff ended, status 2 (4 h 22 min; antenna-strict fails)

Verdicts::

   SIGNOFF PASS tile_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS region_extractor: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... power_mw=108.53 period_ns=10 setup_slack_ns=0.057162 hold_slack_ns=0.014291 timed_endpoints=56883
   OWN PASS: scan-tile, xcheck-tile, outlines, ir-share, flat-timing, clock-tree, cell-breakdown, scan-top, xcheck-top
   OWN FAIL: antenna-strict (klayout 1,193 s on the merged top GDS)
     Ant.b_Metal5         251.812      200.0      2  1066.838 1378.460
     Ant.b_Metal3         200.042      200.0      8  835.600 734.540
     antenna-strict: 46 markers in 5 of 31 rules

Flat timing (``make flat-timing``, signoff's netlists and parasitics of
both levels)::

   func   slow_1p08V_125C  setup  all    0.057    0.057   0.260    0.000
   func   slow_1p08V_125C  hold   all    0.011    0.036   0.063    -0.025
   func   fast_1p32V_m40C  hold   all    0.002    0.014   0.038    -0.012

(columns: flat, top, partition, flat minus the worse level, in ns). Flat
hold is 12 ps worse than the top's own figure at the fast corner and
25 ps at the slow corner; it passes by 2 ps.

The partition's final DEF has checksum cece2470 again. The top went
through the same lines as the clean run of 2e4ef69 and the work-tree
trials of the second and third passes: global route setup +0.013 ns,
0 violations and three antenna rounds after detailed routing; first pass
-1.628 ns setup and -0.183 ns hold before, 1,066 changed cells; second
pass -0.046 / -0.074 ns before, 383 changed cells, neighbours shifted up to
100 um; third pass +0.063 / -0.011 ns before, 215 changed cells, a
neighbour shifted 155 um. Sign-off's worst paths are those of the trial:
setup ``u_engine0/read_data[13]`` to ``side_value[36]`` (+0.057 ns slow),
hold a partition output into the top (+0.014 ns fast). The top's rows in
``runs/signoff.csv`` come from this run (``--record`` in the clone); the
partition's rows did not change.

The route took 2,834 s against 3,171 s in the 2e4ef69 run, for the same
result; the machine, not the route, differed. Whole run to both verdicts
4 h 12 min, to the last own check 4 h 22 min, within the 5.5-hour aim.

Release runs and hand-off on the 4acb01b databases
--------------------------------------------------

In the work tree at 4acb01b (the top rows of runs/signoff.csv from the clean
run were copied in a minute after the start, and committed in ff3f4dd; same design, constraints and flow files as
4acb01b), with ``build/`` pointing at the clean run's build::

   signoff run signoff/tile_labeler.toml --release -j 4       SIGNOFF PASS tile_labeler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/region_extractor.toml --release -j 8   SIGNOFF PASS region_extractor: 31 passed; not applicable: frozen, rebuilt, faults
   (14:13 to 14:30 UTC; lock, record and, at the top, levels pass)

``make handoff`` in the clone (14:28 to 14:32 UTC) wrote the top's views
and read back every view of both levels::

   handoff_gds: 349 cells, 540329 instances under region_extractor (84601 standard cells), 8 empty kit frames, 2815.68 x 2748.06 um
   handoff: region_extractor.lef 2815.68 x 2748.06 um, 243 signal pins, VSS GROUND 36 on TopMetal2, VDD POWER 35 on TopMetal2
   handoff: region_extractor_slow.lib, 245 pins as in the LEF, 340 arcs, 1.08 V
   handoff-check: tile_labeler region_extractor read back from build/handoff

Release 1.0 is not declared: the own check ``antenna-strict`` fails.

Clean run of 3fad7ad
====================

3fad7ad changes the top's route stage: a diode (sg13g2_antennanp) beside
each cell-driven input of the top's four SRAMs, 12 um outside the edge that
holds the pin, placed with the partition-edge diodes before global routing
(``flow/top_route.tcl``). It also lets ``antenna-strict`` accept an Ant.b
ratio up to 220, as the sign-off command's notes on the strict deck allow
(``signoff help closing``, ihp-sg13g2), listing every such marker.
``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone with an empty
``build/`` (15 cores, 8 threads a session, no step by hand). Stage wall
times (``build/stage_times.txt``)::

   15:41:22 make signoff started at 3fad7ad
   partition: 3_global 20 s, 3_place 22 s, 4_cts 34 s, 5_route 883 s,
              close/5_close1 408 s, close/5_close2 228 s, 6_final 16 s, views 7 + 5 + 5 s
   16:09:10 partition views written (28 minutes from the start)
   top:       3_global 77 s, 3_place 72 s, 4_cts 213 s, 5_route 2,511 s,
              close/5_close1 3,124 s, close2/5_close2 4,765 s,
              close3/5_close3 1,884 s, final/6_final 71 s
   19:42:28 top final database written (GDS after it)
   about 20:17 top sign-off ended (drc 1,939 s, lvs 838 s, mutants 751 s)
   20:37:17 make signoff ended, status 2 (4 h 56 min; flat-timing fails)

Route stage::

   route: 191 diodes at the top SRAMs' inputs
   route: 1312 diodes at the partition edges and 191 at the SRAMs, 202 of them fixed in keep-outs
   route: global route, slow corner setup -0.072 ns (TNS -0.089), hold 0.181 ns
   route: global route, fast corner setup 2.016 ns (TNS 0.000), hold -0.031 ns
   route: global route, slow corner clk latency 3.681 ns (3.412 to 3.997), skew 0.585 ns, 8808 registers

The worst global-route path runs from ``u_engine0/u_flat_buffer/read_pointer[0]``
into ``u_uf_bank0/u_macro/A_ADDR[0]`` (-0.072 ns; +0.013 ns in the 4acb01b
run); the gate before detailed routing (setup -0.5 ns, hold -0.05 ns)
passed. Detailed routing ended with 0 violations, then antenna rounds.

Closure passes::

   close: 5_close1 before, setup -1.314 ns slow (typical 1.524, fast 2.105), hold -0.294 ns fast (slow -0.253), 23 slew, 7 capacitance violations
   close: 5_close1 after 202 delay gates, setup 0.060 ns slow (typical 1.524, fast 2.105), hold -0.164 ns fast (slow -0.018), 0 slew, 0 capacitance violations
   close: 5_close2 before, setup 0.078 ns slow (typical 1.544, fast 2.120), hold -0.217 ns fast (slow -0.076), 0 slew, 0 capacitance violations
   close: 5_close2 after 164 delay gates, setup 0.078 ns slow (typical 1.544, fast 2.120), hold -0.051 ns fast (slow 0.036), 0 slew, 0 capacitance violations
   close: 686 cells changed, 1250 nets rerouted
   close: 5_close3 before, setup 0.045 ns slow (typical 1.558, fast 2.129), hold -0.029 ns fast (slow 0.026), 0 slew, 0 capacitance violations
   close: 5_close3 after 26 delay gates, setup 0.104 ns slow (typical 1.558, fast 2.129), hold 0.016 ns fast (slow 0.026), 0 slew, 0 capacitance violations

Verdicts::

   SIGNOFF PASS tile_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS region_extractor: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... power_mw=108.64 period_ns=10 setup_slack_ns=0.10441 hold_slack_ns=0.008515 timed_endpoints=56883
   OWN PASS: xcheck-tile, scan-tile, outlines, ir-share, clock-tree, xcheck-top, scan-top, cell-breakdown, antenna-strict
   OWN FAIL: flat-timing
     func   slow_1p08V_125C  hold   all    -0.000   0.025   0.063    -0.025
     func   fast_1p32V_m40C  hold   all    0.001    0.009   0.038    -0.008
     flat-timing: func/slow_1p08V_125C: hold slack of clk is -0.001 ns
     flat-timing: shift/slow_1p08V_125C: hold slack of clk is -0.000 ns

(flat-timing columns: flat, top, partition, flat minus the worse level, in
ns.) The failing flat path is ``u_tile_nw/u_pixbuf/px_ready`` through the
partition's output buffer into ``u_pix_in/tile_ready[0]``: clock 3.468 ns
at the launch inside the partition, 4.197 ns at the capture, data 0.536 ns,
slack -0.0005 ns. Sign-off's worst top paths: setup ``u_seam/entry[17]``
to ``u_seam/pending[0]`` (+0.104 ns slow), hold ``u_xbar/req_b[5]``
(+0.009 ns fast) and ``u_tile_nw/px_ready`` into ``u_pix_in/tile_ready[0]``
(+0.025 ns slow).

Strict antenna check (1,220 s on the merged GDS)::

   Ant.b_Metal3 14, Ant.b_Metal4 18, Ant.b_Metal5 18, Ant.b_TopMetal1 18, Ant.b_TopMetal2 18, (26 other rules) 0
   Ant.b_Metal4         203.832      200.0      2  1248.205 1106.740
   Ant.b_Metal3         203.451      200.0      2  1104.205 1552.780
   Ant.b_Metal3         203.086      200.0      2  1416.685 2669.695
   Ant.b_Metal3         200.538      200.0      2  1424.175 1696.260
   Ant.b_Metal4         200.219      200.0      2  1969.080 1384.605
   Ant.b_Metal3         200.042      200.0      8  835.600 734.540
   antenna-strict: 86 markers in 5 of 31 rules (...), each an Ant.b ratio between 200 and 220, accepted ...

The Metal5 marker inside parent bank 0 (251.8 in the 4acb01b run) is gone.
The partition's net ``u_pixbuf/net6792`` reads 200.04 as before (the
strict deck on the partition's own GDS alone, 286 s, gives the same 40
markers); five top nets of two gates each are new, at 200.22 to 203.83,
and were not matched to nets. All are accepted under the 220 allowance.

Clock trees. ``make clock-tree`` of 3fad7ad passed in the run. After it,
the reader of 8f3fff1 (flat figures composed from the levels) was run on
the run's sessions and failed: each copy's flat arrivals lay 0.16 to
0.18 ns before the composition at the slow corner (0.06 ns at the fast
one). The partition's sessions had read its SDC with the clock port's
driving cell (sg13g2_buf_4), which its timing views leave out; the next
commit reads them as the views are written (``CLOCK_TREE_ABSTRACT``), the
four partition sessions were run again on the clean run's partition
databases, and the check passes::

   clock-tree: tile func clk, 2509 registers: fast 0.716 to 1.114 ns (mean 0.842, skew 0.399); slow 1.598 to 2.274 ns (mean 1.866, skew 0.676)
   clock-tree: top func clk, 8808 registers: fast 1.646 to 2.149 ns (mean 1.879, skew 0.503); slow 3.756 to 4.664 ns (mean 4.188, skew 0.908)
   clock-tree: flat func clk, 18844 registers: fast 1.357 to 2.149 ns (mean 1.711, skew 0.792), copies -0.395 to -0.230 from the top; slow 3.109 to 4.664 ns (mean 3.817, skew 1.555), copies -0.812 to -0.570 from the top
   clock-tree: flat func clk fast: skew 0.792 ns, 0.796 ns composed from the partition's tree and the arrivals at its clk pins in the top (-0.004)
   clock-tree: flat func clk slow: skew 1.555 ns, 1.580 ns composed from the partition's tree and the arrivals at its clk pins in the top (-0.025)
   PASS clock tree: 12 sessions, worst skew 0.908 ns within a level, 1.555 ns flat

Flat, each copy's registers arrive 0.025 to 0.045 ns after the composition
at the slow corner and 0.004 to 0.017 ns at the fast one. ``make
fault-clock-tree`` still fails as it should (3.353 ns of skew with a slow
leaf), and ``make check-selftests`` passes.

The partition's ``signoff run signoff/tile_labeler.toml --release -j 4``
in the work tree, with ``build/`` pointing at this run's build, gave
SIGNOFF PASS, 30 passed (19:05 to 19:13 UTC; lock and record pass). The
top's release run and ``make handoff`` were not run on this run, since
release 1.0 waits on ``flat-timing``. The top's rows of
``runs/signoff.csv`` come from this run (``--record`` in the clone).

Clean run of b077fee
====================

b077fee changes the top's closure passes only (``flow/eco_close.tcl``): at
the top, hold is judged at the slow and typical corners as well as the fast
one, and an endpoint on a path out of a partition gets a delay gate under
0.08 ns of hold slack instead of 0.02 ns (where it has 1 ns of setup slack).
The clean run of 3fad7ad had failed ``flat-timing`` by 0.0005 ns at the slow
corner on such a path, which the passes did not time at that corner.
``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone with an empty
``build/`` (15 cores, 8 threads a session, no step by hand). Stage wall
times (``build/stage_times.txt``)::

   21:27:12 make signoff started at b077fee
   partition: 3_global 21 s, 3_place 20 s, 4_cts 31 s, 5_route 760 s,
              close/5_close1 381 s, close/5_close2 222 s, 6_final 14 s, views 7 + 5 + 5 s
   21:52:14 partition views written (25 minutes from the start)
   about 22:26 partition sign-off ended (SIGNOFF PASS)
   top:       3_global 68 s, 3_place 67 s, 4_cts 197 s, 5_route 2,039 s,
              close/5_close1 4,788 s, close2/5_close2 4,953 s,
              close3/5_close3 2,199 s, final/6_final 78 s
   01:53:19 top final database written (GDS after it)
   about 02:30 top sign-off ended (drc 2,092 s, lvs 973 s, mutants 836 s)
   02:48:22 make signoff ended, status 0 (5 h 21 min from the start)

(``make handoff`` ran in the clone beside the own checks from 02:00:52; its
three top view sessions appear in the same ``stage_times.txt``.)

Determinism: the partition's final DEF is cece2470 again (md5, the sixth
clean run to give it), and the top's ``3_place.odb``, ``4_cts.odb`` and
``5_route.odb`` are byte-identical to those of the clean run of 3fad7ad
(md5 adeb5c3b, 50d2aafa and 63a1ca0f). The route took 2,039 s against
2,511 s for the same result. The two runs part at the first closure pass,
the stage that b077fee changes.

Closure passes::

   close: 5_close1 before, setup -1.314 ns slow (typical 1.524, fast 2.105), hold -0.294 ns fast (slow -0.253), 23 slew, 7 capacitance violations
   close: hold at every corner, 0.08 ns on paths through 1000 outputs of 4 partitions
   close: 5_close1 after 473 delay gates, setup 0.060 ns slow (typical 1.524, fast 2.105), hold -0.164 ns fast (slow -0.018), 0 slew, 0 capacitance violations
   close: 1462 cells changed, 2533 nets rerouted
   close: 5_close2 before, setup 0.151 ns slow (typical 1.540, fast 2.124), hold -0.084 ns fast (slow 0.110), 0 slew, 0 capacitance violations
   close: 5_close2 after 112 delay gates, setup 0.151 ns slow (typical 1.540, fast 2.124), hold -0.000 ns fast (slow 0.153), 0 slew, 0 capacitance violations
   close: 633 cells changed, 1122 nets rerouted
   close: 5_close3 before, setup 0.035 ns slow (typical 1.555, fast 2.126), hold -0.036 ns fast (slow 0.158), 0 slew, 0 capacitance violations
   close: 5_close3 after 39 delay gates, setup 0.057 ns slow (typical 1.555, fast 2.126), hold 0.009 ns fast (slow 0.158), 0 slew, 0 capacitance violations
   close: 127 cells changed, 256 nets rerouted

The first pass put 473 delay gates against 202 in the 3fad7ad run, and its
legalization shifted neighbours up to 298 um (116 um before); it took
4,788 s against 3,124 s. The second pass again needed an antenna round
(23 global-route antenna violations, 4,953 s). The top now places 2,507
hold gates (2,275 in the 3fad7ad run).

Verdicts::

   SIGNOFF PASS tile_labeler: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS region_extractor: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: ... power_mw=108.59 period_ns=10 setup_slack_ns=0.081618 hold_slack_ns=0.015079 timed_endpoints=56884
   setup/func/slow_1p08V_125C 0.081618 ns, u_union_find/u_xbar/req_b[6]$_DFFE_PN0P_/Q to u_union_find/u_uf_bank0/u_macro/A_DIN[13]
   hold/func/fast_1p32V_m40C 0.015098 ns, u_union_find/in_data[70]$_DFF_PN0_/Q to u_union_find/g_tile[0].u_queue/store[108]$_DFFE_PN0P_/D
   OWN PASS: scan-tile, xcheck-tile, cell-breakdown, ir-share, outlines, xcheck-top, clock-tree, flat-timing, scan-top, antenna-strict

Flat timing (``flat-timing``; columns flat, top, partition, flat minus the
worse level, in ns)::

   func   slow_1p08V_125C  setup  all    0.082    0.082   0.260    -0.000
   func   slow_1p08V_125C  hold   all    0.080    0.158   0.063    0.017
   func   fast_1p32V_m40C  setup  all    2.305    2.120   2.268    0.184
   func   fast_1p32V_m40C  hold   all    0.015    0.015   0.038    0.000
   PASS flat timing: no negative slack in 4 mode and corner sessions

Flat hold is +0.080 ns at the slow corner (-0.0005 ns in the 3fad7ad run)
and +0.015 ns at the fast one (+0.001 ns), the same as the top's own worst
fast figure, which is a path inside the top.

Where the 25 ps between the levels comes from, read on the 3fad7ad
databases (the top's final database with the partition's final views, an
openroad session in a scratch folder, not committed): on
``u_tile_nw/px_ready`` into ``u_pix_in/tile_ready[0]`` at the slow corner
the clock reaches ``u_tile_nw/clk`` at 1.411 ns in both analyses, and the
partition view's arc from ``clk`` to ``px_ready`` reads 2.614 ns, where
the flat netlist gives 2.592 ns (2.057 ns of the partition's tree to the
register, 0.372 ns clock to Q, 0.163 ns for the output buffer). The
difference lies in the view's arc (0.8% of it), not in the clock arrival.

Clock trees (``make clock-tree`` of the run, with the bounds of b077fee,
1.5 ns within a level and 2.5 ns flat)::

   clock-tree: tile func clk, 2509 registers: fast 0.716 to 1.114 ns (mean 0.842, skew 0.399); slow 1.598 to 2.274 ns (mean 1.866, skew 0.676)
   clock-tree: top func clk, 8808 registers: fast 1.634 to 2.147 ns (mean 1.869, skew 0.513); slow 3.730 to 4.591 ns (mean 4.165, skew 0.860)
   clock-tree: flat func clk, 18844 registers: slow 3.072 to 4.591 ns (mean 3.783, skew 1.519), copies -0.826 to -0.598 from the top; fast 1.339 to 2.147 ns (mean 1.694, skew 0.807), copies -0.403 to -0.248 from the top
   clock-tree: flat func clk slow: skew 1.519 ns, 1.544 ns composed from the partition's tree and the arrivals at its clk pins in the top (-0.025)
   PASS clock tree: 12 sessions, worst skew 0.860 ns within a level, 1.519 ns flat

After the run, the reader of 52dc7f3 (the derived bounds: 0.8 ns over the
partition and each copy, 1.0 ns over the top's own registers, 1.7 ns
flat) was run on the run's twelve sessions and passes them with the same
figures.

Cell breakdown (``make cell-breakdown``): the top places 47,028 cells
without decap (16,396 logic, 9,200 flops, 445 clock gates, 3,040 clock
tree, 128 balance, 2,507 hold gates, 12,450 repair buffers, 886 ties,
1,976 diodes) and 14,117 decap cells; the partition 14,831 and 14,312.

Strict antenna check (1,147 s on the merged GDS)::

   Ant.b_Metal3 12, Ant.b_Metal4 16, Ant.b_Metal5 16, Ant.b_TopMetal1 16, Ant.b_TopMetal2 16, (26 other rules) 0
   Ant.b_Metal4         203.832      200.0      2  1248.205 1104.775
   Ant.b_Metal3         202.245      200.0      2  982.410 1525.900
   Ant.b_Metal3         200.538      200.0      2  1424.175 1696.260
   Ant.b_Metal4         200.219      200.0      2  1969.080 1384.605
   Ant.b_Metal3         200.042      200.0      8  835.600 734.540
   antenna-strict: 76 markers in 5 of 31 rules (...), each an Ant.b ratio between 200 and 220, accepted ...

Release runs and hand-off on the b077fee databases
--------------------------------------------------

In the work tree (at 52dc7f3, with the rows of runs/signoff.csv from this
run copied in from the clone), with ``build/`` pointing at the clean run's
build::

   signoff run signoff/tile_labeler.toml --release -j 4       SIGNOFF PASS tile_labeler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (22:27 to 22:34 UTC)
   signoff run signoff/region_extractor.toml --release -j 8   SIGNOFF PASS region_extractor: 31 passed; not applicable: frozen, rebuilt, faults
   (02:31 to 02:49 UTC; lock, record and levels pass)

``make handoff`` in the clone (02:00:52 to 02:04:46 UTC, status 0) built the
top's views and read back every view of both levels::

   handoff: region_extractor_fast.spef annotates every loaded net (564 drivers without a load)
   handoff: region_extractor.shift.sdc read on the netlist with parasitics, clocks clk 40.0 ns, pclk 40.0 ns
   handoff-check: tile_labeler region_extractor read back from build/handoff

``.ci/run`` on a fresh clone of 52dc7f3 with an empty HOME passed in 829 s.

With ``signoff/pending`` empty, both verdicts, every own check and both
release runs passing on this run, release 1.0 is declared on the commit
that records it (tag ``v1.0``).

Clean run of b961aef
====================

b961aef changes the RTL after the freeze: ``rx_pix_in`` now gives a patch
the threshold pair of the edge that accepted its beat 0 at the pins. The top
testbench run ``thresh_boundary`` (b058350, and the sign-off ``threshold``
run, which holds its cases) fails on the RTL before it, and the failure is
the reason the freeze lets the change in. The partition's RTL is unchanged.
``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of b961aef with
an empty ``build/`` (15 cores, 8 threads a session, no step by hand). Stage
wall times::

   16:43:28 make signoff started at b961aef
   partition: 3_global 16 s, 3_place 19 s, 4_cts 30 s, 5_route 1,108 s,
              close/5_close1 509 s, close/5_close2 267 s, 6_final 18 s, views 6 + 4 + 5 s
   17:17:06 partition views written (34 minutes from the start)
   top:       3_global 82 s, 3_place 78 s, 4_cts 202 s, 5_route 2,563 s,
              close/5_close1 6,084 s, close2/5_close2 1,741 s,
              close3/5_close3 1,474 s, final/6_final 65 s
   20:43:18 top final database written
   about 21:18 top sign-off ended (drc 2,094 s, lvs 934 s, mutants 844 s)
   21:42:59 make signoff ended, status 2 (4 h 59 min from the start)

The partition's route and first closure pass ran beside bench builds and
took longer than in the run of b077fee, with the same result.

Partition: SIGNOFF PASS, 28 passed, and the final DEF is cece2470 again
(md5, the seventh clean run to give it). ``scan-tile`` and ``xcheck-tile``
pass. ``signoff run signoff/tile_labeler.toml --release -j 4`` in the work
tree on this run's databases (18:54 to 19:01 UTC) gives SIGNOFF PASS, 30
passed, with ``lock`` and ``record`` passing.

Top: SIGNOFF FAIL, 27 passed, two failed::

   FAIL  electrical   slew/func/fast_1p32V_m40C: 2 pins over; worst u_reducer/u_rec_lo/u_macro/A_CLK 0.4609 ns (at most 0.38), u_reducer/u_rec_hi/u_macro/A_CLK 0.4309 ns (at most 0.38)
                      (the same two pins at slow, 0.653 against 0.5952 ns, and typical, 0.5423 against 0.476 ns, in both modes)
   FAIL  goals        die_area_um2/max: 7.7589e+06 (at most 7.745e+06)
   figures: ... synth_cells=29389 die_area_um2=7.7589e+06 power_mw=109.74 setup_slack_ns=0.067732 hold_slack_ns=0.021727 timed_endpoints=57268
   setup/func/slow_1p08V_125C 0.067732 ns, u_union_find/u_engine1/u_flat_buffer/read_pointer[1] to u_union_find/u_engine1/_6772_/GATE
   hold/func/fast_1p32V_m40C 0.021729 ns, u_union_find/g_tile[2].u_queue/store[99] to store[61]/SCD

Slack, clocks, corners, drc, lvs, antenna, routing, ir, gatesim, mutants and
the rest pass. Own checks: ``outlines`` fails for the same reason as the
goal (die 2,815.68 x 2,755.62 um against the frozen 2,815.68 x 2,748.06 um);
``flat-timing`` (flat setup +0.068 ns slow, hold +0.070 ns slow and
+0.022 ns fast), ``clock-tree`` (0.676, 0.813 and 1.545 ns at the slow
corner), ``cell-breakdown``, ``ir-share``, ``xcheck-top`` and ``scan-top``
pass. ``antenna-strict`` fails: 63 markers on three nets, 15 of them over
the accepted Ant.b ratio of 220, on a net of three gates beside the low
record SRAM (the kit deck's ``antenna`` check in sign-off passes)::

   Ant.b_Metal3         238.796      200.0      3  1989.860 1634.260
   Ant.b_Metal4         202.221      200.0      2  2139.000 1204.130
   Ant.b_Metal3         200.042      200.0      8  835.600 734.540

The net at (1989.9, 1634.3) um was not matched to its name, and no change
answers it yet.

Two causes, and the change for each:

* The floorplan script sized the spine from the top's own cell area at 60%
  fill. The 64 threshold flops and their multiplexers took that area to
  815,088 um\ :sup:`2`, and the spine to 187 rows (706.86 um) from the
  frozen 185. 6c4096a holds the spine at 185 rows and prints the fill
  (60.6%). On this run's scan database it gives 2,815.68 x 2,748.06 um.
* The record SRAMs' clock pins hang on a branch driven by a repeater
  (``wire24201``, ``sg13g2_buf_16``) at (1552.8, 1557.4) um, 1 mm west of
  the SRAMs' pins and of the branch's four leaf buffers. The closure passes
  repair slew on signal nets only, and the pins read over the limit after
  every pass (0.39 and 0.38 ns at the fast corner after the first, 0.49 and
  0.46 ns after the third, with 8% wire margin). 3017970 adds the stage
  ``top-eco`` (``flow/top_eco.tcl``) between the second and third passes,
  which moves such a driver to the middle of its macro pins and routes its
  two nets again. On the third pass's output of this run (work tree, not a
  clean run) it moved ``wire24201`` to (2387.7, 1377.9) um, legalized 43 um
  away, with 0 DRC and 0 antenna violations after the route, and the pins
  then read 0.10 and 0.06 ns at the fast corner and 0.22 and 0.20 ns at the
  slow one in the flow's extraction. The move left scan paths into reducer
  registers on the branch's leaves 0.081 ns short of hold at the fast
  corner, so the stage runs ahead of the third pass, which repairs hold.

In the work tree the stage then ran on this run's second pass, followed by
the third pass and the final stage (``make top-close3``, then
``flow/top_finish.tcl`` by hand, whose closing picture crashed without
``QT_QPA_PLATFORM=offscreen`` after the database, netlist and parasitics
were written). The third pass put in 27 delay gates and 43 resized cells
and reported no slew or capacitance violation. Sign-off on that database
(``signoff run ... --only parasitics,electrical,slack,clocks``, its
outline still the grown one)::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        setup/func/slow_1p08V_125C: -0.047345 ns, u_union_find/u_engine1/u_flat_buffer/read_pointer[1] to u_union_find/u_uf_bank1/u_macro/A_DIN[6]; 2 of 19559 endpoints miss, by 0.07183 ns in all
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=-0.047345 hold_slack_ns=0.022096

So the stage clears the slew, and the third pass's route on its result
left setup 0.047 ns short on a path into parent bank 1, which the pass had
estimated at +0.054 ns. Neither change has been through a clean run: the
floorplan change starts the top over, and a clean run of the top takes
about four and a half hours on this machine.
