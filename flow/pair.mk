# views of gangway_dcr and the layout of gangway_pair; PNR comes from flow.mk

# where each release keeps its block, views and pair
# Release 1.1 is revision 2 of the block, made by ECO 1 on the layout of
# release 1.0. RELEASE chooses the one that the targets below work on.
BLOCK_BUILD_1.0 = build/flow/gangway_dcr
BLOCK_STAGE_1.0 = 10_final
SIGNOFF_BLOCK_1.0 = build/signoff/gangway_dcr
SIGNOFF_PAIR_1.0 = build/signoff/gangway_pair
VIEWS_DIR_1.0 = build/views
PAIR_BUILD_1.0 = build/flow/gangway_pair
PAIR_SYNTH_1.0 = $(SYNTH_DIR)/gangway_pair.synth.v
REVISION_1.0 = 1

BLOCK_BUILD_1.1 = build/eco1/flow
BLOCK_STAGE_1.1 = 11_eco1
SIGNOFF_BLOCK_1.1 = build/signoff/gangway_dcr_eco1
SIGNOFF_PAIR_1.1 = build/signoff/gangway_pair_eco1
VIEWS_DIR_1.1 = build/eco1/views
PAIR_BUILD_1.1 = build/eco1/pair
PAIR_SYNTH_1.1 = build/eco1/pair/synth/gangway_pair.synth.v
REVISION_1.1 = 2

# Release 1.2 adds the 130 MHz grade of revision 2, laid out anew from its
# own synthesis (grade130.mk); RELEASE=1.2 works on the grade.
BLOCK_BUILD_1.2 = build/g130/flow
BLOCK_STAGE_1.2 = 10_final
SIGNOFF_BLOCK_1.2 = build/signoff/gangway_dcr_130
SIGNOFF_PAIR_1.2 = build/signoff/gangway_pair_130
VIEWS_DIR_1.2 = build/g130/views
PAIR_BUILD_1.2 = build/g130/pair
PAIR_SYNTH_1.2 = build/g130/pair/synth/gangway_pair.synth.v
REVISION_1.2 = 2

# Release 1.3 adds revision 3, laid out anew at 115 MHz from its own
# synthesis (lp.mk); RELEASE=1.3 works on it.
BLOCK_BUILD_1.3 = build/lp/flow
BLOCK_STAGE_1.3 = 10_final
SIGNOFF_BLOCK_1.3 = build/signoff/gangway_dcr_lp
SIGNOFF_PAIR_1.3 = build/signoff/gangway_pair_lp
VIEWS_DIR_1.3 = build/lp/views
PAIR_BUILD_1.3 = build/lp/pair
PAIR_SYNTH_1.3 = build/lp/pair/synth/gangway_pair.synth.v
REVISION_1.3 = 3

# Release 1.10 is revision 8 at full size, laid out anew from its own synthesis
# with the settings of release 1.3 (status.mk); RELEASE=1.10 works on it.
BLOCK_BUILD_1.10 = build/rev8/flow
BLOCK_STAGE_1.10 = 10_final
SIGNOFF_BLOCK_1.10 = build/signoff/gangway_dcr_rev8
SIGNOFF_PAIR_1.10 = build/signoff/gangway_pair_rev8
VIEWS_DIR_1.10 = build/rev8/views
PAIR_BUILD_1.10 = build/rev8/pair
PAIR_SYNTH_1.10 = build/rev8/pair/synth/gangway_pair.synth.v
REVISION_1.10 = 8

# Release 1.11 is the compact derivative of revision 8, laid out anew in a
# smaller outline (compact.mk); RELEASE=1.11 works on it.
BLOCK_BUILD_1.11 = build/compact/flow
BLOCK_STAGE_1.11 = 10_final
SIGNOFF_BLOCK_1.11 = build/signoff/gangway_dcr_compact
SIGNOFF_PAIR_1.11 = build/signoff/gangway_pair_compact
VIEWS_DIR_1.11 = build/compact/views
PAIR_BUILD_1.11 = build/compact/pair
PAIR_SYNTH_1.11 = build/compact/pair/synth/gangway_pair.synth.v
REVISION_1.11 = 8

