======================================================
region_extractor: global route overflow in the channels
======================================================

``flow/top_route.tcl`` was run on the clock-tree trial with estimated
partition views (see ``region_extractor_cts.rst``). It first put 1,304
``sg13g2_antennanp`` diodes at the partition edges, one beside each
partition input and one beside each gate that a partition output drives,
then routed globally on Metal2 to TopMetal1 with the adjustments of the
partition (0.65 on Metal2, 0.5 on Metal3, 0.15 above)::

   route: 1304 diodes at the partition edges
   Metal2     Vertical       542546        178383          67.12%
   Metal3     Horizontal     653209        312812          52.11%
   Metal4     Vertical       545362        437321          19.81%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_seam\/_4654_

The router was still removing overflow after two rounds of 30 iterations
(35 minutes) and was stopped. A second session with 5 iterations and
``-allow_congestion`` gave the markers for the diagnosis::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Cause
=====

The congestion report holds 12,417 overflowing gcells. All but a few
hundred have a capacity of 0, so they lie over the partitions, whose
abstracts block every routing layer. They form two fans, 1,000 um wide,
around the 29.76 um channels between the partitions of each row, and the
channels themselves are full (orange in the map below). The spine has only
small spots at the ends of the record table.

.. image:: region_extractor_congestion.png
   :width: 400

Global placement had filled the channels with logic: 803 cells, of which
311 are ``u_apb`` in the north channel and 220 are ``u_seam`` in the south
one, with the seam unit's gated clock trees. Each of those cells needs
wires along the channel to the spine, and a 30 um channel has about 60
tracks on each vertical layer, of which the adjustments leave well under
half on Metal2. What doesn't fit goes over the partitions.

.. list-table::
   :header-rows: 1

   * - region
     - overflowing gcells
   * - over the north partitions
     - 7,632
   * - over the south partitions
     - 4,236
   * - in the channels
     - 142
   * - in the spine
     - 407

Fix
===

The fault lies in the floorplan and placement stages, which are not part of
the back end: the channels keep rows (the floorplan says so, for the APB and
scan logic), and nothing keeps other logic out of them. The channels must
carry wires only. Cutting the rows there, or a hard placement blockage over
each channel, puts the APB logic at the north end of the spine under its
pins, and the seam unit back in the middle of the spine. The APB and scan
wires then use the channels' vertical tracks alone.

Check of the fix
================

The fix was tried on a scratch copy of the floorplan, with a hard placement
blockage over each channel except the 40 um at the die edge, where the APB
and scan port buffers stand under their pins. Global placement and
``flow/place.tcl`` then ran as they are, and the placed top (before the
clock tree) was routed globally with 10 iterations and
``-allow_congestion``::

   place: slow corner WNS 0.620 ns, TNS 0.000 ns
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

.. list-table::
   :header-rows: 1

   * - floorplan
     - cells in the channels
     - overflowing gcells
     - over the partitions
     - in the spine
   * - rows in the channels
     - 803
     - 12,417
     - 11,868
     - 407
   * - channels blocked, 40 um ends kept
     - 87
     - 179
     - 5
     - 174

The two rows are not quite alike: the first is the clock-tree trial with its
3,909 hold buffers after 5 iterations, the second the placed top after 10.
What is left lies in the 40 um bands between the record table and the
partitions (x 2,000 to 2,400 um), where the reducer's wires reach the
macros' pins, and around the parent banks.

Record bands and parent banks
=============================

The 40 um bands between the record halves and the east partitions carry the
partitions' pixel and read-back wires, which lie over the record halves and
cannot cross them on Metal1 to Metal5. Three floorplan changes followed,
each judged by a global route of the placed top with 10 iterations and
``-allow_congestion`` (scratch runs, not part of the flow):

.. list-table::
   :header-rows: 1

   * - floorplan (commit of the change)
     - overflow
     - where
   * - 40 um record bands (e604baa)
     - 133
     - along the bands, x 1,900 to 2,100 um
   * - 120 um bands, open to placement
     - 1,106 (898 on Metal4)
     - over ``u_rec_lo``: union-find and reducer cells placed in the band
       had their wires cross the half upright
   * - 120 um bands as keep-outs (88ac24f)
     - 42
     - scattered
   * - the same after the clock tree, routed partition views
     - 127 (clock NDRs off)
     - east of parent bank 1, x 1,800 to 1,900 um: ``u_reducer/in_data``
   * - parent banks 200 um west (e5a3e20)
     - 0
     -

