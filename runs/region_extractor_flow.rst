=======================================
region_extractor: two builds of the top
=======================================

The top has been built twice from its synthesized netlist, each time on the
partition views of the flow of ce5f276 or its predecessor, with every stage
on 8 threads. The second build (flows of 85f4598 to e99b49e) took up the
faults that the first build's sign-off run showed (design review, "Review of
the first routed top"). Its ECO stage was then run again on the same routed
database with the fixes of the design review's "Review of the second routed
top" (flow of 3cefe93), and a second ECO round was added on that pass's
result (flow of 232a471, D5). After the first whole sign-off of both levels
the closure round (``flow/eco_close.tcl``) and the input-port step
(``flow/eco_ports.tcl``) followed on that database (design review, "Review
of the first sign-off of both levels"). The newest come first, then the
second build, then the first build's record unchanged.

Closure round on the partition's final views (flows of 5dee46e to be16ef3)
==========================================================================

``make top-final`` ran the top's closure round (``top-close``) on the
extraction of the second ECO round's database (``5_eco``, 232a471) with the
partition's final views from its own closure round
(``runs/tile_labeler_close.rst``). The first pass wrote its database under
a wrong name (a variable of rule 5 overwrote the output name; fixed in
be16ef3, which changes nothing else) and the recipe's extraction stopped;
the database was renamed to ``close/5_close1.odb`` and the rest of the
recipe (extraction, second pass) was run by hand with its commands, and
the stage's stamp written with its command. First pass, about 60 minutes
with one antenna repair round; second pass, about 40 minutes with its
extraction::

   close: 5_close1 before, setup 0.092 ns slow (typical 1.642, fast 2.149), hold 0.024 ns fast (slow 0.038), 0 slew, 0 capacitance violations
   close: electrical, 3 drivers upsized and 9 buffers beside drivers, 2 passes
   close: input rec_ready has hold under 0.16 ns and less than 1 ns of setup slack, left alone
   close: delay gate eco_5_close1_port_dly_126899 behind input16710, the input buffer of apb_pwdata[15]
   close: delay gate eco_5_close1_port_dly_226900 behind input16708, the input buffer of apb_pwdata[13]
   close: delay gate eco_5_close1_port_dly_326901 behind input16709, the input buffer of apb_pwdata[14]
   close: 5_close1 after 0 delay gates, setup 0.092 ns slow (typical 1.642, fast 2.149), hold 0.024 ns fast (slow 0.038), 0 slew, 0 capacitance violations
   close: 15 cells changed, 30 nets rerouted
   close: 0 DRC violations, 0 antenna violations after the route and 1 repair rounds
   close: 5_close2 before, setup 0.106 ns slow (typical 1.642, fast 2.149), hold 0.024 ns fast (slow 0.042), 0 slew, 0 capacitance violations
   close: 5_close2 after 0 delay gates, setup 0.106 ns slow (typical 1.642, fast 2.149), hold 0.024 ns fast (slow 0.042), 0 slew, 0 capacitance violations
   close: 1 cells changed, 2 nets rerouted

The electrical rule buffered nets that were within 8% of a limit, among
them a partition output, three reducer inputs, two SRAM outputs and two
hold delay gates. The partition's new views left the top's worst setup
where it was (+0.092 ns). Rule 5 left ``rec_ready`` alone, since its
input buffer also feeds ``rec_valid`` with 0.71 ns of setup slack;
``flow/eco_ports.tcl`` (65c5ee4) gates its endpoints one by one.

Input-port step and final stage (flow of be16ef3)
=================================================

``make top-final`` then ran ``flow/eco_ports.tcl`` on the extraction of
the closure round's result, the final stage and the GDS, all in
``build/region_extractor/final`` (about 26 minutes)::

   ports: before, hold 0.133 ns fast from input ports (0.024 ns on all paths), setup 0.106 ns slow
   ports: delay gate u_rec_out/eco_ports_dly_126903 ahead of u_rec_out/out_beat[9]$_DFFE_PN0P_/D (hold 0.130 ns at the fast corner)
   ports: after 14 delay gates, hold 0.161 ns fast from input ports (0.024 ns on all paths), setup 0.106 ns slow
   ports: 14 cells added, 28 nets rerouted
   ports: 0 DRC violations, 0 antenna violations after the route and 0 repair rounds
   final: slow corner setup -0.755 ns (TNS -17.872), hold 0.042 ns
   final: fast corner setup 2.083 ns (TNS 0.000), hold 0.024 ns
   final: 46800 cells without fill, 0 antenna violations
   gds_check: 83272 of 83272 components, 457359 of 457359 vias, 8 empty cells

All 14 gated endpoints are ``u_rec_out/out_beat`` registers behind
``rec_ready`` (hold 0.13 to 0.15 ns before). The final stage's slow-corner
setup line is timed under the flow's 15% data derate, as before.

The whole sign-off run of this database (``-j 10 --record``, 68 minutes,
``runs/region_extractor_signoff.rst``) ends SIGNOFF PASS with 30 checks
passing: func setup +0.106 ns slow, hold +0.024 ns fast, shift setup
+8.938 ns, clock slew 90 ps at typical, DRC 0, LVS clean, ``levels`` on the
partition's passing run. The project's own checks on it::

   PASS flat timing: no negative slack in 4 mode and corner sessions
   PASS ir share: every rail within 1.5% in the partition, 1.5% at the top and 3.0% in all
   PASS outlines: both outlines as frozen, partition at 52% and rectangular, top near-square with four partitions around the spine
   SCAN SHIFT PASS region_extractor: 11 chains, 4417 shifts, each pattern out after exactly its chain's length
   XCHECK PASS region_extractor: 5 control outputs known from cycle 4 after reset, through 400 cycles after each of 3 resets

Flat timing, by session (ns; ``top`` and ``tile`` are the hierarchical
runs' worst figures)::

   mode   corner           check  flat    top     tile
   func   slow_1p08V_125C  setup  0.106   0.106   0.045
   func   slow_1p08V_125C  hold   0.042   0.042   0.126
   func   fast_1p32V_m40C  setup  2.307   2.151   2.219
   func   fast_1p32V_m40C  hold   0.018   0.024   0.056
   shift  slow_1p08V_125C  setup  8.938   8.938   12.045
   shift  fast_1p32V_m40C  hold   0.018   0.024   0.056

The flat run's worst hold (+0.018 ns) is ``rec_ready`` into
``u_rec_out/out_beat[26]``, one of three endpoints that the hierarchical
run read just above the input-port step's 0.16 ns threshold.

Second ECO round (flow of 232a471)
==================================

The second round of ``flow/eco_size.tcl`` (``ECO_ROUND=2``) ran on the
first round's result below (``5_eco1``, the database of 3cefe93's ECO
stage under its new name) and on its extraction, with the commands of the
``top-eco`` recipe, run by hand from that database: the first round's code
is unchanged by 232a471 for ``ECO_ROUND`` 1, so ``make`` from an empty
build folder repeats it before the second. The stage's content stamp was
then written with the recipe's command, and ``make top-final`` ran the
final stage. Round log (32 minutes with its extraction)::

   eco: sizing before, slow corner setup -0.386 ns, fast corner hold 0.024 ns, 3 slew, 0 capacitance violations
   eco: sizing pass 1, 7 paths within 0.05 ns, 1 cells resized, slow corner setup -0.111 ns
   eco: sizing pass 5, 1 paths within 0.05 ns, 1 cells resized, slow corner setup 0.061 ns
   eco: sizing after 4 resized cells, slow corner setup 0.061 ns, fast corner hold 0.024 ns, 3 slew, 0 capacitance violations
   eco: sizing, repeater eco_size_rep_126888 on fl_data\[68\] at 1300.5 1455.5 um
   eco: sizing after 0 buffers beside weak drivers, slow corner setup 0.061 ns, fast corner hold 0.024 ns, 2 slew, 0 capacitance violations
   eco: sizing, clock buffer eco_size_clk_126889 on delaynet_59_clk for 1 loads beyond 300 um
   eco: sizing, 14 nets rerouted
   eco: sizing, 0 DRC violations, 0 antenna violations after the route and 0 repair rounds

Its first slack line equals the sign-off figure of the first round's
database (-0.386 ns), as it should on the same extraction and constraints.
Four resizes met the six paths, so the new rule for delay gates found no
path left to act on. The detailed route of 14 nets took 261 violations to
0 in 8 passes.

Final stage, on the flow's constraints (15% data derate)::

   final: slow corner setup -0.770 ns (TNS -18.857), hold 0.038 ns
   final: fast corner setup 2.082 ns (TNS 0.000), hold 0.024 ns
   final: slow corner clk latency 4.083 ns (3.593 to 4.671), skew 1.078 ns
   final: 46771 cells without fill, 0 antenna violations
   gds_check: 83277 of 83277 components, 457306 of 457306 vias, 8 empty cells

Timing and electrical sign-off (``--only slack,clocks,electrical -j 8``,
work tree of 232a471, 7 minutes)::

   FAIL  electrical   19 of 20 items passed, 191 s
           fail pending/*: nothing fails under the pending row region_extractor:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 192 s
           fail pending/*: nothing fails under the pending row region_extractor:slack: remove the row
   PASS  clocks       16 of 16 items passed, 431 s
   figures: period_ns=10 setup_slack_ns=0.092188 hold_slack_ns=0.024078

So every timing, clock and electrical item of the top passes; the two rows
were removed in 82e5936. The layout picture ``runs/region_extractor_routed.png``
is of this database.

The whole sign-off run of this database (``signoff run
signoff/region_extractor.toml -j 8 --record``, configuration of 82e5936,
1 h 40 min beside a clean-checkout build) ends SIGNOFF OPEN with 29 checks
passing and only ``levels`` open, since the partition's run is open; DRC
(862 rules) and LVS (83,277 instances, 46,505 nets, 245 ports) pass with the
partitions and SRAMs as black boxes. Excerpt in
``runs/region_extractor_signoff.rst``. By corner: func setup +0.092 ns slow,
+1.639 ns typical, +2.151 ns fast; hold +0.038 ns slow, +0.042 ns typical,
+0.024 ns fast; shift setup +8.938 ns slow, hold as in func; power 107.7 mW
at typical; static IR drop 0.111% (VDD) and 0.116% (VSS).

The project's own checks on that run and this database: ``make ir-share``
passes (0.186% VDD, 0.200% VSS with the partition's), ``make outlines``
passes, ``make scan-top`` passes (11 chains, 4,417 shifts, 11 minutes) and
``make xcheck-top`` passes (5 control outputs known from cycle 4 through 3
resets). ``make flat-timing`` (four sessions, 5 minutes) equals the
hierarchical figures at the slow corner in both modes, and the shift-mode
removal misses on ``rst_n`` of the second build are gone (D4), but it fails
on hold at the fast corner: -0.010 ns from the input ``rec_ready`` to
``u_rec_out/out_beat[9]`` (3 endpoints, down to -0.003 ns), against
+0.024 ns hierarchical. The input delay counts from the register that the
constraints pick nearest the mean clock arrival; in the flat run that
register arrives at 1.562 ns, while the hierarchical run's mean is
1.793 ns, since the flat run also counts the partitions' registers, which
arrive earlier. It is listed in ``signoff/pending``.

The whole sign-off run of the first round's database (``-j 8 --record``,
started at 2982954) was stopped once this round passed, while its DRC was
running. Up to then it had passed every check but slack and electrical,
LVS (12 of 12) and routing among them, with the misses of the timing run
above. It recorded no figures.


``make top-final`` from the second build's routed database (``5_route``,
unchanged): the stages up to the route were unchanged, and the ECO stage
(``flow/eco_size.tcl``, three corners loaded) and the final stage ran. The
sizing passes are the second build's, since they start from the same
extraction; after them come the new steps::

   eco: sizing after 124 resized cells, slow corner setup -2.000 ns, fast corner hold -0.033 ns, 46 slew, 27 capacitance violations
   eco: sizing after 42 repeaters, slow corner setup -1.877 ns, fast corner hold -0.033 ns, 27 slew, 27 capacitance violations
   eco: sizing after 5 buffers beside weak drivers, slow corner setup -1.840 ns, fast corner hold -0.033 ns, 27 slew, 27 capacitance violations
   eco: sizing, clock leaf clkbuf_2_1__f_u_union_find\/u_engine1\/_3051_ (0.200 ns at typical on 5 loads) from 1706.9 1368.4 to 1674.2 1421.3 um
   eco: sizing, clock leaf clkbuf_4_12__f_u_reducer\/_2982_ (0.620 ns at typical on 7 loads) from 1267.2 1459.1 to 1607.7 1397.0 um
   eco: sizing, 2 delay gates ahead of 2 reset pins of u_rst/u_core_catch_sync
   eco: sizing, 1 delay gates ahead of 2 reset pins of u_rst/u_core_sync
   eco: sizing, 1 delay gates ahead of 2 reset pins of u_rst/u_cross_core_sync
   eco: sizing after 2 clock leaves moved and the delay gates, slow corner setup -1.840 ns, fast corner hold 0.021 ns, 27 slew, 27 capacitance violations
   eco: sizing, 387 nets rerouted
   eco: sizing, 0 DRC violations, 0 antenna violations after the route and 1 repair rounds

The slack printed after the first sizing step is not a forecast: the nets
that a repeater, a buffer or a move creates have no extracted wire until
the route, and the ones they leave keep their old wire. Of the 42
repeaters, those whose halfway point fell on a macro now stand beside their
driver (design review D1), among them the crossbar's ``req_a`` repeaters
and the bank 1 output nets; five buffers went beside weak drivers (D2),
one of them after the engine 0 ``a21oi_2`` of the old worst path; 15 delay
gates went ahead of pins with less than 0.02 ns of hold at the fast corner
(D4). The detailed route of the 387 nets took 3,262 violations to 0 in 21
passes and one antenna round, about 75 minutes on 8 threads beside a
sign-off run.

Final stage, on the flow's constraints (15% data derate)::

   final: slow corner setup -1.293 ns (TNS -49.963), hold 0.045 ns
   final: fast corner setup 2.081 ns (TNS 0.000), hold 0.024 ns
   final: slow corner clk latency 4.085 ns (3.594 to 4.671), skew 1.078 ns
   final: 46769 cells without fill, 0 antenna violations
   gds_check: 83284 of 83284 components, 457279 of 457279 vias, 8 empty cells

Sign-off of the timing and electrical checks (``signoff run
signoff/region_extractor.toml --only slack,clocks,electrical -j 8``, in a
work tree of the same commit, 7 minutes)::

   OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst partition_diode_453/A 2.567 ns (at most 2.507), u_reducer/in_data[371]$_DFFE_PN0P_/D 2.567 ns (at most 2.507)
                      slew/func/fast_1p32V_m40C: 1 pins over; worst u_union_find/u_uf_bank0/u_macro/A_CLK 0.3803 ns (at most 0.38)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.38575 ns (at least 0), u_union_find/u_xbar/req_b[19]$_DFFE_PN0P_/Q to u_union_find/u_engine1/tag1_label[6]$_DFF_PN0_/D; 6 of 19438 endpoints miss, by 1.047 ns in all
   FAIL  clocks       pending/*: nothing fails under the pending row region_extractor:clocks: remove the row
   figures: period_ns=10 setup_slack_ns=-0.38575 hold_slack_ns=0.023697

Against the second build: setup from -1.033 to -0.386 ns (12 endpoints to
6), hold from -0.031 to +0.024 ns, the clock slew check passes (the row was
removed in 2982954), and the electrical misses went from four slew pins and
one SRAM load to three slew pins within 2.4% of their limits. The new worst
path starts at a crossbar ``req_b`` register whose output drives a hold
delay gate over 136 fF (1.6 ns at the flow's derate), then a ``buf_4`` over
262 fF; the first pass leaves delay gates alone. ``u_tile_nw``'s
``fl_data[68]`` runs 960 um to the reducer without a repeater, and came
over the slew limit in the reroute. Bank 0's clock pin shares its delay
buffer's net with a leaf buffer 620 um west.

Second build
============

Synthesis was unchanged (28,786 cells). The floorplan, scan and placement
reran because the partition views had changed since the first build::

   floorplan: outline 2815.68 x 2748.06 um, spine 699.30 um, channel 29.76 um
   scan: 9188 scan flops, 12 synchronizer first stages left plain, 445 clock gates on scan_en
   place: slow corner WNS 0.582 ns, TNS 0.000 ns

The flow's constraints now slow data cells and wires by 15% at the late
corner (design review C1), so every flow slack below is read against that
derate, about 0.8 ns harsher than sign-off's on a 9 ns path.

Clock tree. Both record SRAMs now hang on a leaf of the free clock
(``clknet_4_14__leaf_clk``) instead of a reducer clock gate (487646f), and
two delay gates stand ahead of the APB catch synchronizer's reset pins
(design review C4)::

   cts: u_reducer/u_rec_lo/u_macro on clknet_4_14__leaf_clk, 0.559 ns ahead of its 70 registers at the fast corner
   cts: u_reducer/u_rec_hi/u_macro on clknet_4_14__leaf_clk, 0.562 ns ahead of its 57 registers at the fast corner
   cts: two delay gates ahead of 2 reset pins of u_rst/u_apb_catch_sync
   cts: slow corner setup -0.153 ns, hold 0.083 ns
   cts: fast corner setup 2.172 ns, hold 0.077 ns
   cts: slow corner clk latency 4.099 ns (3.758 to 4.484), skew 0.726 ns, 8808 registers

Global route, first attempt. Repair on the global routes removed six
buffers and reported the paths met, and the stage stopped at its gate::

   route: global route, slow corner setup -1.404 ns, fast corner hold -0.271 ns before repair
   route: global route, slow corner setup -1.755 ns (TNS -3.041), hold 0.125 ns
   route: timing too far off for detailed routing

The worst path ran from ``u_union_find/u_xbar/_1429_`` (``a22oi_1``) to
``u_xbar/req_a[9]``, about 440 um apart round an SRAM, with 289 fF and
3.7 ns of slew (design review C3). Second attempt, without buffer removal
and with a second slew pass, inside the gate of -0.5 ns::

   route: global route, slow corner setup -0.372 ns (TNS -2.162), hold 0.125 ns
   route: global route, fast corner setup 2.163 ns (TNS 0.000), hold 0.071 ns

Global routing had no overflow (Metal2 61.9%, Metal3 57.7%, Metal4 39.8%,
Metal5 35.4% used, 6.54 m of wire). With antenna repair on the global
routes at a margin of 50% (20% before), the first detailed route still left
58 nets over the antenna rule, mostly reducer input nets, then 10, so the
stage ran three detailed routes again (violations by pass: 26,654 to 0 in
17 passes; 4,483 to 0 in 20; 1,071 to 0). The slow passes were again the
ones with a few dozen Metal5 shorts in one region, up to 10 minutes a pass
on about one core. The global-route antenna repair uses jumpers as well as
diodes at the top, and the detailed routes did not keep the jumpers' layers;
the partition, which repairs with diodes only, ends its route without
antenna rounds.

ECO. The routed top's extraction (``flow/extract.tcl``) read worse than any
estimate before it, and the sizing round (``flow/eco_size.tcl``, design
review C2) took it part of the way::

   eco: sizing before, slow corner setup -2.800 ns, fast corner hold -0.033 ns, 49 slew, 29 capacitance violations
   eco: sizing pass 1, 183 paths within 0.05 ns, 8 cells resized, slow corner setup -2.553 ns
   eco: sizing pass 20, 25 paths within 0.05 ns, 6 cells resized and undone (-2.021 ns against -2.000 ns)
   eco: sizing after 124 resized cells, slow corner setup -2.000 ns, fast corner hold -0.033 ns, 46 slew, 27 capacitance violations
   eco: sizing after 42 repeaters, slow corner setup -1.877 ns, fast corner hold -0.033 ns, 27 slew, 27 capacitance violations
   eco: sizing, 342 nets rerouted
   eco: sizing, 0 DRC violations, 0 antenna violations after the route and 2 repair rounds

These figures are on sign-off's functional constraints (5% derate). The
worst paths all end at the union-find crossbar's request registers
(``u_xbar/req_a`` and ``req_b``): an ``a22oi_1`` in the crossbar drives a
register about 440 um away, and its routed net holds 290 to 371 fF, with
3.5 ns of delay in that one stage. The crossbar's logic sits beside the
queues, its registers beside the SRAM address pins they feed, and the two
parent banks lie between them in the spine. An ``a22oi_1`` has no larger
drive to size to, and the repeater halfway along each such net still left
290 fF ahead of it after rerouting, since the route to the halfway point
goes round the bank. The detailed route of the 342 nets took 3,212
violations to 0 and two antenna rounds (13 nets, then 1), about 85 minutes.

Final stage, on the flow's constraints (15% data derate)::

   final: slow corner setup -2.040 ns (TNS -85.556), hold 0.055 ns
   final: fast corner setup 2.086 ns (TNS 0.000), hold -0.031 ns
   final: slow corner clk latency 4.083 ns (3.589 to 4.662), skew 1.073 ns
   final: 46743 cells without fill, 0 antenna violations
   gds_check: 83273 of 83273 components, 457205 of 457205 vias, 8 empty cells

The worst final path is ``u_engine0/sweep_busy`` to ``u_xbar/req_a[2]``,
with 3.12 ns in ``u_xbar/_1318_`` (``a22oi_1``, 290 fF) ahead of its
repeater. The layout picture of this database is
``runs/region_extractor_routed.png``.

Sign-off of the second build. A run with the checks that the first build
had failed and the layout checks (``signoff run
signoff/region_extractor.toml --only slack,electrical,clocks,macros,equiv,
rtl,gatesim,structure,crossings,antenna,routing,ir,power,levels,placement,grid
-j 6 --out build/signoff/region_extractor.quick``, 13 minutes)::

   PASS  placement, structure, grid, crossings, antenna, power, ir
   FAIL  equiv, macros, gatesim, rtl   each only "nothing fails under the pending row ...: remove the row"
   OPEN  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst u_union_find/u_xbar/eco_size_rep_1626837/A 3.742 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 1 pins over; worst u_union_find/u_uf_bank1/u_macro/A_DOUT[5] 68.33 fF (at most 64)
   OPEN  slack        setup/func/slow_1p08V_125C: -1.0332 ns, u_union_find/u_engine0/sweep_busy$_DFF_PN1_/Q to u_union_find/u_xbar/req_a[2]$_DFFE_PN0P_/D; 12 of 19429 endpoints miss, by 2.484 ns in all
                      hold/func/fast_1p32V_m40C: -0.030664 ns, u_union_find/u_seam_queue/write_pointer$_DFFE_PN0P_/Q to u_union_find/u_seam_queue/_78_/GATE; 1 of 19123 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 614.91 ps (at most 150), u_reducer/in_label[0]$_DFFE_PN0P_/CLK; 8 of 9200 pins over
   OPEN  levels       tile_labeler: build/signoff/tile_labeler.full/report.json says OPEN
   figures: power_mw=107.7 setup_slack_ns=-1.0332 hold_slack_ns=-0.030689

So the five faults of the first build's run (C1 to C5) are gone from this
one: the seam paths meet, the shift removal on ``prst_n`` meets, and the
record SRAMs' clocks, and with them equivalence, the RTL comparison and
gate-level simulation, pass. The setup miss moved to the crossbar registers
described above. The eight slow clock pins hang on
``clkbuf_4_12__f_u_reducer/_2982_`` at (1267.2, 1459.1) um, while its seven
registers stand at x 1,493 to 1,699 um, 230 to 430 um away; the partition's
first ECO round moves such leaves, the top's ECO does not.

Timing figures of that run by corner: func setup -1.033 ns slow, +1.644 ns
typical, +2.154 ns fast; func hold +0.055 ns slow, +0.047 ns typical,
-0.031 ns fast; shift setup +8.938 ns slow, hold as in func. Power 107.7 mW
at typical (80.2 mW in the partitions and SRAMs, 16.8 mW clock); static IR
drop 0.111% on VDD and 0.119% on VSS with ideal supplies at the top's
TopMetal2 pins, and with the partition's 0.075% and 0.084%, ``make ir-share
CHECKS_TOP_FULL=build/signoff/region_extractor.quick`` passes at 0.186% and
0.203%.

Flat timing (``make flat-timing CHECKS_TOP_FULL=build/signoff/region_extractor.quick``,
four sessions) agrees with the hierarchical figures in the functional mode
(setup -1.033 ns slow, hold +0.055 ns slow and -0.031 ns fast) and finds no
loaded driver without parasitics (1,194 dangling drivers left out). In the
shift mode it finds removal misses on ``rst_n`` that the hierarchical run
does not: into ``u_rst/u_core_catch_sync`` (a ``pclk`` pair) -0.238 ns and
into ``u_rst/u_core_sync`` -0.085 ns at the slow corner, -0.093 ns at the
fast one, where the hierarchical run reads +0.055 ns. The flat path starts
at an input delay of 3.556 ns, the mean clock arrival that the constraints
take as the port's reference; the two runs take that mean over different
registers. Which reference the chip's scan tester meets was not settled.

Scan shift (``make scan-top``: 11 chains, 4,417 shifts) and the four-state
check (``make xcheck-top`` with both final netlists: 5 control outputs
known from cycle 4 through 3 resets) pass on this build's final netlist.
The whole sign-off run (``-j 8 --record``) was started on the same database.

First build
===========

The top was built from an empty build folder with ``make top-final`` on the
flow of 323c4df, after the partition had been taken to its views by the same
flow. Every stage ran on 8 threads. The stages up to detailed routing read
the partition views of that flow (two ECO rounds, no long-net buffers). The
partition was then finished again on the flow of ce5f276, whose views differ
in their timing arcs (clock insertion delay 2.206 ns instead of 2.067 ns at
the slow corner) and whose LEF blocks 0.48 um less at the west edge, so the
top's routing stays legal on it. The ECO and the final stage of the top read
those newer views. A later ``make`` rebuilds the top from its floorplan on
them, since every top stage counts the views' content.

Floorplan to clock tree
-----------------------

::

   floorplan: top cells 804614 um2, spine 699.30 um for the plan's 450 um
   floorplan: outline 2815.68 x 2748.06 um, spine 699.30 um, channel 29.76 um
   scan: 9188 scan flops, 12 synchronizer first stages left plain, 445 clock gates on scan_en
   place: slow corner WNS 0.523 ns, TNS 0.000 ns
   cts: tile_labeler clk insertion delay 2.067 ns at the slow corner
   cts: after 1 delay cells, slow corner, clk at the top's registers 3.824 ns, inside the partitions 3.686 ns
   cts: pclk root after 2 delay cells, registers at 3.619 ns against clk's 3.824 ns at the slow corner
   cts: slow corner setup 0.116 ns, hold 0.083 ns
   cts: fast corner setup 1.985 ns, hold 0.079 ns
   cts: slow corner clk latency 3.903 ns (3.589 to 4.241), skew 0.652 ns, 8808 registers

The ``rec_ready`` path that missed by 0.375 ns after the tree in the
previous build (design review R13) met this time, since the worst setup
after the tree is +0.116 ns. What changed on that path was not traced.

Global and detailed route
-------------------------

Global routing after the 1,311 partition-edge diodes ended without overflow
(Metal2 61.2%, Metal3 57.4%, Metal4 39.3%, Metal5 34.5% used, 6.43 m of
wire), and repair on its parasitics left slow setup at +0.073 ns and fast
hold at +0.027 ns, inside the gate for detailed routing::

   route: global route, slow corner setup -0.170 ns, fast corner hold -0.189 ns before repair
   route: global route, slow corner setup 0.073 ns (TNS 0.000), hold 0.107 ns
   route: global route, fast corner setup 1.916 ns (TNS 0.000), hold 0.027 ns

Detailed routing reached 0 violations after 18 passes (23,854, 4,906,
4,119, 957 and so on). The later passes each spent most of their time in a
single region, up to 9 minutes a pass, with the count at 590 to 500 for
several passes, and then fell to 0 within eight more. The antenna check then
found 44 nets, whose diodes cost a second detailed route (2,159 violations
at its first pass, 0 after 26), then 7 more nets, whose third route ended at
0 after 19 passes (85 Metal5 shorts for most of them), and then one more
net, whose fourth route was running when this record was written. Each antenna round reruns the router
from its first pass over the whole top, about 35 minutes here, so the
antenna repair on global routes (``-ratio_margin 20``) is the place to gain
time in the next build. The router's report of where the slow region lies
is written only at the end of the stage.

Scan shift on the netlist after the clock tree passed on all 11 chains
(``make scan-top`` with that netlist, 10 minutes): 4 x 2 partition chains
of 1,255 and 1,254 flops, two top chains of 4,401 on ``clk`` and one of 386
on ``pclk``, 19,224 scan flops in all.

Final stage and the first whole sign-off
----------------------------------------

The route stage ended with 0 violations and 0 antenna faults after three
antenna rounds (44, 7 and 1 nets)::

   route: 0 DRC violations, 0 antenna violations after 3 repair rounds

While the make went on to the ECO, a copy of the routed database was taken
through ``flow/top_finish.tcl`` and the GDS merge unchanged, in a separate
checkout, and given a whole sign-off run (``signoff run
signoff/region_extractor.toml -j 6 --record``) with the configuration of
4e7f38d::

   final: slow corner setup -1.075 ns (TNS -41.107), hold 0.041 ns
   final: fast corner setup 1.979 ns (TNS 0.000), hold 0.029 ns
   final: 45954 cells without fill, 0 antenna violations
   gds_check: 83639 of 83639 components, 447294 of 447294 vias, 8 empty cells

The checks that had finished at the last commit::

   PASS  lock, design, size, bench, placement, antenna, grid, coverage,
         parasitics, corners, exceptions, constrained, clocks, sdc, routing,
         lvs (partitions and SRAMs as black boxes), mutants
   FAIL  structure    unread_input: 19 unread inputs not listed
   FAIL  crossings    unlisted/func: 304 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/slow_1p08V_125C: 10 pins over; worst partition_diode_457/A 2.969 ns
   FAIL  slack        setup/func/slow_1p08V_125C: -1.0753 ns, u_seam/pending[0]$_DFF_PN0_/Q to u_seam/_9333_/GATE; 158 of 19429 endpoints miss
                      removal/shift/fast_1p32V_m40C: -0.29505 ns, prst_n to u_rst/u_apb_catch_sync/meta$_DFF_PN0_/RESET_B
   FAIL  macros       lef/tile_labeler: 6 differences from the LEF that the layout was made with
   FAIL  gatesim      final/test=basic: ... expected last 0 data 4000000003da0017, got last 0 data 4000000cfbe8afa3

Structure and crossings were configuration gaps: the APB handshakes' toggles
and held words, and the unread APB inputs, had never been listed, because
the top had run only its function checks before. With them listed
(4e7f38d), ``--only structure,crossings`` on the same database passes
(structure 7 of 7, crossings 5 of 5).

The gate-level simulation failed every test from the first record beat
on, with the same feature word in every record, while the synthesized
netlist passed. Both record SRAMs' clock pins were on the output of a
reducer clock gate::

   u_reducer/u_rec_lo/u_macro A_CLK on u_reducer/_2994_, driver u_reducer/_6164_ (sg13g2_slgcp_1)
   u_union_find/u_uf_bank0/u_macro A_CLK on clknet_1_0_2_clk_regs, driver clkbuf_1_0_2_clk_regs (sg13g2_buf_16)

The equivalence check of the same run names exactly these two pins and no
other difference from the synthesized netlist, and its RTL comparison names
the same two::

   FAIL  equiv        fail macros: 2 of 1172 macro inputs differ from the synthesised netlist: u_reducer.u_rec_lo.u_macro/A_CLK, u_reducer.u_rec_hi.u_macro/A_CLK

The tree script hangs each SRAM on the branch of its registers and counts a
gated register by the gate's input, but it looked for the gate one level up
only, and these registers sit behind the gate's own buffers. It now walks
through the buffers as the partition's script does (487646f). The top has
not been rebuilt with it.

The macros check compares the partition LEF with the one the top was
routed on; they differ because the partition was finished again after the
top was placed (see above). Flat timing on this database (``make
flat-timing`` sessions, about a minute each) gives the same worst paths as
the hierarchical run, all in the top: func setup -1.075 ns slow, hold
+0.041 ns slow and +0.030 ns fast, shift hold -0.257 ns slow and -0.295 ns
fast. Scan shift (11 chains) and the four-state check (5 control outputs
known from cycle 4 through 3 resets) pass on this database's netlist.
