# the 130 MHz grade of revision 2: the patched sources of ECO 1 synthesized and
# laid out again at a core period of 7.692 ns, in the outline, pins, SRAM
# places, grid and scan structure of release 1.1
# The stages are those of release 1.0 (flow.mk, route.mk), run by a make of
# their own on the grade's netlist, constraints and settings.
G130_DIR ?= build/g130
G130_SYNTH_DIR = $(G130_DIR)/synth
G130_NETLIST = $(G130_SYNTH_DIR)/gangway_dcr.synth.v
G130_BUILD = $(G130_DIR)/flow
G130_SDC = constraints/gangway_dcr_130.flow.sdc
G130_FUNC_SDC = constraints/gangway_dcr_130.func.sdc
G130_SETTINGS = flow/grade_130.tcl

G130_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(G130_SYNTH_DIR) RTL='$(ECO1_RTL)' TAPS=4 \
  SYNTH_FUNC_SDC=$(G130_FUNC_SDC) FLOW_NETLIST=$(G130_NETLIST) FLOW_BUILD=$(G130_BUILD) \
  SDC=$(G130_SDC) FUNC_SDC=$(G130_FUNC_SDC) FLOW_SETTINGS=$(G130_SETTINGS) CLOCK_TREE_OPTIONS=--banks

G130_STAGES = synth cells floorplan pdn scan gpl stitch dpl timing image check-floorplan utilization \
  cts grt route eco final gds final-image clock-tree clock-tree-final reset-timing
G130_TARGETS = $(addprefix g130-,$(G130_STAGES))

.PHONY: $(G130_TARGETS) g130-equivalence

# make g130-STAGE runs STAGE of the grade
$(G130_TARGETS): g130-%: eco1-source
	$(G130_MAKE) $*

# the grade's netlist NETLIST (placed by default) against revision 2's RTL
G130_EQUIV_NETLIST ?= $(G130_BUILD)/6_dpl.v
g130-equivalence: eco1-source
	$(G130_MAKE) equivalence EQUIV_NETLIST=$(G130_EQUIV_NETLIST) EQUIV_DIR=$(G130_DIR)/equivalence

# the worst path of each family that sets the grade, at every stage from
# placement, and on the sign-off extraction once there is one
G130_SIGNOFF = build/signoff/gangway_dcr_130
G130_FAMILIES = LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) $(PYTHON) scripts/families.py --run '$(PNR)' --build $(G130_BUILD)

.PHONY: g130-families g130-families-signoff

g130-families: eco1-source
	for stage in 6_dpl 7_cts 8_grt; do \
	  $(G130_FAMILIES) --stage $$stage --sdc $(G130_SDC) --out $(G130_DIR)/families_$$stage.txt || exit 1; \
	done
	$(G130_FAMILIES) --stage 10_final --sdc $(G130_SDC) --spef $(G130_BUILD)/10_final.spef --out $(G130_DIR)/families_10_final.txt

SIGNOFF_LIBRARIES = $(addprefix $(PLATFORM_DIR)/lib/,sg13g2_stdcell_slow_1p08V_125C.lib \
  RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib)

g130-families-signoff:
	FAMILY_LIBRARIES='$(SIGNOFF_LIBRARIES)' $(G130_FAMILIES) --stage 10_final --sdc $(G130_FUNC_SDC) --spef $(G130_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  --out $(G130_DIR)/families_signoff.txt

# the grade's abstract against that of release 1.1, which it stands in for
G130_LEF_COMPARE_REPORT = $(VIEWS_DIR_1.2)/lef_compare.txt

.PHONY: g130-lef-compare
g130-lef-compare:
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE_FIRST=$(VIEWS_DIR_1.1)/gangway_dcr.lef \
	  LEF_COMPARE_SECOND=$(VIEWS_DIR_1.2)/gangway_dcr.lef LEF_COMPARE_REPORT=$(G130_LEF_COMPARE_REPORT)
