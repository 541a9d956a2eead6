# workload activity of a gate-level netlist, for the stage power estimate
# (flow/power.mk); SIM_MODELS comes from sim.mk

POWER_BENCH_SRC ?= build/eco1/src/tb
POWER_BENCH_TOP ?= tb_gangway_dcr
POWER_PERIOD_NS ?= 8.695
POWER_SIM_THREADS ?= 4

# activity of netlist $(1) on the bench's workload into the file $(2), with the log $(3)
# Poppy writes SAIF for the nets of the scope only and leaves every cell
# instance out, so flow/power.tcl carries each net's figures over to its pins.
# Flops start from random values (-initreg), because registers without reset
# otherwise stay unknown for a quarter of the run and their logic counts no toggles.
define run_activity
test -f $(POWER_BENCH_SRC)/$(POWER_BENCH_TOP).sv || { echo "no bench $(POWER_BENCH_SRC)/$(POWER_BENCH_TOP).sv"; exit 1; }
rm -f $(2) $(2).part
poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify -initreg random:1 -I $(POWER_BENCH_SRC) \
  --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) --top $(POWER_BENCH_TOP) \
  $(SIM_MODELS) $(1) $(POWER_BENCH_SRC)/$(POWER_BENCH_TOP).sv +test=workload +period_ns=$(POWER_PERIOD_NS) \
  --activity $(2).part --activity-scope $(POWER_BENCH_TOP).dut > $(3) 2>&1; status=$$?; \
  grep -E '^(run |FIGURE|BENCH)' $(3); \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(3) && ! grep -q 'BENCH FAIL\|ERROR at' $(3) && [ -s $(2).part ]; \
  then mv $(2).part $(2); else echo "workload run failed (simulator exit $$status), see $(3)"; exit 1; fi
endef
