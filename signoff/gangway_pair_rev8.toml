include = "signoff/gangway_pair_lp.limits.toml"
design = "designs/gangway_pair_rev8.json"

[vars]
block_report = "build/signoff/gangway_dcr_rev8/report.json"   # the block's own run, which the levels check reads

[files]
synth = "build/rev8/pair/gangway_pair.v"   # the pair's own module from synthesis; the blocks are their views
def = "build/rev8/pair/6_final.def"
gds = "build/rev8/pair/6_final.gds"

[[macro]]
name = "gangway_dcr"
lef = "build/rev8/views/gangway_dcr.lef"
gds = "build/rev8/flow/gangway_dcr.gds"
lib = { slow = "build/rev8/views/gangway_dcr_slow.lib", typical = "build/rev8/views/gangway_dcr_typ.lib", fast = "build/rev8/views/gangway_dcr_fast.lib" }
report = "$block_report"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gangway_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gangway_pair.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the blocks' scan chains are added by the block's layout flow"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.rst_n", "u_lane1.rst_n"]
reason = "the core reset goes straight to each block's reset pin; inside the block it is released through the two-stage reset synchronizer, or passed straight on in scan mode, which the block's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_lane0.cfg_rst_n", "u_lane1.cfg_rst_n"]
reason = "the configuration reset goes straight to each block's reset pin; inside the block it is released through the two-stage reset synchronizer, or passed straight on in scan mode, which the block's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane0.scan_in", "u_lane1.scan_in"]
modes = ["func"]
reason = "in functional operation scan_en deselects the scan data pin of the first flop of each chain, so scan_in reaches no register"