On the routed partition views the first route stage spent two rounds of 30
iterations taking the double-spacing rule off gated clock roots one at a
time, and was stopped. The tree builder had given 945 nets that rule; the
route stage now takes it off all of them before global routing.

Route stage on the routed partition views
=========================================

With the floorplan of aad327c (record bands, parent banks moved west,
120 um channel ends) the stage ran three times:

.. list-table::
   :header-rows: 1

   * - run (flow commit)
     - global route
     - after repair at global route
     - stopped by
   * - adjustments 0.65, 0.5, 0.15 (aad327c)
     - 26 overflow after 30 iterations (17 on Metal5), reducer and flush wires
     - not reached
     - overflow
   * - adjustments 0.65, 0.4, 0.1 (d6607a9)
     - 0 overflow, slow setup -0.565 ns, fast hold -0.164 ns before repair
     - not reached
     - EST-0104 in ``repair_design``
   * - as before, estimate after the diodes (7fee630)
     - the same
     - slow setup -0.076 ns (TNS -0.076), slow hold +0.106 ns, fast hold
       +0.080 ns
     - the gate's unit (``worst_slack`` is in ns), fixed in 7fee630

The EST-0104 (inconsistent parasitics state) came after the 1,312
partition-edge diodes had been added to nets that already had a placement
estimate. A scratch run without the clock NDR change stopped the same way,
and a new placement estimate after the diodes cured it. The third run then
went on to detailed routing.

Not checked
===========

The last row of the floorplan table was placed by hand from the floorplan
script of e5a3e20 on the partition views of that time, not by make.
Detailed routing of the top (flow 7fee630) had not finished when this
record was written. Its first three passes left 23,785, 5,085 and 4,047
violations, about 11 minutes a pass on 6 threads::

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
   Metal Spacing      990     15     99     79      0
   Short              632    151    561   1516      4

The later passes went on converging: 735 after four, 623 after five, 233,
123 and 89 after six to eight, and 56 after nine (10:41, passes of 5 to 10
minutes). The run had not ended when the session closed, so its report, the
antenna rounds and everything after them were not reached. Where the Metal5
shorts lay, and whether they came from the record halves' Metal5 stripes,
has not been read. The route stage stops on overflow and keeps its placement
(``5_global_failed.odb``) with the congestion report.

Detailed-route tail over the record halves
==========================================

From cecbbd6 on, the top's detailed route converged to about 500
violations after four passes and then stayed there, at 6 to 13 minutes a
pass on one or two busy threads. The report that the router wrote after
the sixth pass of a work-tree trial of cecbbd6 held 522 violations, 476 of
them over the east parts of the two record halves (x 2,440 to 2,660 um)::

   172 Short Metal4           134 Metal Spacing TopMetal1
    87 Short TopMetal1         60 Metal Spacing Metal4
    35 Short Metal5            26 Metal Spacing Metal5

The signal nets in those shorts were the pixel data and configuration
that the top broadcasts to both east partitions (``px_data``,
``px_thr_*``). Each had a diode beside both partitions' pins, and those
diodes stood at y 1,525 and 1,227 um, past the record halves, instead of
4 um outside the partition edge. The band between a record half and its
partition is a placement keep-out, so the legalizer had moved the diodes to
the nearest free rows, on the far side of the halves. Of the 1,311
partition-edge diodes, 202 (101 at each east partition) were over 100 um
from their pins, and each of their nets then crossed both halves upright
on Metal4 and TopMetal1, where the halves' supply pins and stripes leave
few tracks.

The route stage now puts such a diode on the nearest free site of the row
next to its pin and fixes it (FIRM), and the keep-out gives up that one
row (0130509). The run log reads::

   route: keep-out 1991.12 1602.82 2795.52 1723.68 gives up rows 1716.12 to 1719.90 for diodes
   route: keep-out 1991.12 1024.38 2795.52 1145.34 gives up rows 1028.16 to 1031.94 for diodes
   route: 1311 diodes at the partition edges, 202 of them fixed in keep-outs

