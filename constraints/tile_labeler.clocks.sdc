# tile_labeler clocks

if {![info exists mode]} {
  set mode func
}

# Core clock
# Scan shift runs every chain at 25 MHz.
set clk_period [expr {$mode eq "shift" ? 40.0 : 10.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
