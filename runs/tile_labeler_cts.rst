====================================
tile_labeler: clock tree (4_cts.odb)
====================================

The clock tree was built on the placed partition (12,797 cells, slow-corner
WNS +0.35 ns) by ``flow/tile_cts.tcl``, with leaf clusters of 8 sinks at most
and a root buffer every 100 um. The tree builder splits ``clk`` into a macro
tree and a register tree, and it counts the 60 clock gates as macros::

   [INFO CTS-0011]  Clock net "clk" for macros has 60 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 385 sinks.
   [INFO CTS-0036]  inserted 71 delay buffers

The four SRAM clock pins are taken off ``clk`` before the tree is built, so
that they don't get a macro tree of their own, and they are joined to the
tree afterwards. Timing is then repaired at the slow and fast corners in
one session, with the port budgets counted from the mean clock arrival.

First run
=========

Each SRAM was joined to the leaf net that clocks most of the registers at its
pins (the ungated net ahead of the gate for the pixel banks). Two faults
showed up.

The feature tables missed hold by a wide margin on ``A_DIN``. Their leaf net
arrives 0.25 ns after the launching registers at the fast corner, and the
SRAM's hold time there is 0.36 ns, well above a register's clock-to-output
of 0.14 ns::

        0 |  0 |  0 |  0 | +0.0% | -1.039 | -83.662 | u_feat/u_feat_hi/u_macro/A_DIN[34]
   [INFO RSZ-0032] Inserted 432 hold buffers.

Most of those buffers would have gone into the 90 um feature channel, which
is kept for the register rows at the SRAM pins.

The tree builder also left one buffer driving 16 buffers on the gated branch
of the pixel read registers, which breaks IHP's fanout limit of 8 on a
clock net::

   clkbuf_0_u_pixbuf/_055_/X                 8     16     -8 (VIOLATED)

Fix
===

Each SRAM now hangs on its registers' branch, but as far up it as needed to
arrive at least 0.4 ns ahead of those registers at the fast corner. The
early clock also gives the 5.2 to 6.4 ns read paths more room, and the
address and write data still have several nanoseconds of setup slack. A
clock net over the fanout limit gets a second driver of the same size on the
same input, and the loads are shared between the two by position::

   cts: clknet_0_u_pixbuf\/_055_ split, 16 loads
   cts: u_pixbuf/u_pix_bank1/u_macro on clknet_leaf_0_clk, 0.434 ns ahead of its registers at the fast corner
   cts: u_feat/u_feat_lo/u_macro on clknet_0_clk_regs, 0.410 ns ahead of its registers at the fast corner

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - worst hold before repair (ns)
     - hold buffers
     - clock nets over fanout 8
     - slow setup after repair (ns)
   * - SRAM on its registers' leaf
     - 360
     - -1.039
     - 432
     - 1
     - +0.011
   * - SRAM 0.4 ns ahead, nets split
     - 278
     - -0.156
     - 253
     - 0
     - -0.020

Hold figures include the 0.08 ns repair margin. After the second run the
register clock arrival spreads from 2.02 to 2.54 ns at the slow corner (mean
2.25 ns) and from 0.96 to 1.27 ns at the fast corner (mean 1.06 ns). Fast
corner hold is +0.080 ns.

The slow-corner setup miss of 0.020 ns is on ``scan_en`` into a clock gate's
test enable (``u_pixbuf/u_fill/_74_/SCE``). The flow's constraints leave
``scan_en`` free at the functional period so that shift paths get hold
repair. Sign-off holds it at 0 in the functional mode and times it at 40 ns in
scan shift, so this path is not a real miss. The first run's log was
overwritten by the second, and its figures are taken from the session's
output.
