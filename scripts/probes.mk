# Probes of the 16-cycle and 300-cycle rules on the RTL. Included by the top Makefile.
#
# Row groups come from model/gen_probes.py and go through the bench's cases run,
# under a top that also logs the stream handshakes, the root's tokens and every
# page SRAM read. The bench is built once per lane count, and the runs of a
# sweep go PROBE_JOBS at a time, one simulation each. A row group counts as
# stalled when some lane reads page i later than E0 + 3 + i, or skip_tready is
# low while a skip beat waits.

PROBE_DIR       ?= build/probes
PROBE_THREADS   ?= 2
PROBE_JOBS      ?= 12
PROBE_LANES     ?= 4 5 6 7
PROBE_SEEDS     ?= $(shell seq 1 20)
PROBE_GRID_SHARDS ?= 150
PROBE_GRID_SEEDS ?= $(shell seq 1 $(PROBE_GRID_SHARDS))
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

# $(call probe_sweep,CHECK,KIND,NAME,SEEDS[,GEN_ARGS]): write the KIND row
# groups of every lane count and seed under NAME, and run and measure each,
# PROBE_JOBS at a time. A run that fails to measure leaves no figure.
define probe_sweep
rm -rf $(PROBE_DIR)/$(3) $(PROBE_DIR)/$(3).log
mkdir -p $(PROBE_DIR)/$(3)
for lanes in $(PROBE_LANES); do for seed in $(4); do echo $$lanes $$seed; done; done \
  | PYTHON=$(PYTHON) PROBE_DIR=$(PROBE_DIR) PROBE_TIMEOUT=$(PROBE_TIMEOUT) PROBE_CLK_NS=$(PROBE_CLK_NS) \
    PROBE_GEN_ARGS="$(5)" xargs -P $(PROBE_JOBS) -n 2 scripts/probe_run.sh $(1) $(2) $(PROBE_DIR)/$(3)
endef

# $(call probe_summary,CHECK,NAME,LOGS): CHECK's worst figures over the
# runs' logs, into NAME.log. The summary fails on a run without figures.
probe_logs = $(foreach run,$(call probe_runs,$(2)),$(PROBE_DIR)/$(1)/$(run).log)

define probe_summary
set -o pipefail; $(PYTHON) scripts/probe_timing.py summary $(1) $(3) | tee $(PROBE_DIR)/$(2).log
grep -q '^FIGURE $(1)_probe_worst_cycles [0-9]*$$' $(PROBE_DIR)/$(2).log
endef

# $(call probe_refusals,CHECK,NAME): the first run's log cut before its end,
# the same log with its first read moved after a later one, the same log
# against another lane count's cases, and a summary with a run missing must
# each fail without a figure
define probe_refusals
run=$(PROBE_DIR)/$(2)/$(firstword $(PROBE_TEST_RUNS)); \
awk '/^PROBE read .* page 0 / && held == "" {held = $$0; next} \
  /^PROBE read .* page 1 / && held != "" && !done {print; print held; done = 1; next} {print}' \
  $$run.sim.log > $${run}_order.sim.log; \
! cmp -s $$run.sim.log $${run}_order.sim.log || exit 1; \
if $(PYTHON) scripts/probe_timing.py $(1) $$run $${run}_order.sim.log > $${run}_order.log; then \
  echo "probe_timing passed probe lines out of edge order"; exit 1; \
fi; \
grep -q '^$(1)_probe: FAIL, probe lines out of edge order' $${run}_order.log && ! grep -q '^FIGURE' $${run}_order.log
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
# length and mostly null lanes, under random, union and intersect trees. Then
# the grid of shifted layouts with every page passing, dealt out over
# PROBE_GRID_SHARDS runs per lane count, and uneven layouts around it.
latency-probe: $(PROBE_SIMS)
	$(call probe_sweep,latency,latency,latency,$(PROBE_SEEDS))
	$(call probe_sweep,latency,latency-grid,latency_grid,$(PROBE_GRID_SEEDS),--shards $(PROBE_GRID_SHARDS))
	$(call probe_sweep,latency,latency-uneven,latency_uneven,$(PROBE_SEEDS),--groups 40)
	$(call probe_summary,latency,latency,$(call probe_logs,latency,$(PROBE_SEEDS)) \
	  $(call probe_logs,latency_grid,$(PROBE_GRID_SEEDS)) $(call probe_logs,latency_uneven,$(PROBE_SEEDS)))

# The same measurement on lanes that share page boundaries, where the rule holds
latency-probe-test: $(PROBE_SIMS)
	$(call probe_sweep,latency,latency-shared,latency_shared,$(PROBE_TEST_SEEDS))
	$(call probe_summary,latency,latency_shared,$(call probe_logs,latency_shared,$(PROBE_TEST_SEEDS)))
	grep -q '^latency_probe: PASS' $(PROBE_DIR)/latency_shared.log
	$(call probe_refusals,latency,latency_shared)
	@echo "latency probe passed shared page boundaries and refused a run cut short, out of edge order, of another lane count or missing, as it should"

# Every lane with 256 passing pages and no term: shifted, gapped, touching and
# mixed layouts under the grid's trees
prune-probe: $(PROBE_SIMS)
	$(call probe_sweep,prune,prune,prune,$(PROBE_SEEDS))
	$(call probe_summary,prune,prune,$(call probe_logs,prune,$(PROBE_SEEDS)))

# The bench workload's layout, which meets the limit
prune-probe-test: $(PROBE_SIMS)
	$(call probe_sweep,prune,prune-workload,prune_workload,$(PROBE_TEST_SEEDS))
	$(call probe_summary,prune,prune_workload,$(call probe_logs,prune_workload,$(PROBE_TEST_SEEDS)))
	grep -q '^prune_probe: PASS' $(PROBE_DIR)/prune_workload.log
	$(call probe_refusals,prune,prune_workload)
	@echo "prune probe passed the workload layout and refused a run cut short, out of edge order, of another lane count or missing, as it should"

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
