==================================
region_extractor: whole sign-off
==================================

``signoff run signoff/region_extractor.toml -j 8 --record`` on the second top
build (flows of 85f4598 to e99b49e, on the partition views of ce5f276),
configuration and pending rows of a3524c2, with no ``--only``. Verdict:
SIGNOFF OPEN, with 26 checks passing and four open (slack, clocks,
electrical, levels), each listed in ``signoff/pending``; levels is open
because the partition's own whole run is open. DRC ran the kit's 862 rules
on the top with the partitions and SRAMs as black boxes (partition DRC passes
in its own run). The ``[open: ...]`` texts in the excerpt are cut, and the
notes are left out.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  placement    3 of 3 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  structure    7 of 7 items passed, 246 s
   PASS  crossings    5 of 5 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 354 s
   OPEN  electrical   15 of 19 items passed, 354 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_union_find/u_xbar/eco_size_rep_1626837/A 3.742 ns (at most 2.507), u_union_find/u_xbar/_1318_/Y 3.727 ns (at most 2.507) [open: ...]
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_union_find/u_uf_bank1/u_macro/A_DOUT[5] 68.33 fF (at most 64) [open: ...]
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst u_union_find/u_xbar/eco_size_rep_1626837/A 3.742 ns (at most 2.507), u_union_find/u_xbar/_1318_/Y 3.727 ns (at most 2.507) [open: ...]
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_union_find/u_uf_bank1/u_macro/A_DOUT[5] 68.33 fF (at most 64) [open: ...]
   PASS  corners      12 of 12 items passed, 360 s
   OPEN  slack        39 of 42 items passed, 365 s
           fail setup/func/slow_1p08V_125C: -1.0332 ns (at least 0), u_union_find/u_engine0/sweep_busy$_DFF_PN1_/Q to u_union_find/u_xbar/req_a[2]$_DFFE_PN0P_/D; 12 of 19429 endpoints miss, by 2.484 ns in all [open: ...]
           fail hold/func/fast_1p32V_m40C: -0.030664 ns (at least 0), u_union_find/u_seam_queue/write_pointer$_DFFE_PN0P_/Q to u_union_find/u_seam_queue/_78_/GATE; 1 of 19123 endpoints miss, by 0.03066 ns in all [open: ...]
           fail hold/shift/fast_1p32V_m40C: -0.030689 ns (at least 0), u_union_find/u_seam_queue/write_pointer$_DFFE_PN0P_/Q to u_union_find/u_seam_queue/_78_/GATE; 1 of 19123 endpoints miss, by 0.03069 ns in all [open: ...]
   PASS  macros       15 of 15 items passed, 399 s
   PASS  exceptions   3 of 3 items passed, 687 s
   PASS  constrained  19 of 19 items passed, 689 s
   OPEN  clocks       14 of 16 items passed, 690 s
           fail slew/func/typ_1p20V_25C: 614.91 ps (at most 150), u_reducer/in_label[0]$_DFFE_PN0P_/CLK; 8 of 9200 pins over [open: ...]
           fail slew/shift/typ_1p20V_25C: 614.91 ps (at most 150), u_reducer/in_label[0]$_DFFE_PN0P_/CLK; 8 of 9200 pins over [open: ...]
   PASS  sdc          23 of 23 items passed, 691 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  power        4 of 4 items passed, 1184 s
   PASS  routing      6 of 6 items passed, 1733 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  rtl          6 of 6 items passed, 2150 s
   PASS  mutants      2 of 2 items passed, 2163 s
   PASS  lvs          12 of 12 items passed, 2288 s
   PASS  drc          3 of 3 items passed, 5917 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail tile_labeler: build/signoff/tile_labeler.full/report.json says OPEN [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=34512 bench_patch_interval_cycles=2288 bench_pix_stall_cycles=1502 synth_cells=28786 die_area_um2=7.7377e+06 core_area_um2=7.5219e+06 cell_area_um2=1.1648e+06 wire_length_um=5.3592e+06 power_mw=107.7 period_ns=10 setup_slack_ns=-1.0332 hold_slack_ns=-0.030689 timed_endpoints=56882 exceptions=12 excepted_endpoints=1248 max_delays_ns=10
   SIGNOFF OPEN region_extractor (not signed off): 26 passed; open: slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record