.. list-table::
   :header-rows: 1

   * - run
     - global route (flow's constraints)
     - violations after passes 1 to 8
     - detailed route
   * - cecbbd6, clean clone
     - -0.067 ns setup slow, +0.034 ns hold fast
     - 22,206, 4,086, 3,342, 596, 533, 514, 499, 491
     - stopped in pass 13 (382 left) after about 70 minutes
   * - 0130509, work-tree trial on the cecbbd6 partition build
     - -0.032 ns (TNS -0.053) setup slow, +0.032 ns hold fast
     - 22,593, 3,908, 3,132, 73, 10, 5, 5, 0
     - 0 violations after 16.6 minutes, then two antenna rounds (16 nets,
       then 2) of 5 and 4 minutes

The whole route stage of the trial, global route included, took 2,503 s on
8 threads. The two antenna rounds after detailed routing remain: the 50%
margin on the global routes did not cover 16 nets.

Overflow over parent bank 1 on the 185-row spine (after b961aef)
===============================================================

6c4096a holds the spine at the frozen 185 rows, where the clean run of
b961aef had grown it to 187 rows for ``rx_pix_in``'s 64 threshold flops.
On that floorplan (build carried over from the clean run of b961aef, top
floorplan, placement and tree of de5e43f) the route stage stopped at its
global route::

   Metal4          464846        203040           43.68%             0 /  1 / 25
   Metal5          579101        231099           39.91%             2 /  1 / 35
   Total          1673710        769301           45.96%             3 /  3 / 62
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names 29 gcells: 20 lie over parent bank 1
(1,308.0 to 1,644.5 um by 1,255.0 to 1,491.8 um), with horizontal
capacities of 1 to 5 and nets of ``u_union_find`` and ``u_seam`` (request
buses, ``u_engine1`` read data), and 9 at the west end of the high record
SRAM (1,994 to 2,030 um by 1,173 to 1,252 um). Over a bank the SRAM blocks
Metal1 to Metal4, so Metal5 is the only east-west layer, and the stage
already halves its capacity there (the banks' supply vias).

Trials of the global route alone, each a work-tree session at 4 threads on
the same tree database (``flow/top_route.tcl`` with one change), stopped
once the global route and its repair were reported:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - usage
     - setup before repair (flow's constraints)
   * - none (Metal4 to TopMetal1 at 0.1, Metal5 over the banks 0.5)
     - 62
     - 45.96%
     - not reached
   * - Metal5 over the banks 0.4
     - 69
     - 45.92%
     - not reached
   * - Metal5 over the banks 0.35
     - 46
     - 45.86%
     - not reached
   * - 80 congestion iterations in place of 30
     - 0
     - 46.54%
     - -3.851 ns
   * - Metal3 0.3 in place of 0.4
     - 0
     - 44.50%
     - -0.988 ns
   * - Metal4 to TopMetal1 0.05 in place of 0.1
     - 0
     - 43.26%
     - -0.997 ns

5a25def takes the last: the upper layers were 40 to 44% used, and the
spare capacity lets the nets go round the bank on Metal4 and Metal5 rather
than over it, with the least wire of the three that routed.

Rebuffer chains in the repair at global route
---------------------------------------------

The run of 5a25def (fresh clone, build carried over up to the tree) then
stopped at the stage's own gate before detailed routing::

   route: global route, slow corner setup -0.997 ns, fast corner hold -0.052 ns before repair
   route: global route, slow corner setup -1.528 ns (TNS -133.914), hold 0.228 ns
   Error: top_route.tcl, 379 route: timing too far off for detailed routing

``repair_timing -setup`` had reported +0.031 ns, but its worst path after
legalization and the incremental route ran from
``u_engine1/u_flat_buffer/read_pointer[0]`` through 40 ``rebuffer*``
cells in series (``sg13g2_buf_1``, 0.12 to 0.21 ns each, most with under
15 fF of load) into ``cache_root[40]``. Three trials on the same tree
database:

.. list-table::
   :header-rows: 1

   * - setup repair at global route
     - slow corner setup after repair and legalization
   * - as before (buffering moves allowed)
     - -1.528 ns, TNS -133.9
   * - as before, then the chains of three or more rebuffer cells removed
       (4 chains, 50 cells, the longest 20) and a second repair without
       buffering moves
     - -0.348 ns, TNS -6.4
   * - Metal3 at 0.3 and Metal4 to TopMetal1 at 0.1, chains removed as above
     - -0.039 ns, TNS -0.17
   * - without buffering moves (``-skip_buffering``): 65 cells upsized,
       pin swaps on 34
     - -0.000 ns, TNS -0.000

51a7ba9 takes the last. The run of 488eb4a (fresh clone, build carried
over up to the tree) read the same figures at its global route and went on
to detailed routing.
