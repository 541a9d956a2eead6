# ECO 2 of gangway_dcr: revision 4 on the routed layout of release 1.3, in
# the metal and via layers only, from revision 3's spare cells
# The patches in eco/eco2 are applied to a copy of revision 3's sources, and
# only files whose content changed are rewritten.
ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: eco2-source

eco2-source: $(ECO2_DIR)/source.stamp

$(ECO2_DIR)/source.stamp: $(LP_DIR)/source.stamp $(ECO2_PATCHES)
	rm -rf $(ECO2_DIR)/patching
	mkdir -p $(ECO2_DIR)/patching $(ECO2_SRC)
	cp -r $(LP_SRC)/. $(ECO2_DIR)/patching/
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -d $(ECO2_DIR)/patching -p1 < $$patch || exit 1; \
	done
	rsync --recursive --checksum --delete $(ECO2_DIR)/patching/ $(ECO2_SRC)/
	rm -rf $(ECO2_DIR)/patching
	touch $@

# the patched model's tests, and the committed cases against the patched model
# The cases are checked by the project's gen_cases.py with the patched model
# loaded ahead of it, because the script finds the cases beside its own folder.
.PHONY: eco2-model-check

eco2-model-check: eco2-source
	python3 -m pytest -q $(ECO2_SRC)/model/test_model.py
	python3 -c 'import runpy, sys; sys.path.insert(0, "$(ECO2_SRC)/model"); import gangway_model; \
	  print("cases against", gangway_model.__file__); sys.argv = ["model/gen_cases.py", "--check"]; \
	  runpy.run_path("model/gen_cases.py", run_name="__main__")'

# the change on the routed layout of release 1.3, judged at global routing
# first (make eco2-grt), then routed
ECO2_BUILD = $(ECO2_DIR)/flow
ECO2_START ?= $(LP_BUILD)/10_final.odb
ECO2_ENV = $(ROUTE_ENV) FLOW_BUILD=$(abspath $(ECO2_BUILD)) ECO2_START=$(abspath $(ECO2_START)) \
  FLOW_SETTINGS=$(abspath $(LP_SETTINGS)) FLOW_LIBERTY=platform

.PHONY: eco2-grt eco2 eco2-gds

eco2-grt: $(ECO2_BUILD)/11_eco2_grt.odb
eco2: $(ECO2_BUILD)/11_eco2.odb
eco2-gds: $(ECO2_BUILD)/gangway_dcr.gds

define run_eco2
$(ECO2_ENV) ECO2_STEP=$(1) $(PNR) flow/eco2.tcl > $(ECO2_BUILD)/$(2).log 2>&1 || (tail -20 $(ECO2_BUILD)/$(2).log; exit 1)
endef

$(ECO2_BUILD)/11_eco2_grt.odb: $(ECO2_START) flow/eco2.tcl $(FLOW_COMMON) $(LP_SETTINGS)
	mkdir -p $(ECO2_BUILD)
	$(call run_eco2,grt,11_eco2_grt)
	cat $(ECO2_BUILD)/11_eco2_grt.rpt

$(ECO2_BUILD)/11_eco2.odb: $(ECO2_BUILD)/11_eco2_grt.odb
	$(call run_eco2,route,11_eco2)
	$(call run_eco2,slow,11_eco2_slow)
	$(call run_eco2,fast,11_eco2_fast)
	head -4 $(ECO2_BUILD)/11_eco2.slow.rpt $(ECO2_BUILD)/11_eco2.fast.rpt

$(ECO2_BUILD)/gangway_dcr.gds: $(ECO2_BUILD)/11_eco2.odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO2_BUILD)/11_eco2.def -rd top=gangway_dcr \
	  -rd lefs="$(FLOW_LEFS)" -rd gds="$(FLOW_GDS)" -rd layer_map=$(GDS_LAYER_MAP) -rd out=$@ \
	  > $(ECO2_BUILD)/gds.log 2>&1 || (tail -20 $(ECO2_BUILD)/gds.log; exit 1)

# the changed nets and the used spares, as flywires after global routing and
# as wires after detailed routing
.PHONY: eco2-grt-image eco2-image
eco2-grt-image: $(ECO2_BUILD)/11_eco2_grt.odb flow/eco2_image.tcl
	FLOW_BUILD=$(abspath $(ECO2_BUILD)) IMAGE_STAGE=11_eco2_grt $(IMAGE_RUN) flow/eco2_image.tcl \
	  > $(ECO2_BUILD)/grt_image.log 2>&1 || (tail -20 $(ECO2_BUILD)/grt_image.log; exit 1)
	tail -1 $(ECO2_BUILD)/grt_image.log

eco2-image: $(ECO2_BUILD)/11_eco2.odb flow/eco2_image.tcl
	FLOW_BUILD=$(abspath $(ECO2_BUILD)) IMAGE_STAGE=11_eco2 $(IMAGE_RUN) flow/eco2_image.tcl \
	  > $(ECO2_BUILD)/image.log 2>&1 || (tail -20 $(ECO2_BUILD)/image.log; exit 1)
	tail -1 $(ECO2_BUILD)/image.log

# revision 4 synthesized with the operator choices of revision 3
# Synthesis of revision 3 is run again to write down how it built each
# operator, and must give revision 3's netlist byte for byte. Revision 4 is
# then built alike, so that the unchanged logic can be proved against the
# layout.
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_BASE_DIR = $(ECO2_DIR)/synth_base
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/gangway_dcr.synth.v

