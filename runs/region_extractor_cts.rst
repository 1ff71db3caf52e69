=========================================
region_extractor: clock trees (4_cts.odb)
=========================================

The top's trees are built by ``flow/top_cts.tcl`` on the placed top
(2,815.68 x 2,751.84 um, four partitions of 1,372.80 x 1,005.48 um). ``clk``
reaches 1,026 registers directly, 443 clock gates with about 7,800 registers
behind them, the four partitions and the four SRAMs. ``pclk`` reaches 389
registers. Leaf clusters hold 8 sinks at most, because IHP's Liberty allows a
fanout of 8 on clock nets too.

Every figure below rests on the partition's abstract, so it is an estimate.
The views written from the placed partition give ``clk`` an insertion delay
of 3.536 ns at the slow corner and a pin capacitance of 1.37 pF, both from
the partition's unbuffered clock net, and their arcs were written with ideal
clocks.

Partitions on the tree builder's macro tree
===========================================

The first trial left the partitions on ``clk``. The tree builder puts every
macro and every clock gate on one macro tree and then delays each gated
branch until it matches the partitions' insertion delay::

   [INFO CTS-0011]  Clock net "clk" for macros has 447 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1026 sinks.
   [INFO CTS-0036]  inserted 668 delay buffers

The delay buffers are ``sg13g2_buf_16`` (0.1 ns each), in 39 chains, one of
them 42 long ahead of ``clkbuf_regs_0_clk``. The top's registers came out at
6.54 ns at the slow corner.

Fix
---

The partitions' and the SRAMs' clock pins are now taken off ``clk`` before
the tree is built. The partitions get a branch of their own (a repeater
line from the port to the centre of the four pins, then a buffer beside each
pin), and delay cells (``sg13g2_dlygate4sd3_1``, 0.55 ns at the slow corner)
go at the root of whichever side is early, until the mean arrival at the
top's registers is within 0.3 ns of the partitions' pin arrival plus their
insertion delay. The tree builder still balances gated against ungated
registers on its own (125 to 153 delay buffers).

A root buffer every 100 um gave 14 buffer levels across the spine. At 200 um
the top's registers arrive 0.5 ns earlier.

With the placement views the balance then needs 2.3 ns at the root of the
register tree, and the repair after the tree did not converge::

   cts: before balancing, slow corner, clk at the top's registers 3.262 ns, inside the partitions 5.530 ns
   cts: after 4 delay cells, slow corner, clk at the top's registers 5.593 ns, inside the partitions 5.519 ns
   [INFO RSZ-0094] Found 8164 endpoints with setup violations.
          0* | ... |   -3.132 |     -190.5 |    -7431.2 |   8164 | u_apb/u_readback_cdc/_24_/SCE

Most of those endpoints are reset pins. The flow constraints bound
``rst_n`` and ``prst_n`` by ``set_max_delay 10 -ignore_clock_latency``, but
their input delay counts from a reference register (``at_mean_arrival``),
whose clock arrival is then part of the data arrival. Every nanosecond of
``clk`` latency comes off the 10 ns bound of the reset trees. ``scan_en``
and ``test_mode`` count against ``clk`` and reach the ``pclk`` registers, so
they lose the difference between the two trees. That run was stopped.

Trial on estimated routed views
===============================

To carry on while the partition is routed, one trial used copies of the
views with the insertion delay that the partition's own tree gives (mean
register arrival 2.245 ns slow and 1.063 ns fast) and a pin capacitance of
20 fF. The arcs stayed as written, with ideal clocks. ``pclk`` now also gets
delay cells at its root, up to ``clk``'s mean arrival, so that ``scan_en``
and ``test_mode`` into the ``pclk`` registers see two equal trees::

   cts: before balancing, slow corner, clk at the top's registers 3.262 ns, inside the partitions 3.842 ns
   cts: after 1 delay cells, slow corner, clk at the top's registers 3.915 ns, inside the partitions 3.832 ns
   cts: pclk root after 3 delay cells, registers at 3.854 ns against clk's 3.915 ns at the slow corner
   cts: u_union_find/u_uf_bank0/u_macro on clknet_2_1_1_clk_regs, 0.426 ns ahead of its 367 registers at the fast corner
   cts: u_reducer/u_rec_lo/u_macro on clknet_4_9_0_clk_regs, 0.404 ns ahead of its 70 registers at the fast corner
   cts: slow corner setup -0.825 ns, hold 0.088 ns
   cts: fast corner setup 1.953 ns, hold 0.077 ns

