s/ ( u_lanes\.u_select_icg\.u_cell CLK )//
s/^\(    - clk ( PIN clk )\) ( clkbuf_0_clk A )/\1 ( u_lanes.u_select_icg.u_cell CLK )/
s/( u_lanes\.u_select_icg\.u_cell GCLK )/& ( clkbuf_0_clk A )/
