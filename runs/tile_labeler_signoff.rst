==============================
tile_labeler: whole sign-off
==============================

``signoff run signoff/tile_labeler.toml -j 6 --record`` on the partition's
closure round (files in ``build/tile_labeler/close``; RTL b696bd9), with no
``--only``. Verdict: SIGNOFF PASS, 29 checks passing and none open; the
figures are in ``runs/signoff.csv``. The run was made twice: on the flow of
5dee46e, and again after be16ef3 changed ``flow/eco_close.tcl`` in a rule
that the partition does not reach, which made ``make`` rebuild the
partition's closure round. The rebuilt round printed the same lines, and
the second run gave the same verdict and the same recorded figures; the
excerpt is the second run's. Survivor notes of the mutants check are left
out of the excerpt.

The run before it, on the partition of ce5f276 without the closure round,
ended SIGNOFF OPEN with reset recovery -0.025 ns (5 endpoints), clock slew
417 ps on 6 pins, one SRAM pin at 0.598 ns against 0.595 ns and one output
at 344 fF (design review E1 to E3). A first run on the closure round's
database was stopped after its slack, clocks and electrical checks had
passed with only their stale pending rows failing; the rows were removed
and the database rebuilt with the next commit's flow, which leaves the
partition's own steps unchanged, and the two runs above followed.

Worst items by mode and corner (from ``report.json``): func setup +0.045 ns
slow, +1.444 typical, +2.219 fast; recovery +0.323 ns slow; hold +0.126 ns
slow, +0.097 typical, +0.056 fast; shift setup +12.045 ns slow, hold as in
func; clock slew 144 ps at typical (limit 150); IR drop 0.075% VDD,
0.082% VSS; LVS compared 55,415 instances, 15,022 nets, 357 ports; DRC
862 rules, 0 markers.

.. code-block:: text

   signoff 1.6d: tile_labeler (block, ihp-sg13g2); logs in /var/cache/annan-ccl/build/signoff/tile_labeler.full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
           note: the design has 8095 of the 28000 cells planned
   PASS  structure    7 of 7 items passed, 12 s
           note: constant outputs that are listed: 27
           note: unread inputs that are listed: 1
   PASS  bench        13 of 13 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 55 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  crossings    2 of 2 items passed, 62 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  placement    3 of 3 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 105 s
   PASS  electrical   19 of 19 items passed, 105 s
   PASS  corners      12 of 12 items passed, 105 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 161 s
   PASS  clocks       10 of 10 items passed, 163 s
   PASS  constrained  19 of 19 items passed, 163 s
   PASS  sdc          20 of 20 items passed, 164 s
   PASS  grid         7 of 7 items passed, 330 s
   PASS  gatesim      20 of 20 items passed, 419 s
   PASS  power        3 of 3 items passed, 483 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  macros       11 of 11 items passed, 521 s
   PASS  routing      6 of 6 items passed, 536 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 570 s
           note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal1; VDD over its 18 pin shapes on TopMetal1
   PASS  rtl          6 of 6 items passed, 593 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  lvs          11 of 11 items passed, 723 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 732 s
           note: all: set aside by rule, without proof, and redrawn: 1. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 1495 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_interval_cycles=2144 bench_pixel_read_latency_cycles=3 synth_cells=9007 die_area_um2=1.3803e+06 core_area_um2=1.3604e+06 cell_area_um2=3.3887e+05 wire_length_um=1.3447e+06 power_mw=19.213 period_ns=10 setup_slack_ns=0.044714 hold_slack_ns=0.055905 timed_endpoints=15762 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tile_labeler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
