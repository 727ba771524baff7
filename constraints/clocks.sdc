# CLK
set clk_period 680
create_clock -name clk -period $clk_period [get_ports clk]

# REG_CLK
# The register clock is clk through the gate in u_reg_icg, opened by axil_clk_en
# in every other cycle, so it is generated on the gate's output at half the rate.
set reg_period [expr {2 * $clk_period}]
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_reg_icg.u_cell/GCLK]

# TCK
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
