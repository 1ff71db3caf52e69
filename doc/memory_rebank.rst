=====================
Pixel buffer rebank
=====================

The current IHP SRAM release withdraws RM_IHPSG13_1P_1024x64_c2_bm_bist. Each
``tile_labeler`` held its ping-pong pixel buffer in one such macro, with the
two tiles of the ping-pong in its lower and upper halves. The buffer is now
two RM_IHPSG13_1P_512x64_c2_bm_bist macros, ``u_pix_bank0`` and
``u_pix_bank1``, in every partition. The kit set-up script
(``flow/kit/setup.sh``) leaves every view of the withdrawn shape out of the
platform copy, so a netlist or macro list that still names it fails to read
or link.

Address mapping
===============

The old bit 9 selected the half of the ping-pong, which is the tile parity.
It becomes the bank select, and the lower nine bits become the bank address
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - RM_IHPSG13_1P_1024x64
     - ``u_pix_bank0``, ``u_pix_bank1``
   * - tile parity
     - A_ADDR[9]
     - bank select, 0 for ``u_pix_bank0`` and 1 for ``u_pix_bank1``
   * - word address, row x 8 + column/8
     - A_ADDR[8:0]
     - A_ADDR[8:0] of the selected bank
   * - data
     - 64 bits, lowest column in the lowest byte
     - unchanged
   * - fill and labeling
     - take turns on the one port
     - fill writes the fill bank and labeling reads the label bank, each on
       its own port
   * - read-back
     - free cycles of the one port
     - free cycles of the addressed bank's port
   * - read latency
     - 3 cycles
     - 3 cycles

For example, word 300 of a tile of parity 1 was old address 812 (0x32C). It is
now address 300 (0x12C) of ``u_pix_bank1``.

The read path keeps the reference model's latency of three cycles from the
address register to the block register. The address register drives both
banks, the DOUT register sits behind a 2:1 bank multiplexer whose select is
registered with the address, and the block register follows. The partition
testbench measures the latency on the read-back port and the tile interval on
the RTL and on the rebanked netlists.

Timing
======

The figures are the A_CLK to A_DOUT delays of the kit's Liberty at the slow
corner (1.08 V, 125 C), taken from the tables at three points of clock slew
and load.

.. list-table:: A_DOUT delay, rise / fall (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - macro
     - 8 ps, 0.8 fF
     - 107 ps, 10 fF
     - 595 ps, 64 fF
   * - 1024x64 (withdrawn)
     - 7.27 / 7.16
     - 7.35 / 7.23
     - 7.58 / 7.44
   * - 512x64
     - 6.42 / 6.31
     - 6.48 / 6.37
     - 6.73 / 6.59
   * - 1024x32
     - 7.25 / 7.14
     - 7.32 / 7.20
     - 7.55 / 7.42

At 10 fF, with 0.3 ns of uncertainty and 5% derate, the 1024x64 left
10 - 0.3 - 1.05 x 7.35 = 2.0 ns to the DOUT register. The 512x64 leaves 2.9 ns,
and the 0.9 ns gained pays for the bank multiplexer in front of the register.
At the fast corner (1.32 V, -55 C) the 512x64's DOUT comes at least 2.32 ns
after the clock, so the DOUT register has no hold risk.

Area and floorplan
==================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1 x 1024x64
     - 2 x 512x64
   * - size (um)
     - 784.48 x 336.46
     - 2 x 784.48 x 191.34
   * - area (um\ :sup:`2`)
     - 263,946
     - 300,205
   * - pins
     - 353
     - 2 x 351
   * - column height (um)
     - 336.46
     - 2 x 191.34 + 80 = 462.68, with the pin channel

The banks add 36,259 um\ :sup:`2` (14%) of macro area per partition. They are
placed at the top of the macro column, facing each other pins inward across
the 80 um pixel channel, which holds the address, write data and DOUT
registers. The whole column and the margin it leaves in the partition outline
are derived in the specification (Floorplan). Twice as many pins now sit on
facing edges, and the 512x64 obstructions still block Metal1 to Metal4, so the
pixel path and the feature update compete for the tracks at the channel ends.
The floorplan and global placement run of ``tile_labeler`` reports the cell
density and the Metal2 and Metal3 overflow in each channel.

Power
=====

The Liberty gives the internal energy on A_CLK per access and the leakage at
the slow corner as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - buffer
     - read (pJ)
     - write (pJ)
     - leakage (nW)
   * - 1 x 1024x64
     - 68.04
     - 86.23
     - 5,226
   * - 2 x 512x64, one enabled
     - 55.88
     - 66.28
     - 2 x 2,613
   * - 2 x 1024x32, both enabled
     - 2 x 36.08
     - 2 x 46.03
     - 2 x 2,613

If every word is written once and read once per tile, a tile costs 79.0 nJ in
the old macro and 62.5 nJ in the new banks, or 3.1 and 2.4 mW per partition at
one tile every 2,560 cycles. These are estimates from the Liberty energies
alone. The power figure of record comes from the workload run's activity.

The width split
===============

Two 1024x32 macros side by side, each holding 32 bits of every word, were
considered and dropped. Each macro would still hold both halves of the
ping-pong behind one port, so fill, labeling and read-back would still take
turns, and every access would enable both macros, at 72.16 pJ a read against
55.88 pJ. Their DOUT is as late as the withdrawn macro's. The split is
19,839 um\ :sup:`2` smaller than the two 512x64 banks, but side by side it is
833.28 um wide, wider than the 784.48 um macro column.
