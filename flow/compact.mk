# the compact derivative of revision 8: revision 8's sources synthesized and
# laid out anew in a 2,207.52 x 1,103.76 um outline, with the pins, clocks,
# budgets and SRAM order of the full-size part
COMPACT_DIR ?= build/compact
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_NETLIST = $(COMPACT_SYNTH_DIR)/gangway_dcr.synth.v
COMPACT_BUILD = $(COMPACT_DIR)/flow
COMPACT_SETTINGS = flow/compact.tcl

# the stages of release 1.0 (flow.mk, route.mk) on the derivative's own
# synthesis and settings, timed with the Liberty that sign-off reads
COMPACT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(COMPACT_SYNTH_DIR) RTL='$(REV8_RTL)' TAPS=4 \
  SYNTH_LIBERTY=platform FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_BUILD=$(COMPACT_BUILD) \
  FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_LIBERTY=platform SIGNOFF_BLOCK=$(SIGNOFF_BLOCK_1.11) \
  FEED_POINTS_FILE=signoff/gangway_dcr_compact.power.toml \
  FLOORPLAN_CHECK_OPTIONS='--settings $(COMPACT_SETTINGS) --targets compact'

COMPACT_STAGES = synth cells floorplan pdn feed-points scan gpl stitch dpl timing image check-floorplan utilization \
  cts grt route eco final gds final-image clock-tree clock-tree-final clock-tree-corners
COMPACT_TARGETS = $(addprefix compact-,$(COMPACT_STAGES))

.PHONY: $(COMPACT_TARGETS) compact-equivalence

# make compact-STAGE runs STAGE of the derivative
$(COMPACT_TARGETS): compact-%: rev8-source
	$(COMPACT_MAKE) $*

# the derivative's netlist NETLIST (placed by default) against revision 8's RTL
COMPACT_EQUIV_NETLIST ?= $(COMPACT_BUILD)/6_dpl.v
compact-equivalence: rev8-source
	$(COMPACT_MAKE) equivalence EQUIV_NETLIST=$(COMPACT_EQUIV_NETLIST) EQUIV_DIR=$(COMPACT_DIR)/equivalence

# placed cell area and utilization by region of revision 3, from which the
# derivative's regions are sized
.PHONY: compact-budget
compact-budget:
	$(PYTHON) scripts/utilization.py $(LP_BUILD)/6_dpl.def $(LP_BUILD)/floorplan.json

# the spare cells of the final layout, checked and listed for the hand-off
COMPACT_SPARES = $(COMPACT_DIR)/spare_cells.tsv

.PHONY: compact-spares compact-lef-compare compact-power-groups

compact-spares:
	$(PYTHON) scripts/spare_cells.py $(COMPACT_BUILD)/10_final.def --out $(COMPACT_SPARES)

# the derivative's abstract against that of the full-size part of release
# 1.10: the same pins, sides, order and layers in the new outline, with the
# offsets that moved
COMPACT_LEF_COMPARE_REPORT = $(VIEWS_DIR_1.11)/lef_compare.txt
COMPACT_DIE = 2207.52x1103.76

compact-lef-compare:
	$(PYTHON) scripts/compare_lef.py $(VIEWS_DIR_1.10)/gangway_dcr.lef $(VIEWS_DIR_1.11)/gangway_dcr.lef \
	  --new-size $(COMPACT_DIE) --out $(COMPACT_LEF_COMPARE_REPORT)

# power of the plan's groups in the sign-offs of the full-size part and the derivative
compact-power-groups:
	$(PYTHON) scripts/power_groups.py 1.10=$(SIGNOFF_BLOCK_1.10) 1.11=$(SIGNOFF_BLOCK_1.11) --out $(COMPACT_DIR)/power_groups.rst
	cat $(COMPACT_DIR)/power_groups.rst
