# CLOCK TREE
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_wire_layer    M5       ;# 19 ohm/um against the 51 of the default clock estimate
set cts_max_skew      40
set hold_margin       5
set sram_clock_pin    CE

# GLOBAL ROUTE
set groute_layer_adjustment 0.5
