# revision 3 of gangway_dcr: revision 2 with the clock gating and memory
# enables of the low-power plan, laid out anew at 115 MHz in the outline,
# pins, SRAM places, grid and scan structure of release 1.1
# lp/rtl.patch is applied to a copy of revision 2's sources, as revision 2 is
# applied to revision 1, and only changed files are rewritten.
LP_DIR ?= build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_RTL = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(wildcard rtl/*.sv))
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_NETLIST = $(LP_SYNTH_DIR)/gangway_dcr.synth.v
LP_BUILD = $(LP_DIR)/flow
LP_SETTINGS = flow/lp.tcl

.PHONY: lp-source

lp-source: $(LP_DIR)/source.stamp

$(LP_DIR)/source.stamp: $(ECO1_DIR)/source.stamp $(LP_PATCHES)
	rm -rf $(LP_DIR)/patching
	mkdir -p $(LP_DIR)/patching $(LP_SRC)
	cp -r $(ECO1_SRC)/. $(LP_DIR)/patching/
	for patch in $(LP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -d $(LP_DIR)/patching -p1 < $$patch || exit 1; \
	done
	rsync --recursive --checksum --delete $(LP_DIR)/patching/ $(LP_SRC)/
	rm -rf $(LP_DIR)/patching
	touch $@

# the stages of release 1.0 (flow.mk, route.mk) on revision 3's own
# synthesis, constraints and settings
LP_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(LP_SYNTH_DIR) RTL='$(LP_RTL)' TAPS=4 \
  FLOW_NETLIST=$(LP_NETLIST) FLOW_BUILD=$(LP_BUILD) FLOW_SETTINGS=$(LP_SETTINGS) FLOW_LIBERTY=platform

LP_STAGES = synth cells floorplan pdn scan gpl stitch dpl timing image check-floorplan utilization \
  cts grt route eco final gds final-image clock-tree clock-tree-final
LP_TARGETS = $(addprefix lp-,$(LP_STAGES))

.PHONY: $(LP_TARGETS) lp-equivalence

# make lp-STAGE runs STAGE of revision 3
$(LP_TARGETS): lp-%: lp-source
	$(LP_MAKE) $*

# revision 3's netlist NETLIST (placed by default) against its RTL
LP_EQUIV_NETLIST ?= $(LP_BUILD)/6_dpl.v
lp-equivalence: lp-source
	$(LP_MAKE) equivalence EQUIV_NETLIST=$(LP_EQUIV_NETLIST) EQUIV_DIR=$(LP_DIR)/equivalence

# the spare cells of the final layout, checked and listed for the hand-off,
# and those of the placed one
LP_SPARES = $(LP_DIR)/spare_cells.tsv

.PHONY: lp-spares lp-spares-placed lp-lef-compare lp-power-groups

lp-spares:
	$(PYTHON) scripts/spare_cells.py $(LP_BUILD)/10_final.def --out $(LP_SPARES)

lp-spares-placed:
	$(PYTHON) scripts/spare_cells.py $(LP_BUILD)/6_dpl.def --out $(LP_DIR)/spare_cells_placed.tsv

# revision 3's abstract against that of release 1.1, which it stands in for
LP_LEF_COMPARE_REPORT = $(VIEWS_DIR_1.3)/lef_compare.txt

lp-lef-compare:
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE_FIRST=$(VIEWS_DIR_1.1)/gangway_dcr.lef \
	  LEF_COMPARE_SECOND=$(VIEWS_DIR_1.3)/gangway_dcr.lef LEF_COMPARE_REPORT=$(LP_LEF_COMPARE_REPORT)

# power of the plan's groups in the sign-offs of release 1.1 and revision 3
lp-power-groups:
	$(PYTHON) scripts/power_groups.py 1.1=$(SIGNOFF_BLOCK_1.1) 1.3=$(SIGNOFF_BLOCK_1.3) --out $(LP_DIR)/power_groups.rst
	cat $(LP_DIR)/power_groups.rst

# the worst path of each family of the 130 MHz grade in revision 3's layout,
# on its sign-off extraction at slow, among them the bank read
.PHONY: lp-families-signoff
lp-families-signoff:
	FAMILY_LIBRARIES='$(SIGNOFF_LIBRARIES)' $(PYTHON) scripts/families.py --run '$(PNR)' --build $(LP_BUILD) \
	  --stage 10_final --sdc constraints/gangway_dcr.func.sdc --spef $(SIGNOFF_BLOCK_1.3)/parasitics/slow_1p08V_125C.spef \
	  --out $(LP_DIR)/families_signoff.txt

# unit benches of the new logic: coefficient memory and row pass at TAPS 4, 6 and 8, corner-turn capture
.PHONY: lp-units
lp-units: lp-source
	$(MAKE) --no-print-directory bench-lp-units LP_UNITS_SRC=$(LP_SRC)
