include = ["signoff/gangway_dcr.limits.toml", "signoff/gangway_dcr.power.toml"]
design = "designs/gangway_dcr.json"

[files]
synth = "build/synth/gangway_dcr.synth.v"
def = "build/flow/gangway_dcr/10_final.def"
gds = "build/flow/gangway_dcr/gangway_dcr.gds"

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
