PDK_ROOT ?= /opt/pdk
export PDK_ROOT
# the flow platform's LEF, Liberty and layer map, which the layout and sign-off read
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_THREADS ?= 8
SYNTH_DIR := build/synth
# the SRAMs that a release holds, read by every layout and timing step
SRAM_MASTERS ?= RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_MASTERS
RTL ?= $(wildcard rtl/*.sv)

# filter taps of each pass; empty keeps the RTL's default
TAPS ?=

include tools/tools.mk
include tools/sim.mk
include tools/power.mk
include flow/flow.mk
include flow/route.mk
include flow/pair.mk
include flow/eco1.mk
include flow/grade130.mk
include flow/lp.mk
include flow/eco2.mk
include flow/compact.mk
include flow/sram4.mk
include flow/status.mk
include flow/power.mk
include flow/reset.mk

.PHONY: check signoff handoff handoff-check synth synth-pair cells equivalence FORCE

# the checks that every change must pass
check:
	bash scripts/check.sh

# both levels to GDS, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

# what goes to chip integration, from a signed-off run (make handoff RUN_NAME=R7)
# The package never rebuilds the layout, since a rebuilt one would not be the
# one that was signed off. HANDOFF_RELEASE=1.0 packages release 1.0, and
# HANDOFF_RELEASE=1.2 the 130 MHz grade that release 1.2 adds, and
# HANDOFF_RELEASE=1.10, 1.11 and 1.12 the full-size part, the compact derivative
# and the four-SRAM derivative of revisions 8 and 9.
RUN_NAME ?=
HANDOFF_RELEASE ?= 1.1
ifeq ($(filter $(RELEASES),$(HANDOFF_RELEASE)),)
$(error HANDOFF_RELEASE is one of $(RELEASES), not '$(HANDOFF_RELEASE)')
endif
HANDOFF_DIR_1.0 = build/handoff
HANDOFF_DIR_1.1 = build/eco1/handoff
HANDOFF_DIR_1.2 = build/g130/handoff
HANDOFF_DIR_1.3 = build/lp/handoff
HANDOFF_DIR_1.10 = build/rev8/handoff
HANDOFF_DIR_1.11 = build/compact/handoff
HANDOFF_DIR_1.12 = build/sram4/handoff
HANDOFF_DIR ?= $(HANDOFF_DIR_$(HANDOFF_RELEASE))
HANDOFF_GRADE = $(if $(filter 1.2,$(HANDOFF_RELEASE)),'130 MHz')
HANDOFF_BLOCK = $(BLOCK_BUILD_$(HANDOFF_RELEASE))
HANDOFF_STAGE = $(BLOCK_STAGE_$(HANDOFF_RELEASE))
HANDOFF_GDS ?= $(HANDOFF_BLOCK)/gangway_dcr.gds
HANDOFF_VIEWS ?= $(VIEWS_DIR_$(HANDOFF_RELEASE))
HANDOFF_PAIR ?= $(PAIR_BUILD_$(HANDOFF_RELEASE))
BLOCK_REPORT ?= $(SIGNOFF_BLOCK_$(HANDOFF_RELEASE))/report.json
PAIR_REPORT ?= $(SIGNOFF_PAIR_$(HANDOFF_RELEASE))/report.json
HANDOFF_LEF_COMPARE_1.1 = $(LEF_COMPARE_REPORT)
HANDOFF_LEF_COMPARE_1.2 = $(G130_LEF_COMPARE_REPORT)
HANDOFF_LEF_COMPARE_1.3 = $(LP_LEF_COMPARE_REPORT)
HANDOFF_LEF_COMPARE_1.10 = $(REV8_LEF_COMPARE_REPORT)
HANDOFF_LEF_COMPARE_1.11 = $(COMPACT_LEF_COMPARE_REPORT)
HANDOFF_LEF_COMPARE_1.12 = $(SRAM4_LEF_COMPARE_REPORT)
HANDOFF_LEF_COMPARE = $(HANDOFF_LEF_COMPARE_$(HANDOFF_RELEASE))
# revision 3 carries spare cells, and its constraints are resolved with the
# Liberty that its views were written with
HANDOFF_SPARES_1.3 = $(LP_SPARES)
HANDOFF_SPARES_1.10 = $(REV8_SPARES)
HANDOFF_SPARES_1.11 = $(COMPACT_SPARES)
HANDOFF_SPARES_1.12 = $(SRAM4_SPARES)
HANDOFF_SPARES = $(HANDOFF_SPARES_$(HANDOFF_RELEASE))
HANDOFF_SPARE_CHECK = $(if $(HANDOFF_SPARES),--spares)
HANDOFF_JOBS ?= 3

handoff:
	FLOW_LIBERTY=$(VIEW_LIBERTY_$(HANDOFF_RELEASE)) $(PYTHON) scripts/handoff.py package --out $(HANDOFF_DIR) --run '$(RUN_NAME)' \
	  --release $(HANDOFF_RELEASE) --revision $(REVISION_$(HANDOFF_RELEASE)) \
	  --flow $(HANDOFF_BLOCK) --stage $(HANDOFF_STAGE) --gds $(HANDOFF_GDS) --views $(HANDOFF_VIEWS) \
	  --block-report $(BLOCK_REPORT) --pair-report $(PAIR_REPORT) \
	  --lanes $(HANDOFF_PAIR)/flat/lanes --pair-flat $(HANDOFF_PAIR)/flat \
	  --pair-def $(HANDOFF_PAIR)/6_final.def --pair-gds $(HANDOFF_PAIR)/6_final.gds \
	  --constraints $(CONSTRAINTS_$(HANDOFF_RELEASE)).{mode}.sdc $(if $(HANDOFF_GRADE),--grade $(HANDOFF_GRADE)) \
	  $(if $(HANDOFF_LEF_COMPARE),--lef-compare $(HANDOFF_LEF_COMPARE)) $(if $(HANDOFF_SPARES),--spares $(HANDOFF_SPARES)) --jobs $(HANDOFF_JOBS)

# the package read back with standard tools against the final layout
handoff-check:
	$(PYTHON) scripts/handoff_check.py --package $(HANDOFF_DIR) --def $(HANDOFF_BLOCK)/$(HANDOFF_STAGE).def \
	  --release $(HANDOFF_RELEASE) --revision $(REVISION_$(HANDOFF_RELEASE)) $(if $(HANDOFF_GRADE),--grade $(HANDOFF_GRADE)) \
	  $(HANDOFF_SPARE_CHECK)

synth: $(SYNTH_DIR)/gangway_dcr.synth.v

synth-pair: $(PAIR_SYNTH)

# release 1.1 synthesizes the pair from the patched sources, and so does the
# grade with its own constraints
ifeq ($(RELEASE),1.1)
$(PAIR_SYNTH): $(ECO1_DIR)/source.stamp tools/synth.tcl constraints/gangway_pair.func.sdc
	$(MAKE) --no-print-directory $@ RELEASE=1.0 SYNTH_DIR=$(@D) RTL='$(ECO1_RTL)'
endif
ifeq ($(RELEASE),1.3)
$(PAIR_SYNTH): $(LP_DIR)/source.stamp tools/synth.tcl constraints/gangway_pair.func.sdc
	$(MAKE) --no-print-directory $@ RELEASE=1.0 SYNTH_DIR=$(@D) RTL='$(LP_RTL)'
endif
ifneq ($(filter 1.10 1.11,$(RELEASE)),)
$(PAIR_SYNTH): $(REV8_DIR)/source.stamp tools/synth.tcl constraints/gangway_pair.func.sdc
	$(MAKE) --no-print-directory $@ RELEASE=1.0 SYNTH_DIR=$(@D) RTL='$(REV8_RTL)'
endif
ifeq ($(RELEASE),1.12)
$(PAIR_SYNTH): $(REV9_DIR)/source.stamp tools/synth.tcl constraints/gangway_pair.func.sdc
	$(MAKE) --no-print-directory $@ RELEASE=1.0 SYNTH_DIR=$(@D) RTL='$(REV9_RTL)' SRAM_MASTERS='$(SRAM4_MASTERS)'
endif
ifeq ($(RELEASE),1.2)
$(PAIR_SYNTH): $(ECO1_DIR)/source.stamp tools/synth.tcl constraints/gangway_pair_130.func.sdc
	$(MAKE) --no-print-directory $@ RELEASE=1.0 SYNTH_DIR=$(@D) RTL='$(ECO1_RTL)' \
	  SYNTH_FUNC_SDC=constraints/gangway_pair_130.func.sdc
endif

$(SYNTH_DIR)/%.synth.v: tools/synth.tcl constraints/%.func.sdc $(SYNTH_FUNC_SDC) $(RTL) $(SYNTH_DIR)/%.params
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
