set core_utilization 0.53
set macro_halo 20.0
set sram_stack pairs
set corner_turn_channel 80.0
set signal_layers Metal2-Metal5
