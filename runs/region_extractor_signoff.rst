==================================
region_extractor: whole sign-off
==================================

``signoff run signoff/region_extractor.toml -j 8 --record`` on the top of
the flow of 232a471: the second build's routed database (flows of 85f4598
to e99b49e, on the partition views of ce5f276) after the two ECO rounds of
``flow/eco_size.tcl``, with the configuration and pending rows of 82e5936,
and no ``--only``. Verdict: SIGNOFF OPEN, with 29 checks passing and one
open, levels, because the partition's own whole run is open
(``tile_labeler_signoff.rst``). DRC ran the kit's 862 rules on the top with
the partitions and SRAMs as black boxes, which pass DRC and LVS in their
own runs. The notes are left out of the excerpt.

The second build's whole run, before the ECO passes (flow of e99b49e,
configuration of a3524c2), had ended SIGNOFF OPEN with 26 passing: setup
-1.033 ns on 12 endpoints, hold -0.031 ns, four slew pins and one SRAM
output load, and 8 clock pins at 615 ps of slew were open beside levels
(its figures were in ``runs/signoff.csv`` at 1901391).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  crossings    5 of 5 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 239 s
   PASS  corners      12 of 12 items passed, 244 s
   PASS  slack        42 of 42 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 480 s
   PASS  constrained  19 of 19 items passed, 480 s
   PASS  clocks       16 of 16 items passed, 482 s
   PASS  sdc          23 of 23 items passed, 483 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  gatesim      24 of 24 items passed, 674 s
   PASS  macros       15 of 15 items passed, 696 s
   PASS  routing      6 of 6 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1557 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  rtl          6 of 6 items passed, 1840 s
   PASS  lvs          12 of 12 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 5142 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail tile_labeler: build/signoff/tile_labeler.full/report.json says OPEN [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=34512 bench_patch_interval_cycles=2288 bench_pix_stall_cycles=1502 synth_cells=28786 die_area_um2=7.7377e+06 core_area_um2=7.5219e+06 cell_area_um2=1.1654e+06 wire_length_um=5.363e+06 power_mw=107.71 period_ns=10 setup_slack_ns=0.092188 hold_slack_ns=0.024078 timed_endpoints=56891 exceptions=12 excepted_endpoints=1266 max_delays_ns=10
   SIGNOFF OPEN region_extractor (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