# Release 1.12 is the four-SRAM derivative, revision 9, laid out anew in the
# outline and pins of release 1.11 (sram4.mk); RELEASE=1.12 works on it.
BLOCK_BUILD_1.12 = build/sram4/flow
BLOCK_STAGE_1.12 = 10_final
SIGNOFF_BLOCK_1.12 = build/signoff/gangway_dcr_sram4
SIGNOFF_PAIR_1.12 = build/signoff/gangway_pair_sram4
VIEWS_DIR_1.12 = build/sram4/views
PAIR_BUILD_1.12 = build/sram4/pair
PAIR_SYNTH_1.12 = build/sram4/pair/synth/gangway_pair.synth.v
REVISION_1.12 = 9

# constraints of each release's block and pair, and the folder of the block's
# floorplan; the ECO keeps the floorplan of release 1.0
CONSTRAINTS_1.0 = constraints/gangway_dcr
CONSTRAINTS_1.1 = constraints/gangway_dcr
CONSTRAINTS_1.2 = constraints/gangway_dcr_130
CONSTRAINTS_1.3 = constraints/gangway_dcr
CONSTRAINTS_1.10 = constraints/gangway_dcr
CONSTRAINTS_1.11 = constraints/gangway_dcr
CONSTRAINTS_1.12 = constraints/gangway_dcr
PAIR_CONSTRAINTS_1.0 = constraints/gangway_pair
PAIR_CONSTRAINTS_1.1 = constraints/gangway_pair
PAIR_CONSTRAINTS_1.2 = constraints/gangway_pair_130
PAIR_CONSTRAINTS_1.3 = constraints/gangway_pair
PAIR_CONSTRAINTS_1.10 = constraints/gangway_pair
PAIR_CONSTRAINTS_1.11 = constraints/gangway_pair
PAIR_CONSTRAINTS_1.12 = constraints/gangway_pair
FLOORPLAN_BUILD_1.0 = $(BLOCK_BUILD_1.0)
FLOORPLAN_BUILD_1.1 = $(BLOCK_BUILD_1.0)
FLOORPLAN_BUILD_1.2 = $(BLOCK_BUILD_1.2)
FLOORPLAN_BUILD_1.3 = $(BLOCK_BUILD_1.3)
FLOORPLAN_BUILD_1.10 = $(BLOCK_BUILD_1.10)
FLOORPLAN_BUILD_1.11 = $(BLOCK_BUILD_1.11)
FLOORPLAN_BUILD_1.12 = $(BLOCK_BUILD_1.12)
# the derivatives' floorplans have targets of their own
FLOORPLAN_OPTIONS_1.11 = --settings flow/compact.tcl --targets compact
FLOORPLAN_OPTIONS_1.12 = --settings flow/sram4.tcl --targets sram4

RELEASES = 1.0 1.1 1.2 1.3 1.10 1.11 1.12
RELEASE ?= 1.0
ifeq ($(filter $(RELEASES),$(RELEASE)),)
$(error RELEASE is one of $(RELEASES), not '$(RELEASE)')
endif
ifneq ($(filter 1.12,$(RELEASE) $(HANDOFF_RELEASE)),)
SRAM_MASTERS = $(SRAM4_MASTERS)
endif

BLOCK_BUILD ?= $(BLOCK_BUILD_$(RELEASE))
BLOCK_STAGE ?= $(BLOCK_STAGE_$(RELEASE))
BLOCK_DB = $(BLOCK_BUILD)/$(BLOCK_STAGE).odb
BLOCK_GDS ?= $(BLOCK_BUILD)/gangway_dcr.gds
# sign-off runs of both levels, whose extractions the views and flat timing read
SIGNOFF_BLOCK ?= $(SIGNOFF_BLOCK_$(RELEASE))
SIGNOFF_PAIR ?= $(SIGNOFF_PAIR_$(RELEASE))
# a routed block's views take its sign-off extraction at each corner; a
# placed block has none
ROUTED_STAGES = 10_final 11_eco1 11_eco2
VIEW_SPEF_DIR ?= $(if $(filter $(ROUTED_STAGES),$(BLOCK_STAGE)),$(SIGNOFF_BLOCK)/parasitics)
VIEWS_DIR ?= $(VIEWS_DIR_$(RELEASE))
PAIR_BUILD ?= $(PAIR_BUILD_$(RELEASE))
PAIR_SYNTH ?= $(PAIR_SYNTH_$(RELEASE))
BLOCK_CONSTRAINTS = $(CONSTRAINTS_$(RELEASE))
PAIR_CONSTRAINTS = $(PAIR_CONSTRAINTS_$(RELEASE))
PAIR_SDC ?= $(PAIR_CONSTRAINTS).func.sdc
PAIR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_CORNERS = slow typ fast
# revision 3's views are written with the Liberty that its flow and sign-off
# time with
VIEW_LIBERTY_1.3 = platform
VIEW_LIBERTY_1.10 = platform
VIEW_LIBERTY_1.11 = platform
VIEW_LIBERTY_1.12 = platform
VIEW_FILES = $(VIEWS_DIR)/gangway_dcr.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/gangway_dcr_$(corner).lib)