The setup that is left is ``test_mode`` and ``rst_n`` into the partitions'
``rst_n`` (a setup time of 3.35 ns in the placement view) and ``rst_n`` into
the reset pins of the union-find queues and seam store (-0.51 ns). Hold
repair added 3,909 buffers, mostly on the partition outputs, whose
clock-to-output in the placement view leaves out the partition's own
latency.

.. list-table::
   :header-rows: 1

   * - trial
     - views
     - tree delay buffers
     - balance delay cells (clk, pclk)
     - clk mean latency, slow (ns)
     - slow setup after repair (ns)
     - fast hold after repair (ns)
   * - partitions on the macro tree
     - placement
     - 668
     - none
     - 6.54
     - not run
     - not run
   * - own branch, buffer every 200 um
     - placement
     - 125
     - 4, 0
     - 5.59
     - -3.13 before repair, stopped
     - not run
   * - own branch, pclk balanced
     - estimated routed
     - 125
     - 1, 3
     - 3.96
     - -0.825
     - +0.077

Skew at the slow corner was 0.65 ns on ``clk`` (3.65 to 4.30 ns) and 0.30 ns
on ``pclk``, and 0.43 and 0.23 ns at the fast corner.

Open
====

The stage has not run on routed views of the partition, which will change
every figure above. The reset bound needs its input delay without the
reference register (plain ``-clock clk``), since it ignores clock latency;
that is for the constraints. The hold buffers on the partition outputs will
go away once the views carry the partition's latency.

Balance against the partitions with finer steps
===============================================

