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

# revisions 8 and 9: revisions 6 and 7 with every STATUS field of an
# admission or a drop taken at one edge, by the patches in status_edge/
STATUS_EDGE_PATCHES = $(sort $(wildcard status_edge/*.patch))

REV8_DIR ?= build/rev8
REV8_SRC = $(REV8_DIR)/src
REV8_RTL = $(patsubst rtl/%,$(REV8_SRC)/rtl/%,$(wildcard rtl/*.sv))

REV9_DIR ?= build/rev9
REV9_SRC = $(REV9_DIR)/src
REV9_RTL = $(patsubst rtl/%,$(REV9_SRC)/rtl/%,$(wildcard rtl/*.sv)) $(REV9_SRC)/rtl/gw_sram_1024x64.sv

# copy of the sources in $(2), patched by $(3) into folder $(1)
define apply_status_patches
rm -rf $(1)/patching
mkdir -p $(1)/patching $(1)/src
cp -r $(2)/. $(1)/patching/
for patch in $(3); do \
  echo "applying $$patch"; \
  patch --quiet --no-backup-if-mismatch -d $(1)/patching -p1 < $$patch || exit 1; \
done
rsync --recursive --checksum --delete $(1)/patching/ $(1)/src/
rm -rf $(1)/patching
touch $(1)/source.stamp
endef

.PHONY: rev6-source rev7-source rev8-source rev9-source

rev6-source: $(REV6_DIR)/source.stamp
rev7-source: $(REV7_DIR)/source.stamp
rev8-source: $(REV8_DIR)/source.stamp
rev9-source: $(REV9_DIR)/source.stamp

$(REV6_DIR)/source.stamp: $(ECO2_DIR)/source.stamp $(STATUS_PATCHES)
	$(call apply_status_patches,$(REV6_DIR),$(ECO2_SRC),$(STATUS_PATCHES))

$(REV7_DIR)/source.stamp: $(SRAM4_DIR)/source.stamp $(STATUS_PATCHES)
	$(call apply_status_patches,$(REV7_DIR),$(SRAM4_SRC),$(STATUS_PATCHES))

$(REV8_DIR)/source.stamp: $(REV6_DIR)/source.stamp $(STATUS_EDGE_PATCHES)
	$(call apply_status_patches,$(REV8_DIR),$(REV6_SRC),$(STATUS_EDGE_PATCHES))

$(REV9_DIR)/source.stamp: $(REV7_DIR)/source.stamp $(STATUS_EDGE_PATCHES)
	$(call apply_status_patches,$(REV9_DIR),$(REV7_SRC),$(STATUS_EDGE_PATCHES))

# revision 8 at full size: the stages of release 1.0 (flow.mk, route.mk) on
# its own synthesis, with the settings, outline and spare cells of release 1.3
REV8_SYNTH_DIR = $(REV8_DIR)/synth
REV8_NETLIST = $(REV8_SYNTH_DIR)/gangway_dcr.synth.v
REV8_BUILD = $(REV8_DIR)/flow

REV8_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(REV8_SYNTH_DIR) RTL='$(REV8_RTL)' TAPS=4 \
  FLOW_NETLIST=$(REV8_NETLIST) FLOW_BUILD=$(REV8_BUILD) FLOW_SETTINGS=$(LP_SETTINGS) FLOW_LIBERTY=platform

REV8_STAGES = synth cells floorplan pdn scan gpl stitch dpl timing image check-floorplan utilization \
  cts grt route eco final gds final-image clock-tree clock-tree-final
REV8_TARGETS = $(addprefix rev8-,$(REV8_STAGES))

.PHONY: $(REV8_TARGETS) rev8-equivalence

# make rev8-STAGE runs STAGE of revision 8 at full size
$(REV8_TARGETS): rev8-%: rev8-source
	$(REV8_MAKE) $*

# the netlist NETLIST (placed by default) against revision 8's RTL
REV8_EQUIV_NETLIST ?= $(REV8_BUILD)/6_dpl.v
rev8-equivalence: rev8-source
	$(REV8_MAKE) equivalence EQUIV_NETLIST=$(REV8_EQUIV_NETLIST) EQUIV_DIR=$(REV8_DIR)/equivalence

# the spare cells of the final layout, checked and listed for the hand-off
REV8_SPARES = $(REV8_DIR)/spare_cells.tsv

.PHONY: rev8-spares rev8-lef-compare rev8-units rev9-units

rev8-spares:
	$(PYTHON) scripts/spare_cells.py $(REV8_BUILD)/10_final.def --out $(REV8_SPARES)

# the abstract against that of release 1.3, whose outline and pins it keeps
REV8_LEF_COMPARE_REPORT = $(VIEWS_DIR_1.10)/lef_compare.txt

rev8-lef-compare:
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE_FIRST=$(VIEWS_DIR_1.3)/gangway_dcr.lef \
	  LEF_COMPARE_SECOND=$(VIEWS_DIR_1.10)/gangway_dcr.lef LEF_COMPARE_REPORT=$(REV8_LEF_COMPARE_REPORT)

# the unit benches of the register unit, four-state, on each revision's
# sources: the counters, and SATURATED and ID
define status_units
failed=0; \
$(MAKE) --no-print-directory bench-counters COUNTERS_SRC=$(1) SIM_DIR=$(2) || failed=1; \
$(MAKE) --no-print-directory bench-counters COUNTERS_SRC=$(1) COUNTERS_UNIT=status SIM_DIR=$(2) || failed=1; \
exit $$failed
endef

rev8-units: rev8-source
	$(call status_units,$(REV8_SRC),$(REV8_DIR)/bench)

rev9-units: rev9-source
	$(call status_units,$(REV9_SRC),$(REV9_DIR)/bench)

# The status sweeps of revisions 8 and 9 on the RTL of revisions 6 and 7 must
# fail in each drop sweep and nowhere else, since revisions 6 and 7 show a
# drop one edge before its sticky bit and a one-word frame without RECEIVING.
STATUS_EDGE_CASES = 'status at an early last,' 'status at pixel 4095 without last,' \
  'status at an early last, ENABLE 0,' 'status at pixel 4095 without last, ENABLE 0,' \
  'status at first and last,' 'status at first and last inside a frame,'

define status_edge_miss
rm -rf $(4); \
if $(MAKE) --no-print-directory bench-block-verilator BENCH_DESIGN=$(2) BENCH_RTL='$(1)' BENCH_RUNS=+test=status \
  SIM_DIR=$(4) > $(4).log 2>&1; then echo "$(3): the status sweeps pass on the old RTL"; exit 1; fi; \
log=$(4)/verilator/block/test=status.log; \
test -f $$log || { echo "$(3): no bench log"; tail -5 $(4).log; exit 1; }; \
grep -q '^BENCH FAIL' $$log || { echo "$(3): no bench verdict"; exit 1; }; \
grep '^ERROR' $$log | sed 's/^ERROR at [0-9.]* ns: //'; \
missing=0; for name in $(STATUS_EDGE_CASES); do \
  grep -q "^ERROR at [0-9.]* ns: $$name offset" $$log || { echo "$(3): no miss in '$$name'"; missing=1; }; \
done; \
others=$$(grep '^ERROR' $$log | grep -v -e 'status at an early last' -e 'status at pixel 4095' -e 'status at first and last' | wc -l); \
[ $$others -eq 0 ] || { echo "$(3): $$others misses outside the drop sweeps"; missing=1; }; \
[ $$missing -eq 0 ] && echo "$(3): every drop sweep misses, as expected"
endef

.PHONY: status-edge-misses

status-edge-misses: rev6-source rev7-source rev8-source rev9-source
	@mkdir -p $(REV8_DIR)
	@$(call status_edge_miss,$(REV6_RTL),designs/gangway_dcr_rev8.json,revision 6,$(REV8_DIR)/miss_rev6)
	@$(call status_edge_miss,$(REV7_RTL),designs/gangway_dcr_sram4.json,revision 7,$(REV9_DIR)/miss_rev7)
