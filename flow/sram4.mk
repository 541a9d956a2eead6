# the four-SRAM derivative: revision 4's data in two 1024 x 64 frame SRAMs
# and, at TAPS = 4, one 64 x 64 coefficient SRAM a pass (revision 5), laid out
# in the outline, pins and pin offsets of the compact derivative from revision
# 9, which is revision 5 with the patches of status/ and status_edge/
# (status.mk)
# The patches in sram4/ are applied to a copy of revision 4's sources, as
# revision 4's are applied to revision 3's, and only files whose content
# changed are rewritten.
SRAM4_DIR ?= build/sram4
SRAM4_SRC = $(SRAM4_DIR)/src
SRAM4_PATCHES = $(sort $(wildcard sram4/*.patch))

.PHONY: sram4-source

sram4-source: $(SRAM4_DIR)/source.stamp

$(SRAM4_DIR)/source.stamp: $(ECO2_DIR)/source.stamp $(SRAM4_PATCHES)
	rm -rf $(SRAM4_DIR)/patching
	mkdir -p $(SRAM4_DIR)/patching $(SRAM4_SRC)
	cp -r $(ECO2_SRC)/. $(SRAM4_DIR)/patching/
	for patch in $(SRAM4_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -d $(SRAM4_DIR)/patching -p1 < $$patch || exit 1; \
	done
	rsync --recursive --checksum --delete $(SRAM4_DIR)/patching/ $(SRAM4_SRC)/
	rm -rf $(SRAM4_DIR)/patching
	touch $@

# the stages of release 1.0 (flow.mk, route.mk) on the derivative's own
# synthesis and settings, timed with the Liberty that sign-off reads
SRAM4_SYNTH_DIR = $(SRAM4_DIR)/synth
SRAM4_NETLIST = $(SRAM4_SYNTH_DIR)/gangway_dcr.synth.v
SRAM4_BUILD = $(SRAM4_DIR)/flow
SRAM4_SETTINGS = flow/sram4.tcl
SRAM4_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

SRAM4_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(SRAM4_SYNTH_DIR) RTL='$(REV9_RTL)' TAPS=4 \
  SRAM_MASTERS='$(SRAM4_MASTERS)' SYNTH_LIBERTY=platform FLOW_NETLIST=$(SRAM4_NETLIST) FLOW_BUILD=$(SRAM4_BUILD) \
  FLOW_SETTINGS=$(SRAM4_SETTINGS) FLOW_LIBERTY=platform SIGNOFF_BLOCK=$(SIGNOFF_BLOCK_1.12) \
  FEED_POINTS_FILE=signoff/gangway_dcr_sram4.power.toml \
  FLOORPLAN_CHECK_OPTIONS='--settings $(SRAM4_SETTINGS) --targets sram4'

SRAM4_STAGES = synth cells floorplan pdn feed-points scan gpl stitch dpl timing image check-floorplan utilization \
  cts grt route eco final gds final-image clock-tree clock-tree-final clock-tree-corners
SRAM4_TARGETS = $(addprefix sram4-,$(SRAM4_STAGES))

.PHONY: $(SRAM4_TARGETS) sram4-equivalence sram4-budget

# make sram4-STAGE runs STAGE of the derivative
$(SRAM4_TARGETS): sram4-%: rev9-source
	$(SRAM4_MAKE) $*

# the derivative's netlist NETLIST (placed by default) against revision 9's RTL
SRAM4_EQUIV_NETLIST ?= $(SRAM4_BUILD)/6_dpl.v
sram4-equivalence: rev9-source
	$(SRAM4_MAKE) equivalence EQUIV_NETLIST=$(SRAM4_EQUIV_NETLIST) EQUIV_DIR=$(SRAM4_DIR)/equivalence

# placed cell area and utilization by region of the compact derivative, from which the
# derivative's regions are sized
sram4-budget:
	$(PYTHON) scripts/utilization.py $(COMPACT_BUILD)/6_dpl.def $(COMPACT_BUILD)/floorplan.json

# the corner-turn reads on the block's sign-off extraction: setup at slow and
# hold at fast, each corner in a session of its own
SRAM4_READ_CORNERS = slow_1p08V_125C fast_1p32V_m40C

.PHONY: sram4-read-path
sram4-read-path:
	for corner in $(SRAM4_READ_CORNERS); do \
	  case $$corner in slow*) srams=slow_1p08V_125C ;; *) srams=fast_1p32V_m55C ;; esac; \
	  READ_LIBRARIES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach master,$(SRAM4_MASTERS),$(PLATFORM_DIR)/lib/$(master)_$$srams.lib)" \
	  FLOW_BUILD=$(abspath $(SRAM4_BUILD)) READ_STAGE=10_final READ_SDC=$(abspath constraints/gangway_dcr.func.sdc) \
	  READ_SPEF=$(abspath $(SIGNOFF_BLOCK_1.12))/parasitics/$$corner.spef READ_REPORT=$(SRAM4_DIR)/read_path_$$corner.rpt \
	  $(PNR) flow/frame_read.tcl > $(SRAM4_DIR)/read_path_$$corner.log 2>&1 \
	    || { tail -20 $(SRAM4_DIR)/read_path_$$corner.log; exit 1; }; \
	  grep -q '^DONE' $(SRAM4_DIR)/read_path_$$corner.log || exit 1; \
	  echo "$$corner:"; grep '^frame' $(SRAM4_DIR)/read_path_$$corner.rpt; \
	done

# the spare cells of the final layout, checked and listed for the hand-off
SRAM4_SPARES = $(SRAM4_DIR)/spare_cells.tsv

.PHONY: sram4-spares sram4-lef-compare sram4-power-groups

sram4-spares:
	$(PYTHON) scripts/spare_cells.py $(SRAM4_BUILD)/10_final.def --out $(SRAM4_SPARES)

# the derivative's abstract against that of the compact derivative, whose
# place it takes: the same outline, pins, offsets and obstructions
SRAM4_LEF_COMPARE_REPORT = $(VIEWS_DIR_1.12)/lef_compare.txt

sram4-lef-compare:
	$(PYTHON) scripts/compare_lef.py $(VIEWS_DIR_1.11)/gangway_dcr.lef $(VIEWS_DIR_1.12)/gangway_dcr.lef \
	  --out $(SRAM4_LEF_COMPARE_REPORT)

# power of the plan's groups in the sign-offs of the compact derivative and this one
sram4-power-groups:
	$(PYTHON) scripts/power_groups.py 1.11=$(SIGNOFF_BLOCK_1.11) 1.12=$(SIGNOFF_BLOCK_1.12) --out $(SRAM4_DIR)/power_groups.rst
	cat $(SRAM4_DIR)/power_groups.rst

# the unit benches of revision 5's corner turn and coefficient memory
.PHONY: sram4-units
sram4-units: sram4-source
	$(MAKE) --no-print-directory bench-sram4-units SRAM4_UNITS_SRC=$(SRAM4_SRC) SIM_DIR=$(SRAM4_DIR)/bench
