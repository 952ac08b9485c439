# Probes of the 16-cycle and 300-cycle rules on the RTL. Included by the top Makefile.
#
# Row groups come from model/gen_probes.py and go through the bench's cases run,
# under a top that also logs the stream handshakes, the root's tokens and every
# page SRAM read. The bench is built once per lane count, and the lane counts
# run side by side, one simulation each. A row group counts as stalled when
# some lane reads page i later than E0 + 3 + i, or skip_tready is low while a
# skip beat waits.

PROBE_DIR       ?= build/probes
PROBE_THREADS   ?= 2
PROBE_LANES     ?= 4 5 6 7
PROBE_SEEDS     ?= $(shell seq 1 20)
PROBE_TEST_SEEDS ?= 1 2 3
PROBE_TIMEOUT   ?= 600
PYTHON          ?= python3

PROBE_DESIGN     = $(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
PROBE_RTL       := $(shell $(PROBE_DESIGN) '" ".join(design["files"])')
PROBE_BENCH     := $(shell $(PROBE_DESIGN) '" ".join(design["bench"]["files"])')
PROBE_TIMESCALE := $(shell $(PROBE_DESIGN) 'design["bench"]["timescale"]')
PROBE_CLK_NS    := $(shell $(PROBE_DESIGN) 'design["clocks"][0]["period_ns"]')
PROBE_MODELS     = $(filter-out tb/giant_pip_tb_pkg.sv tb/giant_pip_tb.sv,$(PROBE_BENCH))
PROBE_SIMS       = $(foreach lanes,$(PROBE_LANES),$(PROBE_DIR)/lanes$(lanes)/obj/probe_bench)
probe_runs       = $(foreach lanes,$(PROBE_LANES),$(foreach seed,$(1),lanes$(lanes)_seed$(seed)))
PROBE_TEST_RUNS  = $(call probe_runs,$(PROBE_TEST_SEEDS))

.PHONY: latency-probe latency-probe-test prune-probe prune-probe-test

# The bench sets LANES in its package and builds the block at its default, so
# each lane count gets a copy of both with the count set and passed down.
$(PROBE_DIR)/lanes%/obj/probe_bench: scripts/icg_model.v $(PROBE_RTL) $(PROBE_BENCH) tb/giant_pip_tests.svh \
		scripts/probe_top.sv
	mkdir -p $(@D)
	sed 's/^  localparam int LANES = 6;$$/  localparam int LANES = $*;/' tb/giant_pip_tb_pkg.sv \
	  > $(PROBE_DIR)/lanes$*/giant_pip_tb_pkg.sv
	sed 's/^  giant_pip dut ($$/  giant_pip #(.LANES(LANES)) dut (/' tb/giant_pip_tb.sv > $(PROBE_DIR)/lanes$*/giant_pip_tb.sv
	grep -qx '  localparam int LANES = $*;' $(PROBE_DIR)/lanes$*/giant_pip_tb_pkg.sv \
	  && grep -q '^  giant_pip #(.LANES(LANES)) dut ($$' $(PROBE_DIR)/lanes$*/giant_pip_tb.sv \
	  || { echo "probe bench: the testbench no longer sets LANES and instantiates the block as this build expects"; exit 1; }
	verilator --binary --timing -j $(PROBE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale $(PROBE_TIMESCALE) -Itb --top-module probe_top -Mdir $(@D) -o probe_bench \
	  scripts/icg_model.v $(PROBE_RTL) $(PROBE_MODELS) $(PROBE_DIR)/lanes$*/giant_pip_tb_pkg.sv \
	  $(PROBE_DIR)/lanes$*/giant_pip_tb.sv scripts/probe_top.sv \
	  > $(PROBE_DIR)/lanes$*/build.log 2>&1 || { tail -n 20 $(PROBE_DIR)/lanes$*/build.log; exit 1; }
	touch $@

# $(call probe_sweep,CHECK,KIND,NAME,SEEDS): write the KIND row groups of
# every lane count and seed under NAME, run and measure each, and print CHECK's
# worst figures into NAME.log. A run that fails to measure leaves no figure,
# and the summary fails on it.
define probe_sweep
rm -rf $(PROBE_DIR)/$(3) $(PROBE_DIR)/$(3).log
mkdir -p $(PROBE_DIR)/$(3)
for lanes in $(PROBE_LANES); do \
  for seed in $(4); do \
    run=$(PROBE_DIR)/$(3)/lanes$${lanes}_seed$${seed}; \
    $(PYTHON) model/gen_probes.py $(2) $$run --lanes $$lanes --seed $$seed > $$run.gen.log 2>&1 \
      || { tail -n 5 $$run.gen.log; continue; }; \
    if timeout $(PROBE_TIMEOUT) $(PROBE_DIR)/lanes$$lanes/obj/probe_bench +test=cases +cases=$$run \
        +count=$$(ls $$run/case_*.cfg.hex | wc -l) +period_ns=$(PROBE_CLK_NS) > $$run.sim.log 2>&1; then \
      $(PYTHON) scripts/probe_timing.py $(1) $$run $$run.sim.log > $$run.log; \
    else \
      tail -n 5 $$run.sim.log; \
      echo "$(1)_probe: FAIL, the simulation did not finish" > $$run.log; \
    fi; \
    echo "$$run: $$(tail -n 1 $$run.log)"; \
  done & \
done; \
wait
set -o pipefail; $(PYTHON) scripts/probe_timing.py summary $(1) \
  $(foreach run,$(call probe_runs,$(4)),$(PROBE_DIR)/$(3)/$(run).log) | tee $(PROBE_DIR)/$(3).log
grep -q '^FIGURE $(1)_probe_worst_cycles [0-9]*$$' $(PROBE_DIR)/$(3).log
endef

# $(call probe_refusals,CHECK,NAME): the first run's log cut before its end,
# the same log against another lane count's cases, and a summary with a run
# missing must each fail without a figure
define probe_refusals
run=$(PROBE_DIR)/$(2)/$(firstword $(PROBE_TEST_RUNS)); \
head -n $$(($$(wc -l < $$run.sim.log) / 2)) $$run.sim.log > $${run}_cut.sim.log; \
if $(PYTHON) scripts/probe_timing.py $(1) $$run $${run}_cut.sim.log > $${run}_cut.log; then \
  echo "probe_timing passed a run cut short"; exit 1; \
fi; \
grep -q '^$(1)_probe: FAIL, the bench did not finish' $${run}_cut.log && ! grep -q '^FIGURE' $${run}_cut.log
other=$(PROBE_DIR)/$(2)/$(lastword $(PROBE_TEST_RUNS)); run=$(PROBE_DIR)/$(2)/$(firstword $(PROBE_TEST_RUNS)); \
if [ "$${other%_seed*}" != "$${run%_seed*}" ]; then \
  if $(PYTHON) scripts/probe_timing.py $(1) $$other $$run.sim.log > $${run}_lanes.log; then \
    echo "probe_timing passed a run of another lane count"; exit 1; \
  fi; \
  grep -q '^$(1)_probe: FAIL, the bench was built for LANES' $${run}_lanes.log || exit 1; \
fi
if $(PYTHON) scripts/probe_timing.py summary $(1) $(foreach run,$(PROBE_TEST_RUNS),$(PROBE_DIR)/$(2)/$(run).log) \
    $(PROBE_DIR)/$(2)/$(firstword $(PROBE_TEST_RUNS))_cut.log > $(PROBE_DIR)/$(2)_missing.log; then \
  echo "the probe summary passed a run without figures"; exit 1; \
fi
grep -q '^$(1)_probe: FAIL, no figure from .*_cut.log$$' $(PROBE_DIR)/$(2)_missing.log
endef

# Random row groups whose lanes cut rows at unrelated page boundaries: random
# cuts, shifted boundaries, gapped pages, touching pages of each lane's own
# length and mostly null lanes, under random, union and intersect trees
latency-probe: $(PROBE_SIMS)
	$(call probe_sweep,latency,latency,latency,$(PROBE_SEEDS))

# The same measurement on lanes that share page boundaries, where the rule holds
latency-probe-test: $(PROBE_SIMS)
	$(call probe_sweep,latency,latency-shared,latency_shared,$(PROBE_TEST_SEEDS))
	grep -q '^latency_probe: PASS' $(PROBE_DIR)/latency_shared.log
	$(call probe_refusals,latency,latency_shared)
	@echo "latency probe passed shared page boundaries and refused a run cut short, of another lane count or missing, as it should"

# Every lane with 256 passing pages and no term: shifted, gapped, touching and
# mixed layouts under union, intersect and the workload's tree
prune-probe: $(PROBE_SIMS)
	$(call probe_sweep,prune,prune,prune,$(PROBE_SEEDS))

# The bench workload's layout, which meets the limit
prune-probe-test: $(PROBE_SIMS)
	$(call probe_sweep,prune,prune-workload,prune_workload,$(PROBE_TEST_SEEDS))
	grep -q '^prune_probe: PASS' $(PROBE_DIR)/prune_workload.log
	$(call probe_refusals,prune,prune_workload)
	@echo "prune probe passed the workload layout and refused a run cut short, of another lane count or missing, as it should"

# One-beat row group against a configuration write, over the clk/reg_clk phase
FIRST_BEAT_DIR  = $(PROBE_DIR)/first_beat
FIRST_BEAT_RTL  = $(filter-out rtl/giant_pip.v,$(PROBE_RTL))
FIRST_BEAT_SIM  = iverilog -g2012 -Itb scripts/icg_model.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
	tb/first_beat_tb.v $(FIRST_BEAT_RTL)

.PHONY: first-beat first-beat-test

first-beat:
	mkdir -p $(FIRST_BEAT_DIR)
	$(FIRST_BEAT_SIM) rtl/giant_pip.v -o $(FIRST_BEAT_DIR)/first_beat.vvp
	timeout $(PROBE_TIMEOUT) vvp -n $(FIRST_BEAT_DIR)/first_beat.vvp > $(FIRST_BEAT_DIR)/first_beat.log
	tail -n 2 $(FIRST_BEAT_DIR)/first_beat.log
	grep -qx 'FIRST BEAT PASS' $(FIRST_BEAT_DIR)/first_beat.log

# The sweep must refuse an idle gate that follows only the loader's state
first-beat-test:
	mkdir -p $(FIRST_BEAT_DIR)
	sed -f tests/cases/idle_enable_late.sed rtl/giant_pip.v > $(FIRST_BEAT_DIR)/giant_pip_late.v
	! cmp -s rtl/giant_pip.v $(FIRST_BEAT_DIR)/giant_pip_late.v
	$(FIRST_BEAT_SIM) $(FIRST_BEAT_DIR)/giant_pip_late.v -o $(FIRST_BEAT_DIR)/late.vvp
	timeout $(PROBE_TIMEOUT) vvp -n $(FIRST_BEAT_DIR)/late.vvp > $(FIRST_BEAT_DIR)/late.log
	tail -n 1 $(FIRST_BEAT_DIR)/late.log
	if grep -qx 'FIRST BEAT PASS' $(FIRST_BEAT_DIR)/late.log; then \
	  echo "first_beat_tb passed an idle gate that loses an edge"; exit 1; \
	fi
	grep -q '^FAILURES [1-9]' $(FIRST_BEAT_DIR)/late.log
	@echo "first_beat_tb refused the late idle gate, as it should"