.PHONY: eco2-synth eco2-equivalence

eco2-synth: $(ECO2_NETLIST)

$(ECO2_BASE_DIR)/gangway_dcr.synth.v: TAPS = 4
$(ECO2_BASE_DIR)/gangway_dcr.synth.v: $(LP_NETLIST) tools/synth_like.tcl tools/synth.tcl \
    constraints/gangway_dcr.func.sdc $(LP_DIR)/source.stamp
	$(call run_synthesis_like,$(LP_RTL),$(ECO2_BASE_DIR),$@,)
	cmp $@ $(LP_NETLIST) || { echo "synthesis of revision 3 did not repeat its netlist"; exit 1; }

$(ECO2_NETLIST): TAPS = 4
$(ECO2_NETLIST): $(ECO2_BASE_DIR)/gangway_dcr.synth.v $(ECO2_DIR)/source.stamp
	$(call run_synthesis_like,$(ECO2_RTL),$(ECO2_SYNTH_DIR),$@,$(ECO2_BASE_DIR)/choices.txt)

# the patched layout's netlist against revision 4's RTL
eco2-equivalence: eco2-source
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO2_BUILD)/11_eco2.v RTL='$(ECO2_RTL)' TAPS=4 \
	  SYNTH_DIR=$(ECO2_SYNTH_DIR) EQUIV_DIR=$(ECO2_DIR)/equivalence

# the unit benches of revision 4's register unit, four-state: the counters,
# and SATURATED and ID (tb_gw_regs_status.sv of the bench patch). Both run
# before the verdict, so that one failure does not hide the other.
.PHONY: eco2-units

eco2-units: eco2-source
	failed=0; \
	$(MAKE) --no-print-directory bench-counters COUNTERS_SRC=$(ECO2_SRC) SIM_DIR=$(ECO2_DIR)/bench || failed=1; \
	$(MAKE) --no-print-directory bench-counters COUNTERS_SRC=$(ECO2_SRC) COUNTERS_UNIT=status \
	  SIM_DIR=$(ECO2_DIR)/bench || failed=1; \
	exit $$failed

# revision 4's abstract against that of release 1.3, which it stands in for
ECO2_LEF_COMPARE_REPORT = $(VIEWS_DIR_1.4)/lef_compare.txt

.PHONY: eco2-lef-compare eco2-chains

eco2-lef-compare:
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE_FIRST=$(VIEWS_DIR_1.3)/gangway_dcr.lef \
	  LEF_COMPARE_SECOND=$(VIEWS_DIR_1.4)/gangway_dcr.lef LEF_COMPARE_REPORT=$(ECO2_LEF_COMPARE_REPORT)

# the scan chains of the ECO netlist against those of revision 3: the same
# flops in the same order. Neither netlist is a prerequisite, so that the
# comparison never rebuilds a layout; a missing file fails it.
eco2-chains:
	python3 scripts/compare_chains.py $(LP_BUILD)/10_final.v $(ECO2_BUILD)/11_eco2.v --out $(ECO2_DIR)/chains.txt

# the clock trees of the ECO and of release 1.3: the same cells in the same
# places, driving the same sinks
.PHONY: eco2-clock-compare
eco2-clock-compare:
	python3 scripts/compare_clock_tree.py $(LP_BUILD)/10_final.def $(ECO2_BUILD)/11_eco2.def --out $(ECO2_DIR)/clock_tree_compare.txt

# the spares used and still free, and the mask layers that the change alters;
# only the metal and via layers of the signal routing and the grid may differ
ECO2_SPARES = $(ECO2_DIR)/spare_cells.tsv
ECO2_SPARE_USE = $(ECO2_DIR)/spare_use.txt
ECO2_GDS_COMPARE = $(ECO2_DIR)/gds_compare.txt
ECO2_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1

.PHONY: eco2-spares eco2-gds-compare

eco2-spares:
	$(PYTHON) scripts/spare_cells.py $(ECO2_BUILD)/11_eco2.def --start $(LP_BUILD)/10_final.def \
	  --out $(ECO2_SPARES) --summary $(ECO2_SPARE_USE)

eco2-gds-compare:
	$(PYTHON) scripts/compare_gds.py $(LP_BUILD)/gangway_dcr.gds $(ECO2_BUILD)/gangway_dcr.gds \
	  --allow $(ECO2_LAYERS) --jobs 4 --out $(ECO2_GDS_COMPARE)

# picture of the whole routed block of revision 4, in the colours of the
# floorplan of release 1.3
.PHONY: eco2-final-image
eco2-final-image: $(ECO2_BUILD)/11_eco2.odb flow/image.tcl
	cp $(LP_BUILD)/floorplan.json $(ECO2_BUILD)/floorplan.json
	FLOW_BUILD=$(abspath $(ECO2_BUILD)) IMAGE_STAGE=11_eco2 $(IMAGE_RUN) flow/image.tcl \
	  > $(ECO2_BUILD)/final_image.log 2>&1 || (tail -20 $(ECO2_BUILD)/final_image.log; exit 1)
	cp $(ECO2_BUILD)/11_eco2.png $(ECO2_BUILD)/final.png
