PDK_ROOT ?= /opt/pdk
export PDK_ROOT
SYNTH_THREADS ?= 8
SYNTH_DIR := build/synth
RTL ?= $(wildcard rtl/*.sv)

# filter taps of each pass; empty keeps the RTL's default
TAPS ?=

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/route.mk
include flow/pair.mk

HANDOFF_DIR ?= build/handoff

.PHONY: check signoff handoff handoff-check synth synth-pair cells equivalence FORCE

# the checks that every change must pass
check:
	bash scripts/check.sh

# both levels to GDS, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

# what goes to chip integration, from a signed-off run (make handoff RUN_NAME=R5)
# The package never rebuilds the layout, since a rebuilt one would not be the
# one that was signed off.
RUN_NAME ?=
HANDOFF_GDS ?= $(FLOW_BUILD)/gangway_dcr.gds
SIGNOFF_DIR ?= build/signoff
BLOCK_REPORT ?= $(SIGNOFF_DIR)/gangway_dcr/report.json
PAIR_REPORT ?= $(SIGNOFF_DIR)/gangway_pair/report.json
PAIR_FLAT_DIR ?= $(PAIR_BUILD)/flat
HANDOFF_PAIR_DEF ?= $(PAIR_BUILD)/6_final.def
HANDOFF_PAIR_GDS ?= $(PAIR_BUILD)/6_final.gds
HANDOFF_JOBS ?= 3

handoff:
	$(PYTHON) scripts/handoff.py package --out $(HANDOFF_DIR) --run '$(RUN_NAME)' \
	  --flow $(FLOW_BUILD) --gds $(HANDOFF_GDS) --views $(VIEWS_DIR) \
	  --block-report $(BLOCK_REPORT) --pair-report $(PAIR_REPORT) \
	  --lanes $(LANE_DIR) --pair-flat $(PAIR_FLAT_DIR) --pair-def $(HANDOFF_PAIR_DEF) --pair-gds $(HANDOFF_PAIR_GDS) \
	  --jobs $(HANDOFF_JOBS)

# the package read back with standard tools against the final layout
handoff-check:
	$(PYTHON) scripts/handoff_check.py --package $(HANDOFF_DIR) --def $(FLOW_BUILD)/10_final.def

synth: $(SYNTH_DIR)/gangway_dcr.synth.v

synth-pair: $(SYNTH_DIR)/gangway_pair.synth.v

$(SYNTH_DIR)/%.synth.v: tools/synth.tcl constraints/%.func.sdc $(RTL) $(SYNTH_DIR)/%.params
	$(run_synthesis)

# the netlist is rebuilt whenever TAPS changes
$(SYNTH_DIR)/%.params: FORCE
	@mkdir -p $(@D)
	@echo 'TAPS=$(TAPS)' | cmp -s - $@ || echo 'TAPS=$(TAPS)' > $@

cells: $(SYNTH_DIR)/gangway_dcr.synth.v
	@echo "gangway_dcr, TAPS=$(if $(TAPS),$(TAPS),default)"
	@python3 tools/cell_counts.py $(SYNTH_DIR)/gangway_dcr/cells.rpt

# make equivalence EQUIV_NETLIST=build/flow/gangway_dcr/6_dpl.v
EQUIV_NETLIST ?= $(SYNTH_DIR)/gangway_dcr.synth.v
EQUIV_DIR := build/equivalence
EQUIV_WALL ?= 3600

equivalence: $(EQUIV_NETLIST)
	$(run_equivalence)

FORCE:

.PRECIOUS: $(SYNTH_DIR)/%.params
