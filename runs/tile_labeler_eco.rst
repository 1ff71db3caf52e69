==========================================
tile_labeler: ECO rounds on extracted load
==========================================

The partition's first whole sign-off (flow of e5a3e20, one ECO round) missed
setup by 0.100 ns on ``px_data[29]`` to ``u_pixbuf/px_data_q[29]`` and had
35 pins over their slew or capacitance limits. The nets that the round had
buffered or moved had no extracted parasitics while it repaired them, and
their new wires came out longer. ``flow/eco.tcl`` now serves both levels and
runs two rounds, each in a session of its own on the parasitics that
``flow/extract.tcl`` takes from its input database.

Two rounds (flow of 323c4df)
============================

The second round started from a worse state than the first had left, on
the scan enables (timed in the flow only) and on the pixel registers::

   eco: round 1 before, slow corner setup -0.556 ns (TNS -19.626), fast corner hold -0.185 ns (TNS -0.185), 53 slew, 55 capacitance violations
   eco: round 2 before, slow corner setup -1.297 ns (TNS -30.108), fast corner hold 0.022 ns (TNS 0.000), 40 slew, 49 capacitance violations

Sign-off on that partition passed setup (+0.067 ns slow) and hold
(+0.057 ns fast), so the input-port path of review finding F1 is closed, but
still found 35 pins over the slew limit and 42 over 300 fF. The worst is a
port-band register driving the fill unit 726 um away at the pixel channel::

   u_pixbuf/px_data_q[17]$_DFF_PN0_ at (203.04, 11.34)
     u_pixbuf/u_fill/write_data[17]$_DFFE_PN0P_ at (231.36, 737.10)
   fail capacitance/func/slow_1p08V_125C: 42 pins over; worst u_pixbuf/px_data_q[17]$_DFF_PN0_/Q 537.9 fF (at most 300)

``repair_design`` judges a net by its Steiner estimate, which here is short
of the routed wire, so it left these nets alone even with the extracted load
in front of it.

Long-net buffers (flow of ce5f276)
==================================

Each round now reads its own violator report first and puts a
``sg13g2_buf_8`` beside the driver of every net over a limit, which then
drives all of that net's loads. ``repair_design``, hold and setup repair
follow as before::

   eco: round 1, 65 of 65 nets over a slew or capacitance limit buffered at their drivers
   eco: round 1, 663 nets rerouted
   eco: round 2 before, slow corner setup -1.416 ns (TNS -28.157), fast corner hold -0.088 ns (TNS -0.571), 1 slew, 8 capacitance violations
   eco: round 2, 9 of 9 nets over a slew or capacitance limit buffered at their drivers
   eco: round 2, 258 nets rerouted
   final: slow corner setup -0.834 ns, hold 0.126 ns, clock latency 2.050 ns (1.813 to 2.408), skew 0.596 ns
   final: fast corner setup 2.018 ns, hold 0.055 ns, clock latency 0.894 ns (0.786 to 1.130), skew 0.344 ns

The flow's worst setup is on ``scan_en``, which the flow constraints time
at the core period and sign-off times in shift only.

.. list-table:: Sign-off figures of the partition by ECO version
   :header-rows: 1

   * - flow
     - ECO
     - setup, slow (ns)
     - hold, fast (ns)
     - slew / capacitance pins over
     - other misses
   * - e5a3e20
     - one round
     - -0.100
     - +0.024
     - 6 / 29
     - none
   * - 323c4df
     - two rounds
     - +0.067
     - +0.057
     - 35 / 42
     - none
   * - ce5f276
     - two rounds, long-net buffers
     - see below
     - see below
     - 1 / 1
     - recovery -0.025 ns (5 endpoints), clock slew 417 ps at typical (6 pins)

The last version leaves two new misses. Five fill-unit ``write_data``
registers at the pixel channel miss reset recovery by up to 0.025 ns, which
neither round repaired. One leaf buffer of the fill unit's gated clock drives
three registers in the port band and three at the pixel channel, 600 um
apart. The first round's clock-leaf move put it in the middle of its loads,
over the SRAM column, and the wires to both groups reach 417 ps of slew at
the typical corner against 150 ps. A split of that leaf, and recovery repair,
were left to the closure round (``tile_labeler_close.rst``). The top of that build was placed, given its tree
and routed on the views of the 323c4df partition, and finished on those of
ce5f276 (see the top's route record).

Both rounds repair with ``repair_timing`` on a routed database, which times
every net whose driver it resizes on wire-load models without wire
(EST-0027), so a round can report a path met that the extraction still
misses. The top's flow now ends its ECO with a sizing round that keeps the
extracted parasitics (``flow/eco_size.tcl``, design review C2). As an
experiment, not as a flow stage, that round was run on this partition's
final database and its own extraction, with the detailed route left out
(``ECO_SIZE_NO_ROUTE=1``, 4 threads)::

   eco: sizing before, slow corner setup -0.021 ns, fast corner hold 0.055 ns, 1 slew, 1 capacitance violations
   eco: sizing fanout7764 sg13g2_buf_1 to sg13g2_buf_2
   eco: sizing pass 1, 9 paths within 0.05 ns, 1 cells resized, slow corner setup 0.058 ns
   eco: sizing, repeater u_feat/eco_size_rep_17796 on u_feat/net7754 at 787.9 359.2 um
   eco: sizing, repeater eco_size_rep_27797 on net6522 at 336.8 278.1 um
   eco: sizing, 6 nets rerouted

One resized buffer on the reset tree meets the recovery check on the
extraction, and the two repeaters sit on the two nets over their limits.
The round is not part of the partition's flow in this build, because the
top is built on the partition's present views and any partition change
would send the top back to its floorplan. Adding it, and splitting the far
clock leaf, is the next partition build.