The tree stage balances the mean clock arrival at the top's registers
against that inside the partitions (the clk pin's arrival plus the
insertion delay of the partition's Liberty view) with delay cells at the
root of the early side. Up to fa69757 it used only sg13g2_dlygate4sd3_1
(0.66 ns at the slow corner) and stopped within 0.3 ns. On the partition
views of efdf2e7 the top's registers were 0.42 ns early before balancing,
one cell made them 0.25 ns late, and the clean run of fa69757 stopped at
the route stage's gate with -0.670 ns at global route, on a path from the
union-find queues into the crossbar launched 0.85 ns after its capture
clock.

The stage now takes, at each step, the largest of sg13g2_dlygate4sd3_1,
sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_16 that leaves
the early side early or brings the sides within 0.05 ns. A first version,
which took any cell that brought the sides closer, swung six times between
the sides and added 0.6 ns of latency to both; it was dropped. On the same
placement (the clean run of fa69757, in a work tree)::

   cts: before balancing, slow corner, clk at the top's registers 3.483 ns, inside the partitions 3.902 ns
   cts: sg13g2_dlygate4sd2_1 at the register root, gap 0.419 to 0.074 ns
   cts: after repair, slow corner, clk at the top's registers 3.915 ns, inside the partitions 3.894 ns
   cts: slow corner clk latency 3.915 ns (3.538 to 4.344), skew 0.805 ns, 8808 registers
   cts: fast corner clk latency 1.993 ns (1.692 to 2.467), skew 0.774 ns, 8808 registers
   route: global route, slow corner setup -0.461 ns (TNS -2.521), hold 0.089 ns
   route: global route, fast corner setup 1.950 ns (TNS 0.000), hold 0.062 ns

.. list-table::
   :header-rows: 1

   * - tree stage
     - top's registers against the partitions, slow corner
     - skew slow / fast (ns)
     - setup at global route, flow's constraints (ns)
   * - fa69757 (one cell size)
     - 4.228 against 3.893 ns
     - 0.805 / 0.774
     - -0.670 (TNS -6.737)
   * - four cell sizes
     - 3.915 against 3.894 ns
     - 0.805 / 0.774
     - -0.461 (TNS -2.521)

The balance is now within 0.03 ns, but the top's own skew stays at 0.8 ns
at both corners, against 0.69 and 0.43 ns on the partition views of
cecbbd6, whose top reached -0.026 ns at global route with the same route
script. Where that spread comes from was not found in this round.

The pclk root
=============

The tree stage brings the pclk tree's mean arrival near clk's with delay
cells at the pclk port. The first of them drove the root net of the pclk
tree itself, whose two loads lie 1,170 um apart (``delaybuf_4_pclk`` at
the port, ``clkbuf_0_pclk`` in the middle of the spine), and after routing
in the work-tree trial of 1865534 that was 337 fF against the cell's limit
of 300 fF, sign-off's only electrical fault there. bed8e51 puts a
sg13g2_buf_16 beside the port on that net first and the delay cells ahead
of it. A first try inserted the buffer behind the delay cells, where the
insertion procedure places a cell beside its first load: the buffer went
to the middle of the spine and the pclk skew rose from 0.21 to 0.82 ns.
On the placement of the fa69757 clean run (work tree)::

   cts: pclk root after 4 delay cells, registers at 3.919 ns against clk's 3.820 ns at the slow corner
   cts: slow corner pclk latency 4.033 ns (3.909 to 4.121), skew 0.212 ns, 392 registers
   cts: fast corner pclk latency 1.917 ns (1.848 to 1.984), skew 0.137 ns, 392 registers

The routed capacitance of the new root net was not measured. In one of
these tree runs, hold repair put five buffers on APB inputs in the north
channel keep-out, beyond the legalizer's default reach; the stage's last
legalization now retries with a reach of 1000 um, as the route stage does.

The tree trial through sign-off's timing checks
===============================================

The tree of 67d6940 on the placement of the fa69757 clean run went on in
the same work tree through the route stage of fa69757, the closure round of
1865534 and the final stage, without the pclk root buffer of bed8e51. Its
closure round cleared decap 40 um round its 31 changed cells and moved one
173 um. ``signoff run ... --only slack,electrical,antenna,corners`` on the
result::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 1 pins over; worst partition_diode_190/A 2.666 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst pclkdly_1/X 341.7 fF (at most 300)
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed

Setup at the slow corner is +0.123 ns and hold at the fast corner
+0.024 ns; shift-mode removal from ``rst_n`` is +0.229 ns at the fast
corner. The capacitance fault is the pclk root net that bed8e51 buffers.
The slew fault is on a net into an east partition's input (the diode
beside its pin), which the closure round's electrical step did not flag on
its own extraction with 8% margin; it was not followed further.

Where the top's skew came from: the clock wire estimate (2e4ef69)
==================================================================

The slew fault above came from the closure round, not the tree: the round
had upsized the net's driver (``place15125``, sg13g2_buf_8 to buf_16) and
legalization, with every other cell locked, moved it 162 um from its net
(see ``region_extractor_close.rst``).

