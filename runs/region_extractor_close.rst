========================================================
region_extractor: closure round on the route of 0130509
========================================================

Once the top's detailed route finished (``region_extractor_route.rst``,
Detailed-route tail over the record halves), its closure round
(``flow/eco_close.tcl``, one pass on the route's own extraction) ran for the
first time on the flow with decap. These runs were made in a work tree on
the partition build of cecbbd6, whose final DEF equals that of the clean
runs (checksum 2c197fee).

Legalization
============

The round resized 17 cells, put 29 buffers beside drivers over their slew
or capacitance limit with 8% wire margin, and added 4 delay gates and 3
input-port gates, 61 cells in all. With every other cell locked the
legalizer found no site for 7 of them (DPL-0036), since the route stage
puts decap in 40% of the free sites. The flow of a61beb8 then cleared decap
10 um round the changed cells, and the round ended with 0 DRC and antenna
violations, but the final stage read::

   final: slow corner setup -3.148 ns (TNS -402.362), hold 0.049 ns

On the sign-off constraints of the function mode the same database had
-2.029 ns of setup at the slow corner, on ``u_union_find/u_xbar/req_b[13]``
into the address of bank 1: the round had resized the bank's address buffer
``place10938`` (buf_4 to buf_8) and the legalizer then moved it 441 um,
from (1,671, 1,448) to (1,837, 1,166). The logic beside the parent banks
and in the reducer is packed to the last site (a 30 um window round that
buffer held logic only), so the nearest free site was far away.

Two other tries did not serve. With ``detailed_placement -max_displacement
{20 10}`` and decap cleared up to 40 um, 28 changed cells found no site.
With the cells near the changed ones free to move as well, the legalizer
also moved existing flops and clock buffers and failed on 53 cells.

The flow of efdf2e7 clears decap within 20 um of every changed cell before
legalizing (40 um where a cell still has no site), logs each move over
20 um, and leaves ``scan_en`` and ``test_mode`` alone in the input-port
step. Both are constants in every sign-off mode, and the gate that the
earlier round put behind ``test_mode``'s buffer drove its five loads
(0.21 pF) with 1.3 ns of slew.

.. list-table:: Closure round on the route of 0130509, work tree
   :header-rows: 1

   * - flow
     - decap removed
     - largest move of a changed cell
     - slow setup after the round, function mode (ns)
     - fast hold, function mode (ns)
   * - a61beb8
     - 301 (10 um)
     - 441 um (``place10938``)
     - -2.029
     - +0.024
   * - efdf2e7
     - 887 (20 um)
     - 227 um (``gain21696``)
     - +0.010
     - +0.026

Slacks in the last two columns are from OpenSTA on the final stage's own
extraction with ``constraints/region_extractor.func.sdc``, not from
sign-off. On the flow's constraints (15% data derate, scan ports free) the
efdf2e7 database reads -0.854 ns setup and -0.048 ns hold.

What is left
============

25 of the 60 changed cells still moved more than 20 um, and 13 of them more
than 100 um: the buffers that the round puts beside the output pins of the
record and parent-bank SRAMs (156 to 220 um), the resized pixel-data
buffers at the west end of the spine (85 to 152 um) and one resized buffer
between the banks (227 um). Their nets now run that far before the buffer.
The route stage leaves no free sites in those places, so the round has none
to use; a reserve kept free there at placement is the fix that was not
tried.

Sign-off of the efdf2e7 trial
=============================

The trial's final database went through ``signoff run
signoff/region_extractor.toml -j 6`` in the work tree, with the partition's
sign-off report of the cecbbd6 clean run beside it. The run was stopped in
DRC, so it gives no verdict. Of the checks that ended, design, size, bench,
antenna, placement, structure, crossings, equiv, grid, coverage,
parasitics, corners, macros, exceptions, clocks, constrained, sdc, routing,
power, ir and gatesim passed. Three failed::

   FAIL  electrical   11 of 19 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_seam/store_entry[1005]$_DFFE_PN0P_/SCD 3.114 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst eco_5_close1_port_dly_226221/X 479.6 fF (at most 300),
          u_union_find/u_uf_bank0/u_macro/A_DOUT[15] 67.8 fF (at most 64)
   FAIL  slack        41 of 42 items passed
     fail removal/shift/fast_1p32V_m40C: -0.036756 ns (at least 0), rst_n to u_rst/u_core_sync/meta$_DFF_PN0_/RESET_B; 4 of 8902 endpoints miss
   ERROR lvs          12 of 13 items passed
     error inside/tile_labeler: nothing shows that this macro is clean

- The slew and the first capacitance fault are one net: the input-port
  step put its delay gate behind the input buffer of ``scan_in[9]``, so the
  gate drove the buffer's whole net. fa69757 puts the gate between the port
  and the buffer.
- ``A_DOUT[15]`` of bank 0 drives the wire to a buffer that the round put
  beside the pin and that legalization moved 216 um. fa69757 repairs with
  40% slew and capacitance margin at global route instead of 20%, so that
  the route stage buffers such nets while the legalizer can still shift
  the cells around them.
- ``rst_n`` and ``prst_n`` have a hold check only in the shift mode, which
  the closure round does not time: the shift mode's port budget counts from
  a register whose clock arrives 0.29 ns ahead of the reset synchronizers.
  fa69757 gives each of them a delay gate between the port and its buffer.
- The LVS error comes from the trial's set-up: the partition GDS in the
  work tree was streamed again, and the partition's sign-off report beside
  it was of another stream of the same layout.

Trials of fa69757 and 1865534
=============================

The flow of fa69757 (40% repair margin at global route, gates between the
input ports and their buffers, gates on ``rst_n`` and ``prst_n``) ran from
the route stage in the same work tree. Its closure round stopped at the
input-port step with STA-0100 (``get_nets -of_objects`` on a port, which
OpenSTA here refuses); 1865534 takes the net from the buffer's input pin,
and the round then ran through. The route stage gave 22,590 violations
after the first pass and 0 after the eighth, then two antenna rounds::

   route: global route, slow corner setup -0.026 ns (TNS -0.034), hold 0.121 ns
   close: 5_close1 before, setup -0.206 ns slow (typical 1.363, fast 1.991), hold 0.005 ns fast (slow 0.115), 7 slew, 2 capacitance violations
   close: delay gate eco_5_close1_port_dly_126267 between rst_n and its input buffer u_rst/wire10932
   close: delay gate eco_5_close1_port_dly_226268 between prst_n and its input buffer input16746
   close: 401 decap cells removed within 20 um of the changed cells, which moved at most 283.62 um
   close: 0 DRC violations, 0 antenna violations after the route and 1 repair rounds

With 40% margin the routed top had 7 slew and 2 capacitance faults on its
own extraction before the round, against 17 and 9 with 20%. Sign-off's
timing checks on the result (``signoff run ... --only
slack,electrical,antenna,corners``)::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   15 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst pclkdly_1/X 336.6 fF (at most 300)
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed

.. list-table:: Slack of the 1865534 trial (sign-off)
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, function mode
     - +0.006 ns
     - +1.366 ns
     - +1.989 ns
   * - hold, function mode
     - +0.105 ns
     - +0.095 ns
     - +0.023 ns
   * - removal, shift mode
     - +0.687 ns
     - +0.394 ns
     - +0.220 ns

The removal miss on ``rst_n`` is gone (+0.220 ns against -0.037 ns), and
the electrical faults of the efdf2e7 trial are gone. What is left is the
first pclk delay cell of the tree stage, which drives the whole root net
of the pclk tree; the closure round repairs signal nets only. The tree
stage now puts a buffer behind that cell (tree trial below). Setup at the
slow corner, +0.006 ns, has no margin left: the worst path runs from the
crossbar's request registers into bank 1's address.

Strict antenna check on the trial's GDS
=======================================

``make antenna-strict`` ran on the merged GDS of the 1865534 trial (top,
partition and SRAM layouts; ``ANTENNA_THREADS=4``, 1,091 s)::

   Ant.b_Metal3 8, Ant.b_Metal4 8, Ant.b_Metal5 8, Ant.b_TopMetal1 8, Ant.b_TopMetal2 8, (26 other rules) 0
   Ant.b_Metal3   ratio 200.042   limit 200.0   8 gates   835.600 734.540
   antenna-strict: 40 markers in 5 of 31 rules

All 40 markers are on one net inside the partition, ``u_pixbuf/net6792``,
which the partition's own GDS shows at the same ratio; the marker stands
once, in the partition cell. No net across a partition edge breaks the
strict rule, so the 1,311 partition-edge diodes cover them. The check
still fails on that one net.

Legalization with freed neighbours (550ee27, 5f467a7, 882b949)
==============================================================

In the tree trial of 67d6940 the round upsized the driver of an east
partition's input net (``place15125``, sg13g2_buf_8 to buf_16) and put a
buffer beside it; with every other cell locked and decap cleared 40 um
round it, legalization moved the driver 162 um, and sign-off then found
the net's slew at the partition-edge diode at 2.666 ns against 2.507 ns.
The round now puts a cell that moved more than 40 um (or the whole set,
when the legalizer gives up) back where it was, frees the logic within
15 um of it, then 30 um, with decap cleared 40 um round the far cell and
20 um round each freed cell, and legalizes again. Clock-tree buffers,
macros and fixed or firm cells stay locked; the nets of every cell that
moved are routed again, and each neighbour moved over 20 um is logged.
The first version (550ee27, limit 20 um, no decap cleared round the freed
cells) ran in the work tree on the routed top of that trial::

   close: legalization failed (DPL-0036) with decap cleared 20 um round the changed cells
   close: 31 cells found no site within 20 um; 902 cells within 15 um of them freed
   close: 5 cells found no site within 20 um; 1082 cells within 30 um of them freed
   close: legalization moved u_union_find/gain21728 37.1 um
   close: 1147 decap cells removed within 40 um of the changed cells, which moved at most 37.14 um
   close: 1082 neighbouring cells freed, 130 of them shifted, at most 231.00 um

The changed cells moved at most 37 um, against 162 um, but one freed cell
went 231 um; 5f467a7 clears decap round the freed cells too and counts a
freed cell that moves far like a changed one. That run was stopped
before its detailed route. 882b949 raised the limit from 20 to 40 um: the
partition's round moves six cells 20 to 25 um (clean run of fa69757), and
with 40 um its result stays as it was (the clean run of 2e4ef69 gives the
same final DEF, cece2470).

The top of 2e4ef69, one pass and two (work tree)
================================================

The tree and route stages of 2e4ef69 (clock nets on Metal4 and Metal5,
``region_extractor_cts.rst``) ran in a work tree on the placement and
partition views of the fa69757 clean run; the clean run of 2e4ef69 built
the same placement and tree, byte for byte (``signoff_clean.rst``). On the
route's extraction the closure round of 882b949 began far from closure::

   close: 5_close1 before, setup -1.628 ns slow (typical 1.464, fast 2.044), hold -0.183 ns fast (slow -0.075), 25 slew, 12 capacitance violations
   close: 5_close1 after the clock leaves and the electrical margin, setup -0.639 ns slow (typical 1.464, fast 2.044), hold -0.344 ns fast (slow -0.466), 0 slew, 0 capacitance violations
   close: 5_close1 after 31 resized cells, setup 0.056 ns slow (typical 1.464, fast 2.044), hold -0.344 ns fast (slow -0.466), 0 slew, 0 capacitance violations
   close: 3104 decap cells removed within 40 um of the changed cells, which moved at most 46.01 um
   close: 3355 neighbouring cells freed, 827 of them shifted, at most 118.26 um
   close: 1066 cells changed, 1935 nets rerouted

The worst path on the route's extraction started at a crossbar request
register whose output drove 333 fF at 2.1 ns of slew, and ended at the
address of a parent bank clocked 1.8 ns earlier than the register. The
round put in over a hundred hold delay gates, most of them in the reducer,
whose logic is packed; legalizing them freed 3,355 neighbours, and some of
those went over 100 um, past the 40 um that should have started another
round (the rounds stop after 30 um). ``signoff run ... --only
slack,electrical,antenna,corners,clocks`` on the result::

   FAIL  electrical   15 of 19 items passed
     fail slew/func/slow_1p08V_125C: 7 pins over; worst u_union_find/u_xbar/_0935_/A 3.728 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_seam/entry[5]$_DFFE_PN0P_/Q 300.6 fF (at most 300)
   FAIL  slack        39 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.046396 ns, ... 2 of 19430 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.074226 ns (at least 0), u_tile_se/edge_last to u_seam/in_last[3]$_DFFE_PN0P_/D; 55 of 19123 endpoints miss
   PASS  antenna, corners, clocks

A second pass on the extraction of the first (a875f0e, ``top-close2``),
in the same work tree::

   close: 5_close2 before, setup -0.046 ns slow (typical 1.474, fast 2.067), hold -0.074 ns fast (slow 0.048), 7 slew, 0 capacitance violations
   close: 5_close2 after the clock leaves and the electrical margin, setup -0.046 ns slow, hold -0.335 ns fast (slow -0.408), 0 slew, 0 capacitance violations
   close: 5_close2 after 7 resized cells, setup 0.064 ns slow
   close: 38 cells found no site within 40 um; 651 cells within 15 um of them freed
   close: 83 cells found no site within 40 um; 1164 cells within 30 um of them freed

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 3 pins over; worst u_union_find/u_xbar/_1417_/A 3.994 ns (at most 2.507)
   FAIL  slack        40 of 42 items passed
     fail hold/func/fast_1p32V_m40C: -0.010554 ns (at least 0), u_tile_se/fl_label[5] to u_reducer/in_label[29]$_DFFE_PN0P_/D; 8 of 19123 endpoints miss
   PASS  antenna, corners, clocks

Setup passes after the second pass, and what is left is smaller, but each
pass makes new faults of its own: repairing the slew on a long net speeds
up the paths through it (hold went from -0.074 to -0.335 ns when the seven
slew pins were repaired), the hold gates that follow need sites in the
packed reducer, and the legalization that makes room moves other drivers
away from their nets. Most of the hold misses run from partition outputs
to the top's registers, whose clock arrives later once routed than the
tree stage planned (``region_extractor_cts.rst``). Neither the pass count
nor the legalization converges on this top as it stands; the closure has
to start nearer, from a tree whose routed arrivals are what the tree
stage balanced.

A third pass (7d8ca33)
======================

A third pass, on the extraction of the second, in the same work tree::

   close: 5_close3 before, setup 0.063 ns slow (typical 1.474, fast 2.067), hold -0.011 ns fast (slow 0.038), 3 slew, 0 capacitance violations
   close: 5_close3 after the clock leaves and the electrical margin, setup 0.063 ns slow, hold -0.011 ns fast (slow 0.038), 0 slew, 0 capacitance violations
   close: 12 cells found no site within 40 um; 351 cells within 15 um of them freed
   close: 21 cells found no site within 40 um; 910 cells within 30 um of them freed
   close: 910 neighbouring cells freed, 180 of them shifted, at most 155.34 um
   close: 215 cells changed, 417 nets rerouted
   close: 0 DRC violations, 0 antenna violations after the route and 2 repair rounds

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed

Setup is +0.057 ns at the slow corner (``u_engine0/read_data[13]`` to
``side_value[36]``) and hold +0.014 ns at the fast corner (a partition
output into ``u_reducer/in_data[312]``). 7d8ca33 makes the third pass a
stage of its own (``top-close3``), from which the final stage now takes
its database. The passes converge here, but slowly (1,066, then about 200
changed cells a pass) and with little margin; a neighbour still went
155 um.

A whole sign-off run on that work-tree database (``signoff run
signoff/region_extractor.toml -j 8``) passed 21 checks, among them
routing, antenna, electrical, slack, clocks, sdc, constrained, crossings,
macros, rtl and mutants. Eight more could not run there, since the work
tree lacked the synthesized netlist and the partition's sign-off report
(size, equiv, gatesim, power, ir, drc, lvs, levels), and ``record``
compared with rows of an older build. It is no sign-off; the clean clone
was started again for that (``signoff_clean.rst``).
