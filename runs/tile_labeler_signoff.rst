==============================
tile_labeler: whole sign-off
==============================

``signoff run signoff/tile_labeler.toml -j 6 --record`` on the partition built
by the flow of e5a3e20 (RTL b696bd9), with no ``--only``. Verdict:
SIGNOFF FAIL before the pending list was written, with 27 checks passing
and two failing. Both misses stand in ``signoff/pending`` with their cause.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 9 s
   PASS  bench        13 of 13 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  crossings    2 of 2 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 75 s
   FAIL  electrical   11 of 19 items passed, 80 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_feat/u_feat_lo/u_macro/A_DIN[55] 0.6503 ns (at most 0.5952), u_pixbuf/u_pix_bank0/u_macro/A_ADDR[4] 0.638 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 29 pins over; worst u_feat/fr_data[10]$_DFF_P_/Q 363.9 fF (at most 300), u_feat/_1308_/Y 362.2 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 14 pins over; worst u_feat/fr_data[10]$_DFF_P_/Q 326.3 fF (at most 300), u_feat/_1308_/Y 325.9 fF (at most 300)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_feat/u_feat_hi/u_macro/A_DOUT[6] 67.09 fF (at most 64)
           fail slew/shift/slow_1p08V_125C: 6 pins over; worst u_feat/u_feat_lo/u_macro/A_DIN[55] 0.6503 ns (at most 0.5952), u_pixbuf/u_pix_bank0/u_macro/A_ADDR[4] 0.638 ns (at most 0.5952)
           fail capacitance/shift/slow_1p08V_125C: 29 pins over; worst u_feat/fr_data[10]$_DFF_P_/Q 363.9 fF (at most 300), u_feat/_1308_/Y 362.2 fF (at most 300)
           fail capacitance/shift/typ_1p20V_25C: 14 pins over; worst u_feat/fr_data[10]$_DFF_P_/Q 326.3 fF (at most 300), u_feat/_1308_/Y 325.9 fF (at most 300)
           fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_feat/u_feat_hi/u_macro/A_DOUT[6] 67.09 fF (at most 64)
   PASS  corners      12 of 12 items passed, 80 s
   PASS  antenna      1 of 1 items passed, 82 s
   FAIL  slack        41 of 42 items passed, 82 s
           fail setup/func/slow_1p08V_125C: -0.10023 ns (at least 0), px_data[29] to u_pixbuf/px_data_q[29]$_DFF_PN0_/D; 1 of 5351 endpoints miss, by 0.1002 ns in all
   PASS  placement    3 of 3 items passed, 83 s
   PASS  constrained  19 of 19 items passed, 126 s
   PASS  clocks       10 of 10 items passed, 126 s
   PASS  exceptions   3 of 3 items passed, 126 s
   PASS  sdc          20 of 20 items passed, 127 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  gatesim      20 of 20 items passed, 345 s
   PASS  power        3 of 3 items passed, 351 s
   PASS  macros       11 of 11 items passed, 390 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  ir           2 of 2 items passed, 427 s
   PASS  rtl          6 of 6 items passed, 473 s
   PASS  lvs          11 of 11 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  drc          3 of 3 items passed, 1354 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_interval_cycles=2144 bench_pixel_read_latency_cycles=3 synth_cells=9007 die_area
   _um2=1.3803e+06 core_area_um2=1.3604e+06 cell_area_um2=3.3598e+05 wire_length_um=1.3551e+06 power_mw
   =19.23 period_ns=10 setup_slack_ns=-0.10023 hold_slack_ns=0.02424 timed_endpoints=15762 exceptions=4
    excepted_endpoints=0
   SIGNOFF FAIL tile_labeler (not signed off): 27 passed; failed: slack, electrical; not applicable: fr
   ozen, rebuilt, levels, faults, record

Main figures: setup slack -0.100 ns at the slow corner (one input-port
endpoint, +1.366 ns at typical), hold +0.024 ns at the fast corner, clock
latency 2.05 ns and skew 0.43 ns at the slow corner, 14,752 placed cells,
0 DRC violations after 862 KLayout rules, LVS clean on 55,408 instances,
static IR drop 0.085% (VDD) and 0.082% (VSS), 19.2 mW at the typical corner
on the ``random`` run. The IR figure is with ideal supplies at the
partition's TopMetal1 pins, so the top's own drop adds to it.
