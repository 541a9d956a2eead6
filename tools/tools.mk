GATESYN ?= gatesyn
EQCHECK ?= eqcheck

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(patsubst %,$(KIT_REF)/sg13g2_sram/lib/%_slow_1p08V_125C.lib,$(SRAM_MASTERS))

# synthesis of the top $*, with its functional constraints (SYNTH_FUNC_SDC
# names another file of them, as for the 130 MHz grade)
SYNTH_FUNC_SDC ?=
# the Liberty that synthesis maps to: the kit's, or the flow platform's (platform)
SYNTH_LIBERTY ?=
define run_synthesis
mkdir -p $(SYNTH_DIR)/$*
SYNTH_TOP=$* SYNTH_OUT=$(SYNTH_DIR)/$* SYNTH_NETLIST=$@.part SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBERTY=$(SYNTH_LIBERTY) \
SYNTH_TAPS='$(if $(filter gangway_dcr,$*),$(TAPS))' SYNTH_SDC=$(or $(SYNTH_FUNC_SDC),constraints/$*.func.sdc) SYNTH_SOURCES='$(RTL)' \
$(GATESYN) --run-record $(SYNTH_DIR)/$*/run.json tools/synth.tcl > $(SYNTH_DIR)/$*/synth.log 2>&1 \
  || { tail -n 30 $(SYNTH_DIR)/$*/synth.log; exit 1; }
grep -E 'Warning|FLOW-040' $(SYNTH_DIR)/$*/synth.log || true
mv $@.part $@
endef

# synthesis of gangway_dcr from the sources $(1) into the folder $(2) and the netlist $(3), as run_synthesis
# does, with its operators built as the run that wrote the choices $(4) built them (none if empty)
define run_synthesis_like
mkdir -p $(2)
SYNTH_LIKE='$(4)' SYNTH_CHOICES=$(2)/choices.txt SYNTH_TOP=gangway_dcr SYNTH_OUT=$(2) SYNTH_NETLIST=$(3).part \
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TAPS='$(TAPS)' SYNTH_SDC=constraints/gangway_dcr.func.sdc SYNTH_SOURCES='$(1)' \
$(GATESYN) --run-record $(2)/run.json tools/synth_like.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }
grep -E 'Warning|FLOW-040|FLOW-063' $(2)/synth.log || true
mv $(3).part $(3)
endef

# equivalence of NETLIST with the RTL in functional mode; the scan outputs are taken off both sides
# and the checker refuses paths through links, so it runs in the real folder
EQCHECK_HINTS = $(wildcard $(SYNTH_DIR)/gangway_dcr/stages)

define run_equivalence
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(GATESYN) ref --top gangway_dcr $(if $(TAPS),-G TAPS=$(TAPS)) $(addprefix --lib ,$(SLOW_LIBS)) \
  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL)
python3 tools/eqcheck_job.py --top gangway_dcr --netlist $(EQUIV_NETLIST) --folder $(EQUIV_DIR) \
  $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --const scan_en=0 --const scan_mode=0 \
  --clock clk --clock cfg_clk $(if $(EQCHECK_HINTS),--hints $(EQCHECK_HINTS)) \
  --threads $(SYNTH_THREADS) --wall $(EQUIV_WALL)
cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|Found difference' run.log; \
  [ $$status -eq 0 ] || { echo "equivalence failed with exit $$status, see $(EQUIV_DIR)"; exit 1; }
endef

# layout stages run as scripts of the router's shell
PNR_RUN ?= laypnr -exit -no_splash
