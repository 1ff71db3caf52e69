==================================
region_extractor: whole sign-off
==================================

``signoff run signoff/region_extractor.toml -j 10 --record`` on the top's
final database (``build/region_extractor/final``: the second build's
routed database of 232a471 after its closure round and the input-port
step, flows of 5dee46e to be16ef3), with the partition's final views and
GDS from its closure round, whose own run says PASS. No ``--only``.
Verdict: SIGNOFF PASS, 30 checks passing and none open; the figures are
in ``runs/signoff.csv``. About 68 minutes, most of it in DRC.

Worst items by mode and corner (from ``report.json``): func setup
+0.106 ns slow (crossbar ``req_a[18]`` into union-find engine 1), +1.639
typical, +2.151 fast; hold +0.042 ns slow, +0.045 typical, +0.024 fast;
shift setup +8.938 ns slow, +9.615 fast, hold +0.042 slow, +0.024 fast;
removal +0.134 ns (shift, fast, ``prst_n``); clock slew 90 ps at typical;
port skew within 0.59 ns of 1.2 (shift) and 0.10 of 0.5 (func); IR drop
0.110% VDD, 0.116% VSS; LVS compared 83,272 instances, 46,532 nets and 245
ports with the partitions and the kit's SRAMs as black boxes; DRC 862
rules, 0 markers; power 107.6 mW at typical on the workload run; 46,792
placed cells.

.. code-block:: text

   signoff 1.6d: region_extractor (block, ihp-sg13g2); logs in /var/cache/annan-ccl/build/signoff/region_extractor.full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
           note: cells inside tile_labeler are not counted
   PASS  placement    3 of 3 items passed, 24 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 107 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tile_labeler
   PASS  grid         7 of 7 items passed, 168 s
   PASS  structure    7 of 7 items passed, 179 s
           note: unread inputs that are listed: 19
   PASS  crossings    5 of 5 items passed, 215 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 276 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 6 more
   PASS  parasitics   3 of 3 items passed, 291 s
   PASS  electrical   19 of 19 items passed, 298 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      12 of 12 items passed, 304 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        42 of 42 items passed, 313 s
           note: timed by the project's Liberty views as given, not flat: tile_labeler
   PASS  macros       15 of 15 items passed, 343 s
           note: RM_IHPSG13_1P_512x64_c2_bm_bist is not placed at this level, so its views were not compared
           note: RM_IHPSG13_1P_256x64_c2_bm_bist is not placed at this level, so its views were not compared
   PASS  clocks       16 of 16 items passed, 490 s
   PASS  exceptions   3 of 3 items passed, 490 s
   PASS  constrained  19 of 19 items passed, 490 s
   PASS  sdc          23 of 23 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 582 s
   PASS  power        4 of 4 items passed, 617 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each tile_labeler counts with the 19.21 mW of its own run
   PASS  routing      6 of 6 items passed, 1158 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 1197 s
           note: static, with ideal supplies: VSS over its 36 pin shapes on TopMetal2; VDD over its 35 pin shapes on TopMetal2
   PASS  mutants      2 of 2 items passed, 1310 s
           note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 19 (all): rtl/rx_sync.sv:14: u_apb.u_snap_cdc.u_ack_sync.meta is never reset
           note: survivor 27 (all): rtl/tl_feat.sv:109: u_tile_sw.u_feat.fr_req stuck at 1 in 'label_read || fr_req', in the logic of u_tile_sw.u_feat.mem_en
           note: survivor 28 (all): rtl/rx_uf_bank.sv:628: bit 5 of the value after 'cache_hits = cache_hits | probe_match_a[CACHE_SIZE-1:0] | probe_match_b[CACHE_SIZE-1:0];' stuck at 0 in 'cache_hits | parent_match[CACHE_SIZE-1:0]', in the logic of u_union_find.u_engine0.cache_hits (Yosys's $or, pin A, bit 5 of 8)
           note: survivor 93 (control): rtl/tl_flush.sv:135: bit 0 of a constant inverted in 'req_left - 8'd1', in the logic of u_tile_sw.u_flush.req_left
           note: survivor 105 (control): rtl/tl_fill.sv:39: u_tile_sw.u_pixbuf.u_fill.px_valid stuck at 1 as the condition of 'end else if (px_valid) begin', in the logic of u_tile_sw.u_pixbuf.u_fill.early_last
   PASS  rtl          6 of 6 items passed, 1332 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 6 more
   PASS  lvs          12 of 12 items passed, 1576 s
           note: black boxes, not checked inside: tile_labeler (passed in build/signoff/tile_labeler.full/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x16_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 4031 s
           note: black boxes, not checked inside: tile_labeler (passed in build/signoff/tile_labeler.full/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x16_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=34512 bench_patch_interval_cycles=2288 bench_pix_stall_cycles=1502 synth_cells=28786 die_area_um2=7.7377e+06 core_area_um2=7.5219e+06 cell_area_um2=1.1659e+06 wire_length_um=5.3595e+06 power_mw=107.63 period_ns=10 setup_slack_ns=0.10604 hold_slack_ns=0.02387 timed_endpoints=56891 exceptions=12 excepted_endpoints=1266 max_delays_ns=10
   SIGNOFF PASS region_extractor: 30 passed; not applicable: frozen, rebuilt, faults, record
