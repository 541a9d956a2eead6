# Gangway-DCR abutment top, four-SRAM derivative: two blocks, the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 100                        # the pair adds no logic of its own; port and clock buffers are not counted

[limits]
ir_drop_pct = 0.5                  # the top's share of the 2% per rail; each block keeps 1.5%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # the pair's straps join the blocks' TopMetal1 pins as a chip would

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# configuration clock, functional mode
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

# scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# clock pins, driven by the chip's clock tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "cfg_clk"
driver = "sg13g2_buf_8"

# south lane inputs
[[timing.port]]
name = "lane_s_*"
modes = ["func"]
input_ns = [0.0, 4.35]

# north lane outputs, into an abutted neighbor
[[timing.port]]
name = "lane_n_*"
modes = ["func"]
output_ns = [0.0, 4.35]
load_ff = 10

# east output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# west configuration port, on cfg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# drive and load of every other port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
