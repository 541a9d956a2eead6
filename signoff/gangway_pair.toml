include = "signoff/gangway_pair.limits.toml"
design = "designs/gangway_pair.json"

[files]
synth = "build/synth/gangway_pair.synth.v"
def = "build/flow/gangway_pair/6_final.def"
gds = "build/flow/gangway_pair/6_final.gds"

[[macro]]
name = "gangway_dcr"
lef = "build/views/gangway_dcr.lef"
gds = "build/flow/gangway_dcr/gangway_dcr.gds"
lib = { slow = "build/views/gangway_dcr_slow.lib", typical = "build/views/gangway_dcr_typ.lib", fast = "build/views/gangway_dcr_fast.lib" }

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
