# ECO 1 of gangway_dcr: revision 2 on the routed, signed-off layout of release 1.0
# The 1.0 sources stay as they are. The patches in eco/eco1 are applied to a
# copy under build/, and only files whose content changed are rewritten, so
# that later stages rerun only when the patched sources differ.
ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(wildcard rtl/*.sv))
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_NETLIST = $(ECO1_SYNTH_DIR)/gangway_dcr.synth.v

.PHONY: eco1-source eco1-synth eco1-model-check eco1-counters

eco1-source: $(ECO1_DIR)/source.stamp

$(ECO1_DIR)/source.stamp: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py)
	rm -rf $(ECO1_DIR)/patching
	mkdir -p $(ECO1_DIR)/patching $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_DIR)/patching/
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --quiet --no-backup-if-mismatch -d $(ECO1_DIR)/patching -p1 < $$patch || exit 1; \
	done
	rsync --recursive --checksum --delete $(ECO1_DIR)/patching/ $(ECO1_SRC)/
	rm -rf $(ECO1_DIR)/patching
	touch $@

# the patched RTL synthesized with the settings of release 1.0
# Synthesis of 1.0 is run again to write down how it built each operator, and
# must give the 1.0 netlist byte for byte. The patched RTL's operators are then
# built alike, so that the unchanged logic can be proved against the layout.
ECO1_BASE_DIR = $(ECO1_DIR)/synth_base

eco1-synth: $(ECO1_NETLIST)

$(ECO1_BASE_DIR)/gangway_dcr.synth.v: $(SYNTH_DIR)/gangway_dcr.synth.v tools/synth_like.tcl tools/synth.tcl \
    constraints/gangway_dcr.func.sdc $(RTL)
	$(call run_synthesis_like,$(RTL),$(ECO1_BASE_DIR),$@,)
	cmp $@ $(SYNTH_DIR)/gangway_dcr.synth.v || { echo "synthesis of 1.0 did not repeat its netlist"; exit 1; }

$(ECO1_NETLIST): $(ECO1_BASE_DIR)/gangway_dcr.synth.v $(ECO1_DIR)/source.stamp
	$(call run_synthesis_like,$(ECO1_RTL),$(ECO1_SYNTH_DIR),$@,$(ECO1_BASE_DIR)/choices.txt)

# the patch on the routed layout that release 1.0 signed off
ECO1_BUILD = $(ECO1_DIR)/flow
ECO1_START ?= $(FLOW_BUILD)/10_final.odb
ECO1_ENV = $(ROUTE_ENV) FLOW_BUILD=$(abspath $(ECO1_BUILD)) ECO1_START=$(abspath $(ECO1_START))

.PHONY: eco1 eco1-gds eco1-equivalence eco1-chains

eco1: $(ECO1_BUILD)/11_eco1.odb
eco1-gds: $(ECO1_BUILD)/gangway_dcr.gds

define run_eco1
$(ECO1_ENV) ECO1_STEP=$(1) $(PNR) flow/eco1.tcl > $(ECO1_BUILD)/$(2).log 2>&1 || (tail -20 $(ECO1_BUILD)/$(2).log; exit 1)
endef

$(ECO1_BUILD)/11_eco1.odb: $(ECO1_START) eco/eco1/rtl.patch flow/eco1.tcl $(FLOW_COMMON)
	mkdir -p $(ECO1_BUILD)
	$(call run_eco1,patch,11_eco1)
	$(call run_eco1,slow,11_eco1_slow)
	$(call run_eco1,fast,11_eco1_fast)
	head -4 $(ECO1_BUILD)/11_eco1.slow.rpt $(ECO1_BUILD)/11_eco1.fast.rpt

$(ECO1_BUILD)/gangway_dcr.gds: $(ECO1_BUILD)/11_eco1.odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO1_BUILD)/11_eco1.def -rd top=gangway_dcr \
	  -rd lefs="$(FLOW_LEFS)" -rd gds="$(FLOW_GDS)" -rd layer_map=$(GDS_LAYER_MAP) -rd out=$@ \
	  > $(ECO1_BUILD)/gds.log 2>&1 || (tail -20 $(ECO1_BUILD)/gds.log; exit 1)

# the patched layout's netlist against the patched RTL
eco1-equivalence: eco1-source
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(ECO1_BUILD)/11_eco1.v RTL='$(ECO1_RTL)' \
	  SYNTH_DIR=$(ECO1_SYNTH_DIR) EQUIV_DIR=$(ECO1_DIR)/equivalence

# the patched model's tests, and the committed cases against the patched model
# gen_cases.py finds the cases beside its own folder, so the project's copy
# runs with the patched model loaded ahead of it.
eco1-model-check: eco1-source
	python3 -m pytest -q $(ECO1_SRC)/model/test_model.py
	python3 -c 'import runpy, sys; sys.path.insert(0, "$(ECO1_SRC)/model"); import gangway_model; \
	  print("cases against", gangway_model.__file__); sys.argv = ["model/gen_cases.py", "--check"]; \
	  runpy.run_path("model/gen_cases.py", run_name="__main__")'

# the unit bench of the counters of revision 2 (tb_gw_regs_counters.sv of the
# bench patch), which reaches what the block bench cannot from the ports:
# FRAMES_OUT past 0xFFFF and events in the very cycle of CLEAR_COUNTS
eco1-counters: eco1-source
	$(MAKE) --no-print-directory bench-counters COUNTERS_SRC=$(ECO1_SRC) SIM_DIR=$(ECO1_DIR)/bench

# the scan chains of the ECO netlist against those of the 1.0 netlist: the
# same flops in the same order. Neither netlist is a prerequisite, so that the
# comparison never rebuilds a layout; a missing file fails it.
eco1-chains:
	python3 scripts/compare_chains.py $(FLOW_BUILD)/10_final.v $(ECO1_BUILD)/11_eco1.v --out $(ECO1_DIR)/chains.txt
