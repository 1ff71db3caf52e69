# region_extractor ports, derates, budgets and crossings

# Drivers and loads
# An abstract's timing views are written without the clock port's driver,
# which write_timing_model would otherwise add into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists abstract]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rec_valid rec_data[*] rec_last}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# In scan shift every port gets a quarter of its clock's period instead.
set shift [expr {$mode eq "shift"}]
set core_quarter [expr {0.25 * $clk_period}]
set apb_quarter [expr {0.25 * $pclk_period}]

# Pixel stream
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_last}]
set_input_delay {*}$core -max [expr {$shift ? $core_quarter : 4.5}] $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max [expr {$shift ? $core_quarter : 4.5}] [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# Record channel
set record_outputs [get_ports {rec_valid rec_data[*] rec_last}]
set_input_delay {*}$core -max [expr {$shift ? $core_quarter : 6.5}] [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core -max [expr {$shift ? $core_quarter : 6.5}] $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max [expr {$shift ? $apb_quarter : 8.0}] $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max [expr {$shift ? $apb_quarter : 8.0}] $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan and test
# Chains 0 to 9 shift on clk and chain 10 on pclk. scan_en and test_mode
# count against clk, and reach the pclk flops as ordinary clk-to-pclk paths.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                          scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_quarter $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max $core_quarter $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max $apb_quarter [get_ports {scan_in[10]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb -max $apb_quarter [get_ports {scan_out[10]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[10]}]
set_input_delay {*}$core -max $core_quarter $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# Resets
# rst_n and prst_n are asserted asynchronously and released through a
# synchronizer, so in the functional mode they get a bound of one core period
# from the pin, without a hold check. In shift test_mode bypasses the
# synchronizers and they are timed as ordinary inputs.
if {$shift} {
  set_input_delay {*}$core -max $core_quarter [get_ports rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports rst_n]
  set_input_delay {*}$apb -max $apb_quarter [get_ports prst_n]
  set_input_delay {*}$apb -min 0.0 [get_ports prst_n]
} else {
  # The resets count from the clock edge itself, not from a register, because
  # their bound below leaves clock latency out and a reference register's
  # latency would come off it.
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  set_input_delay -clock pclk 0.0 [get_ports prst_n]
  # Asynchronous assertion of the core reset, bounded by one core period
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
  # No hold check on an asynchronously asserted reset
  set_false_path -hold -from [get_ports rst_n]
  # Asynchronous assertion of the APB reset, bounded by one core period
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports prst_n]
  # No hold check on an asynchronously asserted reset
  set_false_path -hold -from [get_ports prst_n]
}

# Crossings between clk and pclk
# Every crossing between the domains' registers goes through a synchronizer
# or a held-data toggle handshake. The data must settle within
# one core period whatever the phase, so the bound ignores clock latency and
# the hold check is dropped. Ports are left out, so scan_en and test_mode keep
# their ordinary timing into the pclk flops in both modes.
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# No hold check from clk registers into the asynchronous pclk domain
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]
# Crossings from pclk registers into the core, bounded by one core period
set_max_delay 10.0 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# No hold check from pclk registers into the asynchronous clk domain
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]
