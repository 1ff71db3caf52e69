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

Records
=======

* ``tile_labeler_cts.rst``: the SRAM clock pins on the register tree, and the
  hold repair that followed.
