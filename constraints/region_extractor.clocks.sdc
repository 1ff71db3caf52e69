# region_extractor clocks

if {![info exists mode]} {
  set mode func
}

# Core and APB clocks
# Scan shift runs every chain at 25 MHz.
set clk_period [expr {$mode eq "shift" ? 40.0 : 10.0}]
set pclk_period [expr {$mode eq "shift" ? 40.0 : 20.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
