# Gangway-DCR block, four-SRAM derivative (revision 5): the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 standard cells

[limits]
ir_drop_pct = 1.5                  # the block's share of the 2% per rail; the abutment top keeps 0.5%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is left to the chip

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

# sustained throughput: one frame per 4,352 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 4352

# frame latency, last input pixel to last output pixel
[[goal]]
figure = "bench_latency_cycles"
max = 4500

# the outline of the compact derivative, 2,207.52 x 1,103.76 um at most, so
# that the four-SRAM part takes its place in the lane column
[[goal]]
figure = "die_area_um2"
max = 2436573

# power on the bench's workload at the typical corner, 115 MHz: the limit
# of revisions 3 to 5
[[goal]]
figure = "power_mw"
max = 37.0
