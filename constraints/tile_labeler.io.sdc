# tile_labeler ports, derates and budgets

# Drivers and loads
# An abstract's timing views are written without the clock port's driver,
# which write_timing_model would otherwise add into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists abstract]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every input lands on a flop and every output leaves one, so the top's
# register and the wire across the spine get 60% of the period each way
# (6.0 ns at 10 ns).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.6 * $clk_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
