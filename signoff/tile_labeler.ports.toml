# Port budgets of the tile_labeler partition, counted from the mean clock arrival.
#
# Every partition input goes to a flop and every output comes from one, so the
# top sees a register at each end and the wire across the spine between them.
# Outside the partition we allow 6.0 of the 10 ns: the top register's
# clock-to-output (0.41 ns for sg13g2_sdfrbpq_1 at the slow corner, from the
# placed report), up to 1.6 mm of repeated wire from a spine unit to the far
# end of a port edge at 1.5 ns/mm (2.4 ns), and 3.2 ns left for the clock skew
# between the levels and the top's own fanout buffers. Inside, the remaining
# 4.0 ns less the 0.3 ns uncertainty covers a port buffer and a flop's setup.
# Scan shift keeps the same 60% share of its 40 ns period.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10.0
