==================
Integration notes
==================

The region extractor is a hard block for IHP SG13G2. It takes 128x128 patches
of signed 8-bit difference pixels on a 64-bit stream at its west edge and
sends one feature record per defect on a 64-bit stream at its east edge. It
is configured and read through an APB slave at its north edge, and its scan
ports are on the south edge. The chip carries two of them. The ports,
formats and registers are in the interface specification, and the design in
the specification.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - pin
     - functional
     - scan shift
     - notes
   * - ``clk``
     - 100 MHz
     - 25 MHz
     - core clock, west edge
   * - ``pclk``
     - 50 MHz
     - 25 MHz
     - APB clock, north edge, asynchronous to ``clk``
   * - ``rst_n``
     - async assert
     - raw pin
     - core reset, active low, west edge
   * - ``prst_n``
     - async assert
     - raw pin
     - APB reset, active low, north edge

The chip needs no phase relation between ``clk`` and ``pclk`` and no order
between the two resets. Each reset is released inside the block through its
own synchronizer, so the chip can drive them from any source. Either domain
can be reset alone while the other runs, and the specification (Clocks and
resets) says what that does. With ``test_mode`` high the synchronizers are
bypassed and the tester controls both resets directly from the pins.

Port timing
===========

The block is timed with the budgets below at the slow corner. The chip must
meet the outside share at every edge. Unless a row says otherwise, an input is
taken as driven by sg13g2_buf_4 and an output as loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 26 26

   * - ports
     - edge
     - clock
     - outside the block
     - inside the block
   * - ``pix_valid``, ``pix_data``, ``pix_last``
     - west
     - ``clk``
     - 4.5 ns input delay
     - 5.5 ns to the input registers
   * - ``pix_ready``
     - west
     - ``clk``
     - 4.5 ns output delay
     - 5.5 ns from its register
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - east
     - ``clk``
     - 6.5 ns output delay, 20 fF load
     - 3.5 ns from the output stage registers
   * - ``rec_ready``
     - east
     - ``clk``
     - 6.5 ns input delay
     - 3.5 ns through a buffer tree to the output stage
   * - ``apb_*``
     - north
     - ``pclk``
     - 8.0 ns in and 8.0 ns out
     - 12.0 ns, register to pin and pin to register
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - both
     - a quarter of the period
     - the rest

The inside figures are before the 0.3 ns setup uncertainty. The record channel
runs across the die to the result buffer with no room for a pipeline stage, so
the chip must route it with repeaters that fit the 6.5 ns. Every output of
the block comes from a register, and no path runs from an input to an output.

Hand-off views
==============

The Makefile builds the following views of both levels from a clean checkout
and the installed tools. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - levels
     - contents
   * - GDS
     - ``tile_labeler``, ``region_extractor``
     - layout with the four partitions and the SRAM macros merged in
   * - LEF
     - both
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - both
     - timing models at the slow and fast corners, written from the routed
       design
   * - netlists
     - both
     - gate-level Verilog after routing, with scan stitched and the macros as
       instances
   * - SPEF
     - both
     - parasitics per corner, extracted from the routed design
   * - SDC
     - both
     - constraints for the functional and shift modes

A chip simulation of the netlist needs the kit's Verilog models of the four
macro shapes used (RM_IHPSG13_1P_512x64, 256x64, 1024x16 and 64x64, all
``_c2_bm_bist``). The withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist appears in no
view, and the memo on the pixel-buffer rebank maps it to the new banks.

Power
=====

The block has one supply pair, VDD and VSS, brought out on TopMetal2 at the
top, and uses TopMetal2 for power only. The partitions have their supply pins
on TopMetal1, joined by the top's TopMetal2 grid, and the SRAM array supply
(VDDARRAY) is tied to VDD inside. The static IR drop limit of 3% per rail is
the block's own, from its TopMetal2 pins to every cell, and is split as 1.5%
at the top and 1.5% in each partition. Any drop in the chip's grid up to the
block's pins comes on top of that and is the chip's budget.

Scan
====

The block has full scan with muxed-D flip-flops and eleven chains, shifted at
25 MHz with ``scan_en`` and ``test_mode`` both high. Chains 0 to 9 shift on
``clk`` and chain 10 on ``pclk``, so both clocks must run in shift. Clock
gates are held open by ``scan_en``. The chain lengths are known after
stitching and are given in the run records.

Two blocks on one chip
======================

The two blocks are independent, one per half of the inspection sensor. Each
needs its own pixel stream from its comparison block, its own record channel
to the result buffer and its own 4 KB APB window, because both return the same
ID. They may share ``clk``, ``pclk`` and the resets, or have their own.

A block may be placed at R0 or MX, which both keep the pixel stream on the
west edge and the records on the east edge (MX moves the APB ports to the
south and the scan ports to the north). R180 or MY would swap the pixel and
record edges, which the port budgets were not set for.

For the whole chip the two blocks count twice: 40 SRAM macros and about
144,000 placed cells on 2 x 6.97 mm\ :sup:`2`. The cell count is an estimate
until trial synthesis.
