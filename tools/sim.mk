# testbench runs in Verilator and Poppy, from the repository root

SIM_DIR ?= build/bench
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 8.695
RANDOM_STARTS ?= 1 2 3

KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS = $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
             $(KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
             $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_CELLS)/sg13g2_udp.v \
             $(KIT_CELLS)/sg13g2_stdcell.v

# the block bench and its runs come from the design description
BENCH_DESIGN ?= designs/gangway_dcr.json
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); print(" ".join(value) if isinstance(value, list) else value)' $(1))
BENCH_RTL := $(call design_field,$(BENCH_DESIGN),["files"])
BENCH_TOP := $(call design_field,$(BENCH_DESIGN),["bench"]["top"])
BENCH_FILES := $(call design_field,$(BENCH_DESIGN),["bench"]["files"])
BENCH_INC := $(call design_field,$(BENCH_DESIGN),["bench"]["inc"])
BENCH_RUNS ?= $(shell python3 -c 'import json, sys; print(";".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))

# runs that start from a random state in Poppy
RESET_RUNS ?= +test=resets;+test=sweep

PAIR_DESIGN ?= designs/gangway_pair.json
PAIR_RTL := $(call design_field,$(PAIR_DESIGN),["files"])
PAIR_TOP := $(call design_field,$(PAIR_DESIGN),["bench"]["top"])
PAIR_FILES := $(call design_field,$(PAIR_DESIGN),["bench"]["files"])
PAIR_INC := $(call design_field,$(PAIR_DESIGN),["bench"]["inc"])
PAIR_RUNS ?= $(shell python3 -c 'import json, sys; print(";".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PAIR_DESIGN))

VERILATOR_FLAGS = --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
                  -Itb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
POPPY_FLAGS = --timescale 1ns/1ps -DFUNCTIONAL -I tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# a design's own include folders come ahead of tb/, so that a patched bench finds its own files
verilator_inc = $(addprefix -I,$(1))
poppy_inc = $(foreach folder,$(1),-I $(folder))

# a run passes on a last verdict of BENCH PASS with no failure
define run_bench
name=$$(echo "$(1)" | sed 's/^+//; s/ +/,/g'); log=$(2)/$$name.log; \
start=$$(date +%s.%N); $(3) $(1) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; code=$$?; \
seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log | tail -1); \
if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^%Error\|^%Fatal\|ERROR at' $$log; \
then verdict=pass; else verdict=FAIL; fi; \
printf '%-32s %-5s %7.1f s %s\n' "$$name" $$verdict $$seconds "$${cpu:+(cpu $$cpu s)}" | tee -a $(2)/summary.txt; \
grep '^FIGURE' $$log | sed 's/^/    /'; \
[ $$verdict = pass ]
endef

define run_all
rm -f $(2)/summary.txt; failed=0; \
runs='$(1)'; IFS=';'; for args in $$runs; do IFS=' '; $(call run_bench,$$args,$(2),$(3)) || failed=1; done; \
[ $$failed -eq 0 ] || { echo "bench runs failed, logs in $(2)"; exit 1; }
endef

$(SIM_DIR)/verilator/block/bench: $(BENCH_RTL) $(BENCH_FILES) $(wildcard $(addsuffix /*.svh,$(BENCH_INC)))
	mkdir -p $(SIM_DIR)/verilator/block
	verilator $(call verilator_inc,$(BENCH_INC)) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/verilator/block/obj -o ../bench \
	  $(SIM_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(SIM_DIR)/verilator/block/build.log 2>&1 \
	  || { grep '%Error' $(SIM_DIR)/verilator/block/build.log | head -20; exit 1; }

$(SIM_DIR)/verilator/pair/bench: $(PAIR_RTL) $(PAIR_FILES) $(wildcard $(addsuffix /*.svh,$(PAIR_INC)))
	mkdir -p $(SIM_DIR)/verilator/pair
	verilator $(call verilator_inc,$(PAIR_INC)) $(VERILATOR_FLAGS) --top-module $(PAIR_TOP) --Mdir $(SIM_DIR)/verilator/pair/obj -o ../bench \
	  $(SIM_MODELS) $(PAIR_RTL) $(PAIR_FILES) > $(SIM_DIR)/verilator/pair/build.log 2>&1 \
	  || { grep '%Error' $(SIM_DIR)/verilator/pair/build.log | head -20; exit 1; }

.PHONY: bench-verilator bench-block-verilator bench-pair-verilator bench-four-state bench-random-start

bench-verilator: bench-block-verilator bench-pair-verilator

bench-block-verilator: $(SIM_DIR)/verilator/block/bench
	@$(call run_all,$(BENCH_RUNS),$(SIM_DIR)/verilator/block,$(SIM_DIR)/verilator/block/bench +verilator+seed+1)

bench-pair-verilator: $(SIM_DIR)/verilator/pair/bench
	@$(call run_all,$(PAIR_RUNS),$(SIM_DIR)/verilator/pair,$(SIM_DIR)/verilator/pair/bench +verilator+seed+1)

# the pair runs even when a block run fails
bench-four-state:
	@mkdir -p $(SIM_DIR)/poppy/block $(SIM_DIR)/poppy/pair
	@failed=0; \
	( $(call run_all,$(BENCH_RUNS),$(SIM_DIR)/poppy/block,poppy sim $(call poppy_inc,$(BENCH_INC)) $(POPPY_FLAGS) --top $(BENCH_TOP) $(SIM_MODELS) $(BENCH_RTL) $(BENCH_FILES)) ) || failed=1; \
	( $(call run_all,$(PAIR_RUNS),$(SIM_DIR)/poppy/pair,poppy sim $(call poppy_inc,$(PAIR_INC)) $(POPPY_FLAGS) --top $(PAIR_TOP) $(SIM_MODELS) $(PAIR_RTL) $(PAIR_FILES)) ) || failed=1; \
	exit $$failed

# the block starts from a random two-state value in every flop and memory
bench-random-start:
	@for state in $(RANDOM_STARTS); do \
	  mkdir -p $(SIM_DIR)/poppy/random$$state; \
	  $(call run_all,$(RESET_RUNS),$(SIM_DIR)/poppy/random$$state,poppy sim $(call poppy_inc,$(BENCH_INC)) $(POPPY_FLAGS) --two-state=random:$$state \
	    --two-state-module gangway_dcr --top $(BENCH_TOP) $(SIM_MODELS) $(BENCH_RTL) $(BENCH_FILES)) || exit 1; \
	done

# scan shift simulation through every chain of a placed netlist, from X with the kit's cell models
SCAN_NETLIST ?= $(FLOW_BUILD)/6_dpl.v
SCAN_DIR ?= build/scanflush/run

.PHONY: scan-flush

scan-flush:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_flush.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/chains.f > $(SCAN_DIR)/trace.log 2>&1; \
	traced=$$?; sed 's/^/trace: /' $(SCAN_DIR)/trace.log; \
	poppy sim $(POPPY_FLAGS) -nospecify --top scan_flush_tb -f $(SCAN_DIR)/chains.f $(SIM_MODELS) \
	  $(SCAN_NETLIST) tb/scan_flush_tb.sv > $(SCAN_DIR)/sim.log 2>&1; \
	simulated=$$?; grep -E '^(chain|  |the walking|SCAN FLUSH)' $(SCAN_DIR)/sim.log || tail -n 5 $(SCAN_DIR)/sim.log; \
	if [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/sim.log; \
	then echo "scan flush passed on $(SCAN_NETLIST)"; \
	else echo "scan flush FAILED on $(SCAN_NETLIST) (trace exit $$traced, simulator exit $$simulated), logs in $(SCAN_DIR)"; exit 1; fi

# four-state run from unknown flops and memories: no control output is unknown after each reset
RESET_CHECK_RTL ?= $(BENCH_RTL)

.PHONY: bench-reset-known

bench-reset-known:
	@mkdir -p $(SIM_DIR)/poppy/reset_known
	@$(call run_all,+test=reset_known,$(SIM_DIR)/poppy/reset_known,poppy sim $(POPPY_FLAGS) --top tb_reset_known \
	  $(SIM_MODELS) $(RESET_CHECK_RTL) tb/tb_reset_known.sv)

# unit bench of the register unit, four-state, from a patched copy of the
# sources: the counters of revision 2 (tb_gw_regs_counters.sv), or with
# COUNTERS_UNIT=status the STATUS and ID of revision 4 (tb_gw_regs_status.sv)
COUNTERS_SRC ?= build/eco1/src
COUNTERS_UNIT ?= counters
COUNTERS_RTL ?= $(addprefix $(COUNTERS_SRC)/rtl/,gw_regs.sv gw_sync.sv gw_cfg_word.sv gw_clock_gate.sv)
COUNTERS_BENCH ?= $(COUNTERS_SRC)/tb/tb_gw_regs_$(COUNTERS_UNIT).sv

.PHONY: bench-counters

bench-counters:
	@mkdir -p $(SIM_DIR)/poppy/$(COUNTERS_UNIT)
	@$(call run_all,+test=$(COUNTERS_UNIT),$(SIM_DIR)/poppy/$(COUNTERS_UNIT),poppy sim $(POPPY_FLAGS) \
	  --top tb_gw_regs_$(COUNTERS_UNIT) $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v $(COUNTERS_RTL) \
	  $(COUNTERS_BENCH))

# unit benches of revision 3's new logic, four-state, from a patched copy of
# the sources, with the expected words written by that copy's model.
# LP_UNITS_DEFINES=-DWITHOUT_SCAN_EN runs them on revision 2's modules, where
# the slot-write run fails because revision 2's slots are shift registers.
LP_UNITS_SRC ?= build/lp/src
LP_UNITS_DEFINES ?=
LP_UNITS_TAPS ?= 4 6 8
LP_UNITS_DIR = $(SIM_DIR)/poppy/lp_units
LP_UNITS_RTL = $(addprefix $(LP_UNITS_SRC)/rtl/,gw_sram_64x64.sv gw_sram_512x64.sv gw_clock_gate.sv \
                 gw_poly_filter.sv gw_coef_mem.sv)
LP_UNITS_POPPY = poppy sim $(POPPY_FLAGS) $(LP_UNITS_DEFINES) $(SIM_MODELS) $(LP_UNITS_RTL) +data_dir=$(LP_UNITS_DIR)/data

# one TAPS value: the coefficient memory and the row pass
define lp_units_taps
mkdir -p $(LP_UNITS_DIR)/taps$(1); \
( $(call run_all,+test=coef_mem +taps=$(1),$(LP_UNITS_DIR)/taps$(1),$(LP_UNITS_POPPY) \
  --top tb_gw_coef_mem -G TAPS=$(1) lp/bench/tb_gw_coef_mem.sv) ) || failed=1; \
( $(call run_all,+test=row_pass +taps=$(1),$(LP_UNITS_DIR)/taps$(1),$(LP_UNITS_POPPY) \
  --top tb_gw_row_pass -G TAPS=$(1) $(LP_UNITS_SRC)/rtl/gw_row_pass.sv lp/bench/tb_gw_row_pass.sv) ) || failed=1;
endef

.PHONY: bench-lp-units

bench-lp-units:
	@rm -rf $(LP_UNITS_DIR) && mkdir -p $(LP_UNITS_DIR)/slot_writes $(LP_UNITS_DIR)/corner_turn
	@python3 lp/bench/gen_unit_data.py --model $(LP_UNITS_SRC)/model --out $(LP_UNITS_DIR)/data
	@failed=0; \
	$(foreach taps,$(LP_UNITS_TAPS),$(call lp_units_taps,$(taps))) \
	( $(call run_all,+test=slot_writes +taps=4,$(LP_UNITS_DIR)/slot_writes,$(LP_UNITS_POPPY) \
	  --top tb_gw_row_slot_writes -G TAPS=4 $(LP_UNITS_SRC)/rtl/gw_row_pass.sv lp/bench/tb_gw_row_slot_writes.sv) ) || failed=1; \
	( $(call run_all,+test=corner_turn +seed=1;+test=corner_turn +seed=2,$(LP_UNITS_DIR)/corner_turn,$(LP_UNITS_POPPY) \
	  --top tb_gw_corner_turn $(LP_UNITS_SRC)/rtl/gw_col_pass.sv $(LP_UNITS_SRC)/rtl/gw_corner_turn.sv \
	  lp/bench/tb_gw_corner_turn.sv) ) || failed=1; \
	[ $$failed -eq 0 ] || { echo "unit benches of revision 3 failed, logs in $(LP_UNITS_DIR)"; exit 1; }

# unit benches of revision 5's frame buffers and coefficient memory, and of
# the frame store, whose drop and terms selects two mutants of the block's
# draw change unseen at the ports; four-state, from a patched copy of the
# sources, with the expected words written by that copy's model
SRAM4_UNITS_SRC ?= build/sram4/src
SRAM4_UNITS_TAPS ?= 4 5 6 8
SRAM4_UNITS_DIR = $(SIM_DIR)/poppy/sram4_units
SRAM4_UNITS_POPPY = poppy sim $(POPPY_FLAGS) $(SIM_MODELS) +data_dir=$(SRAM4_UNITS_DIR)/data
SRAM4_COEF_RTL = $(addprefix $(SRAM4_UNITS_SRC)/rtl/,gw_sram_64x64.sv gw_clock_gate.sv gw_coef_mem.sv)
SRAM4_TURN_RTL = $(addprefix $(SRAM4_UNITS_SRC)/rtl/,gw_sram_64x64.sv gw_sram_1024x64.sv gw_clock_gate.sv \
                   gw_poly_filter.sv gw_coef_mem.sv gw_col_pass.sv gw_corner_turn.sv)

define sram4_units_taps
mkdir -p $(SRAM4_UNITS_DIR)/taps$(1); \
( $(call run_all,+test=coef_mem +taps=$(1),$(SRAM4_UNITS_DIR)/taps$(1),$(SRAM4_UNITS_POPPY) \
  --top tb_gw_coef_mem -G TAPS=$(1) $(SRAM4_COEF_RTL) sram4/bench/tb_gw_coef_mem.sv) ) || failed=1;
endef

.PHONY: bench-sram4-units

bench-sram4-units:
	@rm -rf $(SRAM4_UNITS_DIR) && mkdir -p $(SRAM4_UNITS_DIR)/frame_buffers $(SRAM4_UNITS_DIR)/frame_store
	@python3 sram4/bench/gen_unit_data.py --model $(SRAM4_UNITS_SRC)/model --out $(SRAM4_UNITS_DIR)/data
	@failed=0; \
	$(foreach taps,$(SRAM4_UNITS_TAPS),$(call sram4_units_taps,$(taps))) \
	( $(call run_all,+test=frame_buffers +seed=1;+test=frame_buffers +seed=2,$(SRAM4_UNITS_DIR)/frame_buffers, \
	  $(SRAM4_UNITS_POPPY) --top tb_gw_frame_buffers $(SRAM4_TURN_RTL) sram4/bench/tb_gw_frame_buffers.sv) ) || failed=1; \
	( $(call run_all,+test=frame_store +seed=1;+test=frame_store +seed=2,$(SRAM4_UNITS_DIR)/frame_store, \
	  $(SRAM4_UNITS_POPPY) --top tb_gw_frame_store $(SRAM4_UNITS_SRC)/rtl/gw_frame_store.sv \
	  sram4/bench/tb_gw_frame_store.sv) ) || failed=1; \
	[ $$failed -eq 0 ] || { echo "unit benches of revision 5 failed, logs in $(SRAM4_UNITS_DIR)"; exit 1; }

# the stall margin of a revision: the largest stall of the bench's worst
# legal pattern (+test=margin +stall=N) that drops no frame, found by
# bisection between STALL_LOW, which must pass, and STALL_HIGH, which must fail
STALL_BEAT ?= 1000
STALL_LOW ?= 100
STALL_HIGH ?= 1500
STALL_DIR = $(SIM_DIR)/verilator/stall_margin

.PHONY: bench-stall-margin

bench-stall-margin: $(SIM_DIR)/verilator/block/bench
	@rm -rf $(STALL_DIR) && mkdir -p $(STALL_DIR)
	@stall() { $(SIM_DIR)/verilator/block/bench +verilator+seed+1 +test=margin +stall=$$1 +stall_beat=$(STALL_BEAT) \
	    +period_ns=$(SIM_PERIOD_NS) > $(STALL_DIR)/stall_$$1.log 2>&1 && grep -q '^BENCH PASS' $(STALL_DIR)/stall_$$1.log \
	    && ! grep -q 'BENCH FAIL\|^%Error\|ERROR at' $(STALL_DIR)/stall_$$1.log; }; \
	low=$(STALL_LOW); high=$(STALL_HIGH); \
	stall $$low || { echo "a stall of $$low cycles drops a frame; logs in $(STALL_DIR)"; exit 1; }; \
	! stall $$high || { echo "a stall of $$high cycles drops no frame; logs in $(STALL_DIR)"; exit 1; }; \
	while [ $$((high - low)) -gt 1 ]; do \
	  middle=$$(((low + high) / 2)); \
	  if stall $$middle; then low=$$middle; else high=$$middle; fi; \
	done; \
	echo "$(BENCH_DESIGN): stall margin $$low cycles at beat $(STALL_BEAT), $$high drops a frame"; \
	echo "FIGURE stall_margin_cycles $$low"
