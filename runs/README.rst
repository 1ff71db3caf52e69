====
Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) for setup and at the fast corner for hold, with 5% derate and
the 0.3 ns setup and 0.05 ns hold uncertainty. Before the clock tree the
clocks are ideal. Area is the standard-cell area without the SRAMs and, at the
top, without the partitions.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
     - note
   * - 645b2f8
     - tile_labeler
     - placed
     - +0.346
     - 0
     - +0.33
     - not run
     - not run
     - 12,797
     - 226,649 (synthesized)
     - 1,276.80 x 1,081.08 um, UF_QUEUE_DEPTH 16
   * - 645b2f8
     - region_extractor
     - placed
     - +0.448
     - 0
     - +0.56
     - not run
     - not run
     - 29,852 (synthesized)
     - 810,572 (synthesized)
     - 2,623.68 x 2,952.18 um, aspect 0.89
   * - dfd3dcf
     - tile_labeler
     - placed
     - +0.198
     - 0
     - +0.279
     - not run
     - not run
     - 12,797
     - 226,649 (synthesized)
     - widened to 1,372.80 x 1,005.48 um
   * - dfd3dcf
     - region_extractor
     - placed
     - +0.705
     - 0
     - not read
     - not run
     - not run
     - 29,852 (synthesized)
     - 810,572 (synthesized)
     - 2,815.68 x 2,751.84 um, aspect 1.02

   * - 9e43cea
     - tile_labeler
     - placed
     - +0.830
     - 0
     - +0.431
     - not run
     - not run
     - 12,797
     - 226,649 (synthesized)
     - port band 160 um under the SRAM column
   * - 645b2f8, route stage of d60ab5c
     - tile_labeler
     - detailed route (trial)
     - +0.126 (global route)
     - not read
     - +0.052 (global route)
     - 0
     - 10 and falling when read
     - not read
     - not read
     - on the earlier 1,276.80 x 1,081.08 um outline, from its clock-tree database
   * - d60ab5c
     - region_extractor
     - clock tree (trial)
     - -0.825
     - not read
     - +0.077
     - 12,417 gcells
     - not run
     - 47,198 instances
     - not read
     - estimated partition views; channels filled by placement
   * - d60ab5c
     - region_extractor
     - placed
     - +0.580
     - 0
     - +0.431
     - not run
     - not run
     - 29,852 (synthesized)
     - 810,572 (synthesized)
     - channels kept for wires
   * - e5a3e20
     - tile_labeler
     - routed, ECO, whole sign-off
     - -0.100
     - -0.100
     - +0.024
     - 0
     - 0
     - 14,752
     - 335,980
     - 27 checks pass; slack and electrical open
   * - aad327c
     - region_extractor
     - clock tree on routed partition views
     - -0.375
     - not read
     - +0.079
     - 26 after 30 iterations
     - not run
     - 28,786 (synthesized)
     - not read
     - ``rec_ready`` path with hold delay cells; adjustments 0.65, 0.5, 0.15
   * - 7fee630
     - region_extractor
     - global route, repair, detailed route started
     - -0.076
     - -0.076
     - +0.080
     - 0 (adjustments 0.65, 0.4, 0.1)
     - 56 after 9 passes, not ended
     - not read
     - not read
     - detailed route not finished at the last commit
   * - 323c4df
     - tile_labeler
     - routed from an empty build, two ECO rounds, whole sign-off
     - +0.067
     - 0
     - +0.057
     - 0
     - 0
     - 14,789
     - not read
     - slack and electrical (35 slew, 42 capacitance pins) open; superseded
   * - ce5f276
     - tile_labeler
     - two ECO rounds with long-net buffers, whole sign-off
     - +0.054
     - -0.025 (recovery, 5 endpoints)
     - +0.055
     - 0
     - 0
     - 14,943
     - 338,651
     - SIGNOFF OPEN: 26 pass; recovery, clock slew, 1 slew and 1 capacitance pin open
   * - 323c4df
     - region_extractor
     - placed, clock tree, global and detailed route from an empty build
     - +0.073 (global route)
     - 0
     - +0.027 (global route)
     - 0
     - 0 before antenna repair
     - 28,786 (synthesized)
     - 804,614 (synthesized)
     - placed +0.523, after the tree +0.116 and +0.079 hold; antenna rounds rerun the router
   * - 85f4598 to e99b49e
     - region_extractor
     - second build: floorplan to detailed route, flow slack under the 15% data derate
     - -0.372 (global route, derated)
     - -2.162 (derated)
     - +0.071 (global route)
     - 0
     - 0 after three antenna rounds (58, 10, 2 nets)
     - 28,786 (synthesized)
     - 804,614 (synthesized)
     - first global-route attempt stopped at -1.755 ns after buffer removal (design review C3)
   * - e99b49e
     - region_extractor
     - second build: sizing ECO, final, partial sign-off (region_extractor.quick)
     - -1.033
     - -2.484
     - -0.031
     - 0
     - 0 (router), sign-off DRC in the whole run
     - 46,743 (placed, without fill)
     - 1,164,800 (sign-off figure cell_area_um2)
     - equiv, rtl, gatesim, macros, IR, power pass; 12 crossbar endpoints miss setup; clock slew at one reducer leaf
   * - e99b49e
     - region_extractor
     - second build: whole sign-off (-j 8 --record)
     - -1.033
     - -2.484
     - -0.031
     - 0
     - 0 (862 rules, partitions and SRAMs as black boxes), LVS clean
     - 46,743 (placed, without fill)
     - 1,164,800 (sign-off figure cell_area_um2)
     - SIGNOFF OPEN, 26 passing; open slack, clocks, electrical, levels (``region_extractor_signoff.rst``)
   * - 3cefe93
     - region_extractor
     - second build's routed database, ECO run again (design review D1 to D4), timing run
     - -0.386
     - -1.047
     - +0.024
     - 0
     - 0 (router)
     - 46,769 (placed, without fill)
     - not read
     - clocks pass; 6 endpoints miss setup; 3 pins within 2.4% over slew limits; whole run stopped at DRC
   * - 232a471
     - region_extractor
     - second ECO round (D5) on 3cefe93's result, timing run
     - +0.092
     - 0
     - +0.024
     - 0
     - 0 (router)
     - 46,771 (placed, without fill)
     - not read
     - slack, clocks and electrical pass
   * - 5dee46e, be16ef3
     - tile_labeler
     - closure round (two passes) on ce5f276's database, final views, whole sign-off (twice, same result)
     - +0.045
     - 0 (recovery +0.323)
     - +0.056
     - 0
     - 0 (862 rules), LVS clean
     - 14,954
     - 338,866
     - SIGNOFF PASS, 29 passing (``tile_labeler_close.rst``, ``tile_labeler_signoff.rst``)

   * - a7bf743 (work tree, trials)
     - region_extractor
     - placement trials for the crossbar's request registers, two to global route
     - +0.275 (trial 6, placed)
     - 0
     - +0.028 (trial 6, global route)
     - 47 gcells (gap 400 um); 0 (trial 6)
     - not run
     - not read
     - not read
     - registers on their drivers taken (``region_extractor_crossbar.rst``)
   * - 33ec942 (work tree)
     - tile_labeler
     - route, closure round (two passes), whole sign-off
     - +0.066
     - 0
     - +0.053
     - 0
     - 0 (862 rules), LVS clean
     - 14,904 (and 15,410 decap)
     - 339,290
     - SIGNOFF FAIL on clocks: 401 ps at typical behind a leaf 300 um from its loads (``signoff_clean.rst``)
   * - a3db455 (clean clone)
     - tile_labeler
     - ``make signoff`` from an empty build, whole sign-off with ``--record``
     - +0.256 (recovery; setup +0.453)
     - 0
     - +0.027
     - 0
     - 0 (862 rules), LVS clean
     - 14,848 (and 15,371 decap)
     - 338,836
     - SIGNOFF PASS, 28 passing; scan-tile and xcheck-tile pass (``signoff_clean.rst``)
   * - a3db455 (clean clone)
     - region_extractor
     - ``make signoff``: floorplan to detailed route
     - +0.293 (placed)
     - 0
     - +0.043 (global route)
     - 0
     - not run
     - not read
     - not read
     - global route -0.105 ns setup on the flow's constraints; stopped in the thirteenth detailed-route pass (644 violations) after 80 minutes (``signoff_clean.rst``)
   * - cecbbd6 (work tree trial)
     - region_extractor
     - route with the banks' TopMetal1 stripes 60 um apart and Metal5 halved over the banks
     - -0.067 (global route)
     - -0.078 (global route)
     - +0.034 (global route)
     - 0
     - 467 after ten passes, passes of about 6 minutes from the tenth
     - not read
     - not read
     - tail shorter, not gone (``signoff_clean.rst``)
   * - 0130509 (work tree)
     - region_extractor
     - route: partition-edge diodes in the record bands fixed by their pins
     - -0.032 (global route)
     - -0.053 (global route)
     - +0.032 (global route)
     - 0
     - 0 after 8 passes (16.6 minutes), two antenna rounds
     - not read
     - not read
     - the detailed-route tail is gone (``region_extractor_route.rst``)
   * - a61beb8 (work tree)
     - region_extractor
     - closure round and final stage on the route of 0130509
     - -2.029 (function mode, own extraction)
     - not read
     - +0.024
     - 0
     - 0
     - 46,233 (and 18,854 decap)
     - not read
     - a resized bank address buffer legalized 441 um away (``region_extractor_close.rst``)
   * - efdf2e7 (work tree)
     - region_extractor
     - closure round, final stage, sign-off without DRC and LVS
     - +0.010 (function mode, own extraction)
     - not read
     - +0.026
     - 0
     - 0
     - 46,229 (and 18,268 decap)
     - not read
     - sign-off: electrical and slack fail (input-port gate on 0.48 pF, a bank output at 67.8 fF, rst_n removal -0.037 ns in shift mode), the other checks run pass (``region_extractor_close.rst``)
   * - efdf2e7 (clean clone)
     - tile_labeler
     - ``make signoff`` from an empty build, whole sign-off with ``--record``
     - +0.260 (recovery)
     - 0
     - +0.038
     - 0
     - 0, LVS clean
     - 14,835 (and 14,312 decap)
     - 338,761
     - SIGNOFF PASS, 28 passing; scan-tile and xcheck-tile pass; views in 28 minutes (``signoff_clean.rst``)
   * - efdf2e7 (clean clone)
     - region_extractor
     - ``make signoff``: floorplan to the route stage
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not read
     - not read
     - stopped in the route stage: a hold buffer for ``apb_paddr[3]`` put in the north channel keep-out found no site (DPL-0036)
   * - fa69757 (clean clone)
     - tile_labeler
     - ``make signoff`` from an empty build, whole sign-off with ``--record``
     - +0.260 (recovery)
     - 0
     - +0.038
     - 0
     - 0, LVS clean
     - 14,835 (and 14,312 decap)
     - 338,761
     - SIGNOFF PASS, final DEF equal to efdf2e7's (cece2470); ``runs/signoff.csv`` partition rows
   * - fa69757 (clean clone)
     - region_extractor
     - ``make signoff``: to the route stage's gate
     - -0.670 (global route, flow's constraints)
     - -6.737
     - -0.030 (global route)
     - 0
     - not run
     - not read
     - not read
     - tree 0.34 ns late against the partitions, 0.8 ns skew (``signoff_clean.rst``)
   * - 1865534 (work tree, partition of cecbbd6)
     - region_extractor
     - route, closure round, final stage; sign-off's slack, electrical, antenna and corners
     - +0.006
     - 0
     - +0.023
     - 0
     - 0 after 8 passes, two antenna rounds
     - 46,275 (and 18,707 decap)
     - not read
     - slack, antenna, corners pass; electrical fails on the pclk root net, 337 fF of 300 (``region_extractor_close.rst``)
   * - 67d6940 (work tree, placement of the fa69757 clean run)
     - region_extractor
     - tree, route, then the closure round of 1865534
     - -0.461 (global route, flow's constraints)
     - -2.521
     - +0.062 (global route)
     - 0
     - 0 after 7 passes; 1 antenna fault left after 3 repair rounds
     - not read
     - not read
     - balance within 0.03 ns after repair, skew 0.805 ns slow, 0.774 ns fast (``region_extractor_cts.rst``)

   * - bed8e51 (work tree, placement of the fa69757 clean run)
     - region_extractor
     - tree, route stage (stopped at its gate)
     - -0.717 (global route, flow's constraints)
     - -8.106
     - +0.048 (global route)
     - 0
     - not reached
     - not read
     - not read
     - crossbar request register captured 1 ns earlier than the tree stage planned (``region_extractor_cts.rst``)
   * - 2e4ef69 (clean run)
     - tile_labeler
     - whole sign-off
     - +0.260 (recovery; setup +0.458)
     - 0
     - +0.038
     - 0
     - 0
     - 14,831 (and 14,312 decap)
     - not read
     - SIGNOFF PASS, final DEF cece2470 as in efdf2e7 and fa69757 (``signoff_clean.rst``)
   * - 2e4ef69 (clean run)
     - region_extractor
     - whole sign-off, one closure pass
     - -0.046
     - -0.048
     - -0.074
     - 0
     - 0
     - 46,257 (and 16,168 decap)
     - not read
     - SIGNOFF FAIL on slack and electrical (8 pins); global route +0.013 ns; routed clock 0.52 ns later than planned (``signoff_clean.rst``, ``region_extractor_cts.rst``)
   * - a875f0e (work tree, the 2e4ef69 top)
     - region_extractor
     - second closure pass; sign-off's slack, electrical, antenna, corners, clocks
     - passes
     - 0
     - -0.011
     - 0
     - 0 after the pass's route
     - 46,376 (and 15,509 decap)
     - not read
     - hold misses 55 to 8, pins over a limit 8 to 3 (``region_extractor_close.rst``)
   * - 7d8ca33 (work tree, the 2e4ef69 top)
     - region_extractor
     - third closure pass; sign-off's slack, electrical, antenna, corners, clocks
     - +0.057
     - 0
     - +0.014
     - 0
     - 0 after the pass's route
     - 46,427 (and 15,110 decap)
     - not read
     - the five checks pass (``region_extractor_close.rst``)
   * - 4acb01b (clean run)
     - tile_labeler
     - whole sign-off
     - +0.260 (recovery; setup +0.458)
     - 0
     - +0.038
     - 0
     - 0
     - 14,831 (and 14,312 decap)
     - not read
     - SIGNOFF PASS, final DEF cece2470 again (``signoff_clean.rst``)
   * - 4acb01b (clean run)
     - region_extractor
     - whole sign-off, three closure passes
     - +0.057
     - 0
     - +0.014
     - 0
     - 0
     - 46,419 (and 15,110 decap)
     - not read
     - SIGNOFF PASS, 29 checks; flat hold +0.002 ns; own check antenna-strict fails (``signoff_clean.rst``)
   * - 3fad7ad (clean run)
     - tile_labeler
     - whole sign-off
     - +0.260 (recovery; setup +0.458)
     - 0
     - +0.038
     - 0
     - 0
     - 14,831 (and 14,312 decap)
     - not read
     - SIGNOFF PASS, final DEF cece2470 again; ``--release`` SIGNOFF PASS, 30 passed (``signoff_clean.rst``)
   * - 3fad7ad (clean run)
     - region_extractor
     - whole sign-off, three closure passes
     - +0.104
     - 0
     - +0.009
     - 0
     - 0
     - 46,742 (and 15,095 decap)
     - not read
     - SIGNOFF PASS, 29 checks; diodes at the top SRAMs' inputs remove the 251.8 antenna marker; flat hold -0.0005 ns slow, own check flat-timing fails (``signoff_clean.rst``)
   * - b077fee (clean run)
     - tile_labeler
     - whole sign-off
     - +0.260 (recovery; setup +0.458)
     - 0
     - +0.038
     - 0
     - 0
     - 14,831 (and 14,312 decap)
     - not read
     - SIGNOFF PASS, final DEF cece2470 again; ``--release`` SIGNOFF PASS, 30 passed (``signoff_clean.rst``)
   * - b077fee (clean run)
     - region_extractor
     - whole sign-off, three closure passes with hold at every corner and 0.08 ns on paths out of a partition
     - +0.082
     - 0
     - +0.015
     - 0
     - 0
     - 47,028 (and 14,117 decap)
     - not read
     - SIGNOFF PASS, 29 checks; flat hold +0.080 ns slow, +0.015 ns fast, every own check passes; ``--release`` SIGNOFF PASS, 31 passed; release 1.0 (``signoff_clean.rst``)
   * - b961aef (clean run)
     - tile_labeler
     - whole sign-off
     - +0.260 (recovery; setup +0.458)
     - 0
     - +0.038
     - 0
     - 0
     - 14,831 (and 14,312 decap)
     - not read
     - SIGNOFF PASS, final DEF cece2470 again; ``--release`` SIGNOFF PASS, 30 passed (``signoff_clean.rst``)
   * - b961aef (clean run)
     - region_extractor
     - whole sign-off; RTL changed after the freeze in ``rx_pix_in``, with the failing top testbench run ``thresh_boundary`` as its reason
     - +0.068
     - 0
     - +0.022
     - 0
     - 0
     - 47,794 (and 15,524 decap)
     - not read
     - SIGNOFF FAIL: electrical (record SRAMs' A_CLK 0.461 ns against 0.38 at the fast corner) and goals (die area 7.7589e+06 against 7.745e+06, spine 187 rows); ``outlines`` fails; changed in 6c4096a and 3017970, not yet run clean (``signoff_clean.rst``)
   * - 488eb4a to d7030b4 (builds carried over from the clean run of b961aef)
     - region_extractor
     - 185-row floorplan; route, two closure passes, ECO stage; the third pass stopped in its fill placement
     - +0.061 (third pass's sizing, flow's extraction, before its route)
     - not read
     - +0.025
     - 0
     - 0 (route and ECO stage)
     - not read
     - not read
     - no final database, no sign-off; global route needed 0.05 above Metal3 and setup repair without buffering moves; fill placement hung after the ECO stage (``signoff_clean.rst``, Runs of the 185-row top after b961aef; ``region_extractor_route.rst``)
   * - c5c030d (builds carried over up to the second top closure pass)
     - region_extractor
     - whole sign-off; ECO stage with the clock split and 11 setup buffers, third pass, gate ("no pass")
     - +0.082
     - 0
     - +0.029
     - 0
     - 0
     - 47,991 (and 11,931 decap)
     - 1,188,500 (sign-off cell area; equals the placed cells without decap and fill)
     - SIGNOFF PASS, 29 passed, 109.65 mW, die 7.7377e+06 um2; partition SIGNOFF PASS, DEF cece2470; ``antenna-strict`` passes (worst 213.16) (``signoff_clean.rst``)

Records
=======

* ``tile_labeler_cts.rst``: the SRAM clock pins on the register tree, and the
  hold repair that followed.
* ``tile_labeler_route.rst``: global-route overflow where the port band meets
  the logic column, and the layer adjustments that removed it.
* ``region_extractor_cts.rst``: the partitions taken off the tree builder's
  macro tree, and the balance against the partitions' insertion delay.
* ``region_extractor_route.rst``: global-route overflow over the partitions,
  caused by cells in the 30 um channels.
* ``region_extractor_final.rst``: streaming the top's GDS and the via check.
* ``tile_labeler_final.rst``: the partition's timing ECO and final database.
* ``tile_labeler_signoff.rst``: the partition's whole sign-off.
* ``tile_labeler_eco.rst``: the two ECO rounds and the long-net buffers.
* ``tile_labeler_close.rst``: the closure round after the partition's first whole sign-off.
* ``region_extractor_flow.rst``: both builds of the top, the first to its first whole sign-off, the ECO passes on the second, and the closure round and input-port step on the partition's final views.
* ``region_extractor_signoff.rst``: the top's newest whole sign-off.
* ``region_extractor_crossbar.rst``: placement trials for the crossbar's
  request registers, the placement region and the wider gap that were
  dropped, and the determinism of placement.
* ``signoff_clean.rst``: ``make signoff`` from a clean clone, stage wall
  times and verdicts.
* ``region_extractor_close.rst``: the top's closure round on the new flow,
  legalization of the changed cells among decap and freed neighbours, and
  the 2e4ef69 top through one and two passes.
* ``region_extractor_schedule.rst``: the cycle of each step after a
  patch's first beat, paced at 2,560 cycles, for the specification's
  schedule.

Pictures
========

``region_extractor_cells.png`` and ``tile_labeler_cells.png`` are the
final databases of the clean run of b077fee (``make pictures``). The other
pictures come from the earlier runs named in the records that show them.
