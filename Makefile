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

.PHONY: check signoff handoff synth synth-pair cells equivalence FORCE

# the checks that every change must pass
check:
	bash scripts/check.sh

# both levels to GDS, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

# what goes to chip integration: GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode
handoff: gds views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/gangway_dcr.gds $(FLOW_BUILD)/10_final.v $(HANDOFF_DIR)/
	mv $(HANDOFF_DIR)/10_final.v $(HANDOFF_DIR)/gangway_dcr.v
	cp $(VIEWS_DIR)/gangway_dcr.lef $(foreach corner,slow typ fast,$(VIEWS_DIR)/gangway_dcr_$(corner).lib $(VIEWS_DIR)/gangway_dcr_$(corner).spef) $(HANDOFF_DIR)/
	cp constraints/gangway_dcr.func.sdc constraints/gangway_dcr.shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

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
