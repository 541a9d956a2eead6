include = ["signoff/gangway_dcr_lp.limits.toml", "signoff/gangway_dcr.power.toml"]
design = "designs/gangway_dcr_rev8.json"

[files]
synth = "build/rev8/synth/gangway_dcr.synth.v"
def = "build/rev8/flow/10_final.def"
gds = "build/rev8/flow/gangway_dcr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gangway_dcr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gangway_dcr.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "constant_output"
names = ["lane_n_data[48]", "lane_n_data[49]", "lane_n_data[50]", "lane_n_data[51]", "lane_n_data[52]", "lane_n_data[53]", "lane_n_data[54]", "lane_n_data[55]", "lane_n_data[56]", "lane_n_data[57]", "lane_n_data[58]", "lane_n_data[59]", "lane_n_data[60]", "lane_n_data[61]", "lane_n_data[62]", "lane_n_data[63]", "lane_n_valid[3]", "lane_n_first[3]", "lane_n_last[3]"]
reason = "north lane position 3 is driven idle (all zero), as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.stage1", "u_rst_sync_core.stage2"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_sync_cfg.stage1", "u_rst_sync_cfg.stage2"]
modes = ["func"]
reason = "the configuration reset pin asserts asynchronously and is released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_regs.ack_level", "u_rst_sync_core.stage2"]
reason = "four-phase request and acknowledge levels, and the core's reset state seen by the configuration side, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cmd_addr", "u_cfg_port.cmd_wdata", "u_cfg_port.cmd_write"]
reason = "address, data and direction are held from before the request level rises until the acknowledge level is seen, and the core acts on them only after u_regs.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data is held from before the acknowledge level rises until the request level falls, and cfg_rdata loads it only after u_cfg_port.u_sync_ack"

# Every drop for ABORT takes a write of CTRL, one four-phase access of about
# 18 clk cycles, so holding DROP_ABORT at 0xFFFF takes 65,537 writes and 1.2
# million cycles. The run stays out of the bench list, which gate simulation
# repeats at every start, and counts for coverage and mutants only.
[[extra_bench]]
top = "tb_gangway_dcr"
files = ["build/rev8/src/tb/tb_gangway_dcr.sv"]
inc = ["build/rev8/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=saturate_abort"]

# STATUS fields of one admission or drop on two edges, which the status run
# must catch: RECEIVING ahead of the buffer bit at an admission, RECEIVING
# and the buffer bits ahead of the sticky bit at a drop, and a frame admitted
# and dropped by one word shown in use but not received
[[fault]]
patch = "tests/faults/status_lag_rev8.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_early_rev8.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_edge_rev8.patch"
fails = "bench"
