# layout stages of gangway_dcr; PNR_RUN comes from the tool settings
FLOW_NETLIST ?= build/synth/gangway_dcr.synth.v
SDC ?= constraints/gangway_dcr.flow.sdc
FLOW_BUILD ?= build/flow/gangway_dcr
PNR = $(or $(PNR_RUN),$(error PNR_RUN is not set: include the tool settings from tools/))
IMAGE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PYTHON ?= python3

# the functional constraints that SDC reads, and a file of settings that
# flow/setup.tcl reads after its own (the 130 MHz grade's); none for 1.0
FUNC_SDC ?= constraints/gangway_dcr.func.sdc
FLOW_SETTINGS ?=
# the Liberty that the flow times with: the kit's, or the flow platform's
# (platform), which sign-off reads
FLOW_LIBERTY ?=
FLOW_ENV = FLOW_BUILD=$(abspath $(FLOW_BUILD)) NETLIST=$(abspath $(FLOW_NETLIST)) SDC=$(abspath $(SDC)) \
  FLOW_SETTINGS=$(if $(FLOW_SETTINGS),$(abspath $(FLOW_SETTINGS))) FLOW_LIBERTY=$(FLOW_LIBERTY)
FLOW_COMMON = flow/setup.tcl flow/libraries.tcl $(SDC) $(FUNC_SDC) $(FLOW_SETTINGS)

# stage NAME, run by SCRIPT with extra environment
define run_stage
$(FLOW_ENV) $(3) $(PNR) $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || (tail -20 $(FLOW_BUILD)/$(1).log; exit 1)
endef

.PHONY: floorplan pdn scan gpl stitch dpl timing image check-floorplan utilization

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
gpl: $(FLOW_BUILD)/4_gpl.odb
stitch: $(FLOW_BUILD)/5_stitch.odb
dpl: $(FLOW_BUILD)/6_dpl.odb

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl
	mkdir -p $(FLOW_BUILD)
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
	$(call run_stage,2_pdn,flow/pdn.tcl)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_pdn.odb $(FLOW_COMMON) flow/scan.tcl
	$(call run_stage,3_scan,flow/scan.tcl,SCAN_STEP=swap)

$(FLOW_BUILD)/4_gpl.odb: $(FLOW_BUILD)/3_scan.odb $(FLOW_COMMON) flow/place.tcl
	$(call run_stage,4_gpl,flow/place.tcl,PLACE_STEP=gpl)

$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/4_gpl.odb $(FLOW_COMMON) flow/scan.tcl
	$(call run_stage,5_stitch,flow/scan.tcl,SCAN_STEP=stitch)

$(FLOW_BUILD)/6_dpl.odb: $(FLOW_BUILD)/5_stitch.odb $(FLOW_COMMON) flow/place.tcl flow/reset_tree.tcl
	$(call run_stage,6_dpl,flow/place.tcl,PLACE_STEP=dpl)

# the netlist after detailed placement, for equivalence
$(FLOW_BUILD)/6_dpl.v $(FLOW_BUILD)/6_dpl.def: $(FLOW_BUILD)/6_dpl.odb

timing: $(FLOW_BUILD)/6_dpl.odb flow/timing.tcl
	$(call run_stage,timing,flow/timing.tcl)
	head -8 $(FLOW_BUILD)/timing.rpt

IMAGE_STAGE ?= 6_dpl
image: $(FLOW_BUILD)/$(IMAGE_STAGE).odb flow/image.tcl
	$(FLOW_ENV) IMAGE_STAGE=$(IMAGE_STAGE) $(IMAGE_RUN) flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 || (tail -20 $(FLOW_BUILD)/image.log; exit 1)

utilization: $(FLOW_BUILD)/6_dpl.odb
	$(PYTHON) scripts/utilization.py $(FLOW_BUILD)/6_dpl.def $(FLOW_BUILD)/floorplan.json

# a derivative adds its own settings file and targets
FLOORPLAN_CHECK_OPTIONS ?=
check-floorplan: $(FLOW_BUILD)/6_dpl.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/6_dpl.def --floorplan $(FLOW_BUILD)/floorplan.json --settings flow/setup.tcl \
	  $(FLOORPLAN_CHECK_OPTIONS)