PAIR_ENV = PAIR_BUILD=$(abspath $(PAIR_BUILD)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) PAIR_SDC=$(abspath $(PAIR_SDC)) \
  PAIR_NETLIST=$(abspath $(PAIR_BUILD)/gangway_pair.v) PAIR_THREADS=$(PAIR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
PAIR_COMMON = flow/pair_setup.tcl $(PAIR_SDC) $(VIEW_FILES)

# pair stage NAME, run by SCRIPT with extra environment
define run_pair_stage
$(PAIR_ENV) $(3) $(PNR) $(2) > $(PAIR_BUILD)/$(1).log 2>&1 || (tail -20 $(PAIR_BUILD)/$(1).log; exit 1)
endef

.PHONY: views lef-compare port-window pair-floorplan pair-pdn pair-place pair-route pair-gds pair pair-image tm2-spacing pair-flat lane-slack

# block views
# Each corner is written in a session of its own.
views: $(VIEW_FILES)

CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typ = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C
view_spef = $(if $(VIEW_SPEF_DIR),$(VIEW_SPEF_DIR)/$(CORNER_NAME_$(1)).spef)

# view of CORNER
define view_rule
$(VIEWS_DIR)/gangway_dcr_$(1).lib: $(BLOCK_DB) $(call view_spef,$(1)) flow/views.tcl $(BLOCK_CONSTRAINTS).func.sdc
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$(1) VIEWS_DIR=$(abspath $(VIEWS_DIR)) BLOCK_DB=$(abspath $(BLOCK_DB)) \
	  VIEW_SDC=$(abspath $(BLOCK_CONSTRAINTS).func.sdc) VIEW_SPEF=$(if $(VIEW_SPEF_DIR),$(abspath $(call view_spef,$(1)))) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PAIR_THREADS=$(PAIR_THREADS) FLOW_LIBERTY=$(VIEW_LIBERTY_$(RELEASE)) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$(1).log 2>&1 || (tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(VIEWS_DIR)/gangway_dcr.lef: $(VIEWS_DIR)/gangway_dcr_slow.lib

# the abstract of release 1.1 against that of release 1.0
# Neither LEF is a prerequisite, so that the comparison never rebuilds a view;
# a missing file fails it.
LEF_COMPARE_FIRST ?= $(VIEWS_DIR_1.0)/gangway_dcr.lef
LEF_COMPARE_SECOND ?= $(VIEWS_DIR_1.1)/gangway_dcr.lef
LEF_COMPARE_REPORT ?= $(VIEWS_DIR_1.1)/lef_compare.txt

lef-compare:
	python3 scripts/compare_lef.py $(LEF_COMPARE_FIRST) $(LEF_COMPARE_SECOND) --out $(LEF_COMPARE_REPORT)

# the setup and hold window that the views demand at the inputs
port-window: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/gangway_dcr_$(corner).lib)
	python3 scripts/port_window.py --report $(SIGNOFF_BLOCK)/report.json --out $(VIEWS_DIR)/port_window.txt \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/gangway_dcr_$(corner).lib)

# the clock tree, utilization and floorplan of the release's block, without
# rebuilding it; with release 1.0 these repeat clock-tree-final,
# clock-tree-corners, utilization and check-floorplan
BLOCK_FLOORPLAN = $(FLOORPLAN_BUILD_$(RELEASE))/floorplan.json
BLOCK_CLOCK_TREE = $(PYTHON) scripts/clock_tree.py --run '$(PNR)' --build $(BLOCK_BUILD) --sdc $(BLOCK_CONSTRAINTS).flow.sdc \
  --stage $(BLOCK_STAGE) $(if $(filter 1.2,$(RELEASE)),--banks)

.PHONY: block-clock-tree block-clock-tree-corners block-utilization block-floorplan

