=====================================
tile_labeler: routing (5_route.odb)
=====================================

The partition is routed by ``flow/tile_route.tcl`` from the clock tree
database: global route, repair on its parasitics, antenna repair, plain fill
cells, then detailed route. Signals use Metal2 to TopMetal1.

Global route overflow
=====================

The first run took the global-route capacity adjustments of 0.65 on Metal2,
0.5 on Metal3 and 0.15 above. The router did not get rid of its overflow. It
ran its 30 extra iterations, took the non-default rule off clock nets, and
started again::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_65_clk

The run was stopped after nine minutes (``5_route_try1.log``). A global
route of the same database with ``-allow_congestion`` gave the congestion
report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          137448         61815           44.97%             2 /  0 / 25
   Metal5          287408         34399           11.97%             3 /  0 / 97
   Total           748215        172260           23.02%             5 /  3 / 131

Overall usage is low. The 98 congested cells are all horizontal and lie in
one strip, x 734 to 813 um and y 0 to 151 um. That is where the port band
under the SRAM column (the 113 um between the south edge and ``u_feat_hi``)
meets the logic column. The pixel and read-back pins sit on the south edge
under the SRAMs (x 5 to 576 um), so their wires and the port cells placed in
the band all cross that strip to reach the logic column. Only Metal3 and
Metal5 run horizontally there, and a gcell of 7.2 um held 24 to 26 wires
against a capacity of 20 to 26. A few cells on the SRAM's own corner, where
only Metal5 is free, had a capacity of 1 or 2.

The strip is set by the floorplan (pin order and the SRAM column), so the
stages here can only give it more tracks. Metal2 carries the pin access and
keeps its adjustment, and Metal3 and the layers above give up less.

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, above)
     - Metal3 overflow
     - Metal5 overflow
     - total overflow
     - wire length (mm)
   * - 0.65, 0.5, 0.15
     - 25
     - 97
     - 131
     - 1,591
   * - 0.3 on every layer (the kit's)
     - 40
     - 95
     - 143
     - 1,580
   * - 0.65, 0.3, 0.1
     - 5
     - 29
     - 34
     - 1,594
   * - 0.65, 0.15, 0.05 (kept)
     - 0
     - 0
     - 0
     - 1,582

With the kept setting, global routing ends without overflow, and the
partition reaches detailed routing with slow-corner setup at +0.126 ns and
fast-corner hold at +0.052 ns on global-route parasitics::

   route: global route, slow corner setup 0.126 ns, fast corner hold 0.052 ns

The floorplan could relieve the strip for good by moving the pixel and
read-back pins east of the SRAM column or by widening the port band there.
That is for the floorplan's owner and was not tried here.

Detailed route
==============

The first detailed route from that global route did not converge. It stood
at 600 faults after ten passes, most of them Metal4 shorts to the supply
pins over ``u_feat_hi`` (``5_route_try2.log``)::

   Viol/Layer      Metal2 Metal4   Via4 Metal5 To..l1
   Cut Spacing          0      0     15      0      0
   Metal Spacing       13     47      0     77     49
   Short                0    330      0     45     42

The SRAM abstracts cover Metal1 with one rectangle, but Metal2 to Metal4
only with the shapes inside, and the router had taken the gaps across the
SRAM. Each SRAM now gets a full routing blockage on Metal1 to Metal4 (on
Metal2 held 1 um inside, for the pins), and antenna repair at global route
places diodes only, since its jumpers lift wires over the SRAM column.

The Metal4 faults went, but the nets that cross the SRAM column then took
TopMetal1, the only upright layer left there, and the run stopped at 526
faults, 430 of them on TopMetal1 (``5_route_try3.log``). The kit's TopMetal1
tracks are 2.28 um apart while its width and spacing are both 1.64 um, so
wires on neighbouring tracks always break spacing. Two ways round it failed
at global route:

- Signals on Metal2 to Metal5 only: 1,186 overflow after ten minutes
  (``5_1_grt_metal5.log``).
- TopMetal1 tracks at 3.28 um for global routing too: most of its gcells
  lost their capacity, and the route ended with an overflow of 102, 79 of
  it on Metal5 (``5_route_try4.log``).

The kept run routes globally on the kit's tracks and replaces the TopMetal1
tracks with 3.28 um ones just before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - faults after pass 1
     - after pass 3
     - end
   * - try 2: kit tracks, open SRAMs, jumpers
     - 1,237
     - 667
     - 600 after 10 passes, stopped
   * - try 3: SRAMs blocked, diodes only
     - 1,060
     - 545
     - 526 after 5 passes, stopped
   * - kept: as try 3, TopMetal1 at 3.28 um for detailed routing
     - 724
     - 42
     - 10 after 19 passes, still running

The run that kept the kit's TopMetal1 capacity for global routing was
stopped on the earlier outline with 10 shorts. On the current outline
(1,372.80 x 1,005.48 um) the same stage stood at about 100 faults after ten passes, two thirds of them TopMetal1 shorts
(``5_route_try5.log``)::

   Viol/Layer      Metal4 Metal5 To..a1 To..l1
   Cut Spacing          0      0      1      0
   Metal Spacing        0      6      0      5
   Short               12     14      1     64

Global routing had counted TopMetal1 at the kit's 2.28 um pitch, half as
many tracks again as the 3.28 um that detailed routing gets, and had put
4,972 units of demand there, most of it over the SRAM column where
TopMetal1 is the only upright layer left. With TopMetal1 adjusted by 0.35,
so that its capacity matches the real pitch, the demand fell to 2,289 with
no overflow on any layer, and the wires went round the column on Metal3 and
Metal5 instead.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - TopMetal1 adjustment
     - TopMetal1 demand
     - faults after pass 1
     - after pass 3
     - end
   * - try 5 (9b2c0e4)
     - 0.05
     - 4,972
     - 5,488
     - 803
     - 103 after 10 passes, stopped
   * - kept (88ac24f)
     - 0.35
     - 2,289
     - 5,957
     - 847
     - 0 after 5 passes

The kept run needed one antenna round: 14 nets over the ratio got 26 diodes,
and the second detailed route ended at 0 violations and 0 antenna faults::

   route: 0 antenna violations after 1 repair rounds

Clock branches that global routing bent round the column cost hold at
global route, where the repair left the fast corner at -0.555 ns on a scan
input of ``u_feat``. On parasitics extracted from the routed database the
miss was much smaller, and the ECO stage (next record) closed it.
