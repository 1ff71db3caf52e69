=================================================
region_extractor: GDS stream and its via check
=================================================

The GDS of the top is streamed by KLayout from ``6_final.def`` with the
platform copy's ``.lyt`` and ``.map``, the cell and SRAM layouts of the kit
and, once it exists, the partition's own ``6_final.gds``. It was tried on the
clock-tree trial's database (placed, not routed), which holds the power grid
and no signal wiring, to prove the commands of ``top-final`` before a routed
top exists.

First stream
============

The stream stopped with eight errors, all on cells inside the kit's SRAM
layouts::

   [ERROR] LEF Cell 'RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB' has no matching GDS/OAS cell. Cell will be empty.
   [ERROR] LEF Cell 'RM_IHPSG13_1P_BITKIT_16x2_TAP' has no matching GDS/OAS cell. Cell will be empty.

Those frames are empty in ``RM_IHPSG13_1P_64x64_c2_bm_bist.gds`` itself, so
they are allowed to stay empty (``GDS_ALLOW_EMPTY``), as is the partition's
cell until the partition is routed.

The check of the stream, ``flow/gds_check.py``, then reported nine empty
cells and yet let the recipe go on. ``klayout -zz -r`` returns 0 when its
Python script ends with ``sys.exit("...")``, and prints nothing. A two-line
script that only calls ``sys.exit`` shows the same. The recipe now compares
the counts that the check prints instead::

   gds_check: 47206 of 47206 components, 39315 of 39315 vias, 9 empty cells
   final: GDS incomplete, build/tile_labeler/6_final.gds does not exist yet

.. list-table::
   :header-rows: 1

   * - stream
     - errors
     - components
     - vias
     - outcome
   * - first
     - 8
     - not checked
     - not checked
     - stopped
   * - bit-cell frames allowed empty
     - 0
     - 47,206 of 47,206
     - 39,315 of 39,315
     - stops as incomplete, no partition GDS

Not checked
===========

No routed top exists yet, so the signal vias, the final netlist and the
parasitics have not been checked on a real ``6_final.def``. The tile's own
``tile-final`` recipe calls ``gds_check.py`` the same way and will pass
whatever the check finds.