The skew was traced register by register on the bed8e51 tree (placement
of the fa69757 clean run, work tree), with an ad hoc script that walks
each register's clock pin back to the port and reads the arrival at every
stage (signoff's ``clock_arrival`` procedures, slow corner). The tree
builder hangs the clock gates on the root tree and pads each gate's branch
with chains of sg13g2_buf_16 (``delaybuf_*``, about 0.1 ns each) to match
the free registers' tree, which itself starts behind 14 such buffers.
Those pads are judged on the tree stage's parasitics. A sample of the
stages::

   u_union_find/u_xbar/req_b[1]  3.917 ns:  ... wire24026 (1715,1217) 2.351 ns -> clkbuf_leaf_27_clk (910,1504) 3.334 ns -> gate _1473_ ...
   u_union_find/u_engine1/walk_last[1]  4.344 ns:  ... delaybuf_66..70 -> clkbuf_leaf_80_clk 3.659 ns -> delaybuf_58, 59 -> gate _6184_ 4.086 ns ...

One branch of about 800 um to a crossbar gate took 0.98 ns on the tree
stage's estimate. The kit's clock wire (``set_wire_rc -clock``, 2.49 ohm
and 0.145 fF per um) is about Metal2's resistance, while global routing
lays long clock nets on the upper layers (Metal4: 0.63 ohm/um). The same
comparison on the 67d6940 trial's final database, sign-off's extraction
at the slow corner against the tree stage's estimate, register by register
(8,808 registers)::

   tree stage:  3.538 to 4.344 ns, mean 3.915 ns, skew 0.806 ns
   final:       3.351 to 4.573 ns, mean 3.844 ns, skew 1.222 ns
   final minus tree stage, per register: -0.618 to +0.468 ns, mean -0.071 ns, standard deviation 0.149 ns

So the pads were set against delays that routing does not keep, and the
skew grew by half from the tree to sign-off. On the bed8e51 tree the route
stage stopped at its gate (work tree, flow's constraints)::

   route: global route, slow corner setup -0.717 ns (TNS -8.106), hold 0.088 ns

The worst path there ends at ``u_xbar/req_b[0]``, captured at 2.919 ns
against about 3.9 ns at the tree stage: the 800 um branch is fast once
routed.

2e4ef69 holds the clock nets to Metal4 and Metal5 in the route stage
(``set_routing_layers -clock Metal4-Metal5``) and gives both the tree and
the route stages the wire of those layers (``set_wire_rc -clock -layers
{Metal4 Metal5}``). On the same placement and partition views (work
tree)::

   cts: before balancing, slow corner, clk at the top's registers 2.538 ns, inside the partitions 3.486 ns
   cts: after repair, slow corner, clk at the top's registers 3.560 ns, inside the partitions 3.470 ns
   cts: slow corner setup 0.023 ns, hold 0.165 ns
   cts: slow corner clk latency 3.560 ns (3.315 to 3.848), skew 0.533 ns, 8808 registers
   cts: fast corner clk latency 1.602 ns (1.468 to 1.821), skew 0.353 ns, 8808 registers
   route: global route, slow corner setup 0.013 ns (TNS 0.000), hold 0.088 ns
   route: global route, fast corner setup 1.956 ns (TNS 0.000), hold -0.037 ns
   route: global route, slow corner clk latency 3.677 ns (3.384 to 4.107), skew 0.723 ns, 8808 registers
   route: global route, fast corner clk latency 1.680 ns (1.506 to 1.950), skew 0.443 ns, 8808 registers

.. list-table::
   :header-rows: 1

   * - tree and route stage
     - skew at the tree stage, slow / fast (ns)
     - skew at global route, slow / fast (ns)
     - setup at global route, flow's constraints (ns)
   * - bed8e51 (kit's clock wire, clock on Metal2 to TopMetal1)
     - 0.805 / 0.774
     - not measured
     - -0.717 (TNS -8.106)
   * - 2e4ef69 (clock on Metal4 and Metal5, estimated so)
     - 0.533 / 0.353
     - 0.723 / 0.443
     - +0.013 (TNS 0)

Setup at global route is met, and the route stage went on to detailed
routing. But the routed clock does not follow either estimate. The same
register-by-register comparison on the routed database (the route stage's
own extraction, slow corner, no derate) against the tree stage's estimate
with the Metal4 and Metal5 wire::

   tree stage:  3.315 to 3.848 ns, mean 3.560 ns, skew 0.533 ns
   routed:      3.675 to 4.888 ns, mean 4.077 ns, skew 1.213 ns
   routed minus tree stage, per register: +0.204 to +1.179 ns, mean +0.517 ns, standard deviation 0.182 ns, correlation 0.19

The routed tree is half a nanosecond slower than planned and its skew is
1.21 ns, as it was with the kit's clock wire (1.22 ns at sign-off on the
67d6940 trial). One net on the crossbar branch, ``delaynet_10_clk`` (one
sg13g2_buf_16 to six others, about 2 mm of Metal4 and Metal5), carries
330 fF and 1.48 kohm of segment resistance in the extraction, and takes
0.5 ns from driver to the farthest load. So 2e4ef69 moved the global
route's estimate, not the routed tree: the gate at global route passed on
a clock that routing does not deliver, and the closure round then started
at -1.6 ns (``region_extractor_close.rst``). Why the placement and global
route estimates miss the routed clock nets by this much was not found; the
next step is to compare one long clock net's Steiner estimate, global
route and extraction segment by segment, and to balance the gated
branches on the route's extraction rather than on estimates.