block-clock-tree:
	$(BLOCK_CLOCK_TREE) --spef $(BLOCK_BUILD)/$(BLOCK_STAGE).spef

block-clock-tree-corners:
	$(BLOCK_CLOCK_TREE) --corner slow --spef $(SIGNOFF_BLOCK)/parasitics/slow_1p08V_125C.spef
	$(BLOCK_CLOCK_TREE) --corner typ --spef $(SIGNOFF_BLOCK)/parasitics/typ_1p20V_25C.spef
	$(BLOCK_CLOCK_TREE) --corner fast --spef $(SIGNOFF_BLOCK)/parasitics/fast_1p32V_m40C.spef

block-utilization:
	$(PYTHON) scripts/utilization.py $(BLOCK_BUILD)/$(BLOCK_STAGE).def $(BLOCK_FLOORPLAN)

block-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(BLOCK_BUILD)/$(BLOCK_STAGE).def --floorplan $(BLOCK_FLOORPLAN) \
	  --settings flow/setup.tcl $(FLOORPLAN_OPTIONS_$(RELEASE))

# pair netlist without the block's own module, which the views stand for
$(PAIR_BUILD)/gangway_pair.v: $(PAIR_SYNTH)
	mkdir -p $(PAIR_BUILD)
	sed -n '/^module gangway_pair\b/,/^endmodule/p' $< > $@
	grep -q '^module gangway_pair' $@

pair-floorplan: $(PAIR_BUILD)/1_floorplan.odb
pair-pdn: $(PAIR_BUILD)/2_pdn.odb
pair-place: $(PAIR_BUILD)/3_place.odb
pair-route: $(PAIR_BUILD)/6_final.odb
pair-gds: $(PAIR_BUILD)/6_final.gds
pair: $(PAIR_BUILD)/6_final.gds

$(PAIR_BUILD)/1_floorplan.odb: $(PAIR_BUILD)/gangway_pair.v $(PAIR_COMMON) flow/pair_floorplan.tcl
	$(call run_pair_stage,1_floorplan,flow/pair_floorplan.tcl)

$(PAIR_BUILD)/2_pdn.odb: $(PAIR_BUILD)/1_floorplan.odb $(PAIR_COMMON) flow/pair_pdn.tcl
	$(call run_pair_stage,2_pdn,flow/pair_pdn.tcl)

$(PAIR_BUILD)/3_place.odb: $(PAIR_BUILD)/2_pdn.odb $(PAIR_COMMON) flow/pair_place.tcl
	$(call run_pair_stage,3_place,flow/pair_place.tcl)

$(PAIR_BUILD)/6_final.odb: $(PAIR_BUILD)/3_place.odb $(PAIR_COMMON) flow/pair_route.tcl
	$(call run_pair_stage,6_final,flow/pair_route.tcl)

$(PAIR_BUILD)/6_final.def $(PAIR_BUILD)/6_final.v $(PAIR_BUILD)/6_final.slow.spef $(PAIR_BUILD)/6_final.fast.spef: $(PAIR_BUILD)/6_final.odb ;

# layout of the pair with the block's own GDS in place of its abstract
KLAYOUT ?= klayout
PAIR_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(abspath $(VIEWS_DIR)/gangway_dcr.lef)
PAIR_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(abspath $(BLOCK_GDS))

$(PAIR_BUILD)/6_final.gds: $(PAIR_BUILD)/6_final.def $(BLOCK_GDS) scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(PAIR_BUILD)/6_final.def -rd top=gangway_pair \
	  -rd lefs="$(PAIR_LEFS)" -rd gds="$(PAIR_GDS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out=$@ \
	  > $(PAIR_BUILD)/gds.log 2>&1 || (tail -20 $(PAIR_BUILD)/gds.log; exit 1)

# picture of the routed pair
pair-image: $(PAIR_BUILD)/6_final.png

$(PAIR_BUILD)/6_final.png: $(PAIR_BUILD)/6_final.def $(VIEWS_DIR)/gangway_dcr.lef flow/pair_image.tcl
	$(PAIR_ENV) $(IMAGE_RUN) flow/pair_image.tcl > $(PAIR_BUILD)/image.log 2>&1 || (tail -20 $(PAIR_BUILD)/image.log; exit 1)

# TopMetal2 spacing of the pair's straps, in its own layout and with the
# block's GDS merged in
tm2-spacing: $(PAIR_BUILD)/6_final.def $(PAIR_BUILD)/6_final.gds
	python3 scripts/tm2_spacing.py $^

