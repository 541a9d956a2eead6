set core_size {2162.40 1081.08}
set core_utilization 0.65
set sram_stack four
