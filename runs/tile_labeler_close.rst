========================================
tile_labeler: closure round (two passes)
========================================

The partition's first whole sign-off (flow of ce5f276) stayed open on reset
recovery, clock slew and two electrical pins (design review, "Review of the
first sign-off of both levels", E1 to E4). ``make tile-close`` (flow of
5dee46e) runs ``flow/eco_close.tcl`` twice on the finished database, the
second pass on the extraction of the first, then the final stage, the GDS and
the views of each corner in a session of its own, all in
``build/tile_labeler/close``. The round was run three times on the same
input while it was written; the second and third runs printed the same
figures line for line.

Round log (``grep '^close:'``; per-cell lines left out), about 17 minutes
on 8 threads with the final stage, GDS and views::

   close: 5_close1 before, setup -0.030 ns slow (typical 1.432, fast 2.231), hold 0.055 ns fast (slow 0.126), 1 slew, 1 capacitance violations
   close: clock leaf clkbuf_4_0_0_u_pixbuf\/u_fill\/_35_ (0.420 ns at typical) drives 3 loads from 430.5 145.3 um
   close: clock leaf eco_5_close1_clk_1 (0.420 ns at typical) drives 3 loads from 420.9 744.7 um
   close: 1 clock leaves split
   close: electrical, 4 drivers upsized and 4 buffers beside drivers, 2 passes
   close: 5_close1 after the clock leaves and the electrical margin, setup -0.030 ns slow (typical 1.432, fast 2.231), hold 0.031 ns fast (slow 0.126), 0 slew, 0 capacitance violations
   close: sizing fanout7764 sg13g2_buf_1 to sg13g2_buf_2
   close: sizing input4583 sg13g2_buf_1 to sg13g2_buf_2
   close: 5_close1 after 2 resized cells, setup 0.061 ns slow (typical 1.464, fast 2.231), hold 0.031 ns fast (slow 0.126), 0 slew, 0 capacitance violations
   close: 12 cells changed, 23 nets rerouted
   close: 0 DRC violations, 0 antenna violations after the route and 0 repair rounds
   close: 5_close2 before, setup 0.012 ns slow (typical 1.437, fast 2.217), hold -0.102 ns fast (slow 0.103), 0 slew, 0 capacitance violations
   close: electrical, 0 drivers upsized and 1 buffers beside drivers, 2 passes
   close: sizing input4583 sg13g2_buf_2 to sg13g2_buf_4
   close: delay gate u_pixbuf/eco_5_close2_dly_17801 ahead of u_pixbuf/read_bank$_DFFE_PN0P_/SCD (hold -0.100 ns at the fast corner)
   close: 5_close2 after 1 delay gates, setup 0.036 ns slow (typical 1.448, fast 2.222), hold 0.055 ns fast (slow 0.125), 0 slew, 0 capacitance violations
   close: 3 cells changed, 6 nets rerouted
   close: 0 DRC violations, 0 antenna violations after the route and 0 repair rounds
   final: fast corner setup 2.018 ns, hold 0.056 ns, clock latency 0.893 ns (0.786 to 1.122), skew 0.337 ns
   final: 14954 cells without fill, 0 antenna violations
   gds_check: 55415 of 55415 components, 132055 of 132055 vias, 8 empty cells
   same_lef: build/tile_labeler/close/views/tile_labeler.lef equals build/tile_labeler/views/tile_labeler.lef

The second pass's ``before`` line shows what the first pass could not see:
the split leaf's new wires put ``word_count[8]``'s clock earlier, and its
scan path into ``read_bank`` missed hold by 0.102 ns (E4). The final
stage's ``slow corner setup`` line (-0.840 ns) is timed with the flow's
constraints, where ``scan_en`` is free at the functional period; sign-off's
modes hold it by case analysis.