# flat timing of the pair from the sign-off command's own outputs, with both
# blocks' final netlists and parasitics under the pair's, one mode and corner
# a session
PAIR_FLAT_DIR ?= $(PAIR_BUILD)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow typ fast
FLAT_CORNER_NAMES = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_INPUTS = $(foreach out,$(SIGNOFF_BLOCK) $(SIGNOFF_PAIR),$(out)/layout/final.v \
  $(foreach name,$(FLAT_CORNER_NAMES),$(out)/parasitics/$(name).spef))
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(PAIR_FLAT_DIR)/$(mode)_$(corner).txt))
# Flat timing of releases 1.10 to 1.12 reads the Liberty that the block's
# sign-off reads; releases 1.0 to 1.3 keep the kit's.
FLAT_LIBERTY_1.10 = platform
FLAT_LIBERTY_1.11 = platform
FLAT_LIBERTY_1.12 = platform
FLAT_ENV = BLOCK_OUT=$(abspath $(SIGNOFF_BLOCK)) PAIR_OUT=$(abspath $(SIGNOFF_PAIR)) PAIR_THREADS=$(PAIR_THREADS) \
  FLOW_LIBERTY=$(FLAT_LIBERTY_$(RELEASE))

pair-flat: $(FLAT_REPORTS)
	python3 scripts/pair_flat.py --block $(SIGNOFF_BLOCK) --pair $(SIGNOFF_PAIR) \
	  --summary $(PAIR_FLAT_DIR)/summary.txt $(FLAT_REPORTS)

$(FLAT_REPORTS): $(PAIR_FLAT_DIR)/%.txt: flow/pair_flat.tcl $(PAIR_CONSTRAINTS).func.sdc \
  $(PAIR_CONSTRAINTS).shift.sdc $(FLAT_INPUTS)
	mkdir -p $(PAIR_FLAT_DIR)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$(abspath $@) \
	  FLAT_SDC=$(abspath $(PAIR_CONSTRAINTS).$(word 1,$(subst _, ,$*)).sdc) $(FLAT_ENV) \
	  $(PNR) flow/pair_flat.tcl > $(PAIR_FLAT_DIR)/$*.log 2>&1 || (tail -20 $(PAIR_FLAT_DIR)/$*.log; exit 1)

# lane paths from the views against flat timing of both blocks, on the same
# pair netlist and parasitics. Both runs count the lane budgets from the
# blocks' mean register arrival, measured flat at that corner.
LANE_CORNERS = slow fast
LANE_DIR ?= $(PAIR_FLAT_DIR)/lanes
LANE_VIEWS = $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/views_$(corner).txt)
LANE_FLAT = $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/flat_$(corner).txt)

lane-slack: $(LANE_VIEWS) $(LANE_FLAT)
	python3 scripts/lane_slack.py --limit 0.150 --summary $(LANE_DIR)/summary.txt \
	  $(foreach corner,$(LANE_CORNERS),--corner $(corner) $(LANE_DIR)/views_$(corner).txt $(LANE_DIR)/flat_$(corner).txt)

# lane report of MODE at CORNER
define run_lane_timing
mkdir -p $(LANE_DIR)
LANE_MODE=$(1) LANE_CORNER=$(2) LANE_REPORT=$(abspath $@) LANE_ARRIVAL_REPORT=$(abspath $(PAIR_FLAT_DIR)/func_$(2).txt) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) PAIR_SDC=$(abspath $(PAIR_SDC)) $(FLAT_ENV) \
  $(PNR) flow/lane_timing.tcl > $(LANE_DIR)/$(1)_$(2).log 2>&1 || (tail -20 $(LANE_DIR)/$(1)_$(2).log; exit 1)
endef

$(LANE_VIEWS): $(LANE_DIR)/views_%.txt: $(PAIR_FLAT_DIR)/func_%.txt $(PAIR_SDC) $(VIEW_FILES) $(FLAT_INPUTS) \
  flow/lane_timing.tcl
	$(call run_lane_timing,views,$*)

$(LANE_FLAT): $(LANE_DIR)/flat_%.txt: $(PAIR_FLAT_DIR)/func_%.txt $(PAIR_SDC) $(FLAT_INPUTS) flow/lane_timing.tcl
	$(call run_lane_timing,flat,$*)
