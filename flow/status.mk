# revisions 6 and 7: revisions 4 and 5 with STATUS bits 3 to 1 taken at one
# edge. The patches in status/ are applied to copies of revision 4's and
# revision 5's sources, and only files whose content changed are rewritten.
STATUS_PATCHES = $(sort $(wildcard status/*.patch))

REV6_DIR ?= build/rev6
REV6_SRC = $(REV6_DIR)/src
REV6_RTL = $(patsubst rtl/%,$(REV6_SRC)/rtl/%,$(wildcard rtl/*.sv))

REV7_DIR ?= build/rev7
REV7_SRC = $(REV7_DIR)/src
REV7_RTL = $(patsubst rtl/%,$(REV7_SRC)/rtl/%,$(wildcard rtl/*.sv)) $(REV7_SRC)/rtl/gw_sram_1024x64.sv

# copy of the sources in $(2), patched into folder $(1)
define apply_status_patches
rm -rf $(1)/patching
mkdir -p $(1)/patching $(1)/src
cp -r $(2)/. $(1)/patching/
for patch in $(STATUS_PATCHES); do \
  echo "applying $$patch"; \
  patch --quiet --no-backup-if-mismatch -d $(1)/patching -p1 < $$patch || exit 1; \
done
rsync --recursive --checksum --delete $(1)/patching/ $(1)/src/
rm -rf $(1)/patching
touch $(1)/source.stamp
endef

.PHONY: rev6-source rev7-source

rev6-source: $(REV6_DIR)/source.stamp
rev7-source: $(REV7_DIR)/source.stamp

$(REV6_DIR)/source.stamp: $(ECO2_DIR)/source.stamp $(STATUS_PATCHES)
	$(call apply_status_patches,$(REV6_DIR),$(ECO2_SRC))

$(REV7_DIR)/source.stamp: $(SRAM4_DIR)/source.stamp $(STATUS_PATCHES)
	$(call apply_status_patches,$(REV7_DIR),$(SRAM4_SRC))

# revision 6 at full size: the stages of release 1.0 (flow.mk, route.mk) on
# its own synthesis, with the settings, outline and spare cells of release 1.3
REV6_SYNTH_DIR = $(REV6_DIR)/synth
REV6_NETLIST = $(REV6_SYNTH_DIR)/gangway_dcr.synth.v
REV6_BUILD = $(REV6_DIR)/flow

REV6_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(REV6_SYNTH_DIR) RTL='$(REV6_RTL)' TAPS=4 \
  FLOW_NETLIST=$(REV6_NETLIST) FLOW_BUILD=$(REV6_BUILD) FLOW_SETTINGS=$(LP_SETTINGS) FLOW_LIBERTY=platform

REV6_STAGES = synth cells floorplan pdn scan gpl stitch dpl timing image check-floorplan utilization \
  cts grt route eco final gds final-image clock-tree clock-tree-final
REV6_TARGETS = $(addprefix rev6-,$(REV6_STAGES))

.PHONY: $(REV6_TARGETS) rev6-equivalence

# make rev6-STAGE runs STAGE of revision 6 at full size
$(REV6_TARGETS): rev6-%: rev6-source
	$(REV6_MAKE) $*

# the netlist NETLIST (placed by default) against revision 6's RTL
REV6_EQUIV_NETLIST ?= $(REV6_BUILD)/6_dpl.v
rev6-equivalence: rev6-source
	$(REV6_MAKE) equivalence EQUIV_NETLIST=$(REV6_EQUIV_NETLIST) EQUIV_DIR=$(REV6_DIR)/equivalence

# the spare cells of the final layout, checked and listed for the hand-off
REV6_SPARES = $(REV6_DIR)/spare_cells.tsv

.PHONY: rev6-spares rev6-lef-compare rev6-units rev7-units

rev6-spares:
	$(PYTHON) scripts/spare_cells.py $(REV6_BUILD)/10_final.def --out $(REV6_SPARES)

# the abstract against that of release 1.3, whose outline and pins it keeps
REV6_LEF_COMPARE_REPORT = $(VIEWS_DIR_1.7)/lef_compare.txt

rev6-lef-compare:
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE_FIRST=$(VIEWS_DIR_1.3)/gangway_dcr.lef \
	  LEF_COMPARE_SECOND=$(VIEWS_DIR_1.7)/gangway_dcr.lef LEF_COMPARE_REPORT=$(REV6_LEF_COMPARE_REPORT)

# the unit benches of the register unit, four-state, on each revision's
# sources: the counters, and SATURATED and ID
define status_units
failed=0; \
$(MAKE) --no-print-directory bench-counters COUNTERS_SRC=$(1) SIM_DIR=$(2) || failed=1; \
$(MAKE) --no-print-directory bench-counters COUNTERS_SRC=$(1) COUNTERS_UNIT=status SIM_DIR=$(2) || failed=1; \
exit $$failed
endef

rev6-units: rev6-source
	$(call status_units,$(REV6_SRC),$(REV6_DIR)/bench)

rev7-units: rev7-source
	$(call status_units,$(REV7_SRC),$(REV7_DIR)/bench)
