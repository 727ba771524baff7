# CLOCK TREE
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_wire_layer    M5       ;# 19 ohm/um against the 51 of the default clock estimate
set cts_max_skew      40
set hold_margin       5
set sram_clock_pin    CE

# GLOBAL ROUTE
# Share of each layer's tracks that global routing leaves to detailed routing.
set groute_layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
