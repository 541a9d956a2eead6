# power of a layout stage on the bench's workload at the typical corner
# (make stage-power POWER_STAGE=7_cts), of revision 3 unless FLOW_BUILD is
# given, and from extracted parasitics where POWER_SPEF names a file
POWER_BUILD = $(if $(filter command line environment,$(origin FLOW_BUILD)),$(FLOW_BUILD),$(or $(LP_BUILD),build/lp/flow))
POWER_STAGE ?= 6_dpl
POWER_DIR ?= $(POWER_BUILD)
POWER_SDC ?= constraints/gangway_dcr.func.sdc
POWER_SPEF ?=
POWER_THREADS ?= 4
POWER_MIN_ANNOTATED ?= 0.90
POWER_ESTIMATE = $(if $(filter 8_grt,$(POWER_STAGE)),global_routing,placement)
POWER_CLOCKS_BUILT = $(if $(filter 6_dpl,$(POWER_STAGE)),0,1)
POWER_NETLIST = $(POWER_DIR)/$(POWER_STAGE).netlist.v
POWER_ENV = POWER_DB=$(abspath $(POWER_BUILD)/$(POWER_STAGE).odb) POWER_THREADS=$(POWER_THREADS) \
  LAYOUT_HOOKS=$(abspath $(or $(LAYOUT_HOOKS),tools/layout_hooks.tcl))

.PHONY: stage-power

# The target names no file of the flow as a prerequisite, so that it never
# starts a stage of the layout; it runs in full on every call.
stage-power:
	@test -f $(POWER_BUILD)/$(POWER_STAGE).odb || { echo "no stage database $(POWER_BUILD)/$(POWER_STAGE).odb"; exit 1; }
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/$(POWER_STAGE).power.txt $(POWER_DIR)/$(POWER_STAGE).power.txt.part

	# the flow's own netlist where it is as new as the database, else one written from it
	if [ $(POWER_BUILD)/$(POWER_STAGE).v -nt $(POWER_BUILD)/$(POWER_STAGE).odb ]; then \
	  ln -sf $(abspath $(POWER_BUILD)/$(POWER_STAGE).v) $(POWER_NETLIST); \
	else \
	  rm -f $(POWER_NETLIST); \
	  $(POWER_ENV) POWER_STEP=netlist POWER_NETLIST=$(abspath $(POWER_NETLIST)) $(PNR) flow/power.tcl \
	    > $(POWER_DIR)/$(POWER_STAGE).netlist.log 2>&1 || { tail -20 $(POWER_DIR)/$(POWER_STAGE).netlist.log; exit 1; }; \
	fi

	$(call run_activity,$(POWER_NETLIST),$(POWER_DIR)/$(POWER_STAGE).saif,$(POWER_DIR)/$(POWER_STAGE).sim.log)

	$(POWER_ENV) POWER_STEP=report POWER_ACTIVITY=$(abspath $(POWER_DIR)/$(POWER_STAGE).saif) POWER_SDC=$(abspath $(POWER_SDC)) \
	  POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) POWER_ESTIMATE=$(POWER_ESTIMATE) \
	  POWER_CLOCKS_BUILT=$(POWER_CLOCKS_BUILT) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  POWER_PIN_ACTIVITY=$(abspath $(POWER_DIR)/$(POWER_STAGE).pins.saif) \
	  POWER_REPORT=$(abspath $(POWER_DIR)/$(POWER_STAGE).power.txt.part) \
	  $(PNR) flow/power.tcl > $(POWER_DIR)/$(POWER_STAGE).power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(POWER_STAGE).power.log; exit 1; }
	mv $(POWER_DIR)/$(POWER_STAGE).power.txt.part $(POWER_DIR)/$(POWER_STAGE).power.txt
	cat $(POWER_DIR)/$(POWER_STAGE).power.txt
