# Probes of the 16-cycle and 300-cycle rules on the RTL. Included by the top Makefile.
#
# Row groups come from model/gen_probes.py and go through the bench's cases run,
# under a top that also logs the stream handshakes and every page SRAM read.
# A row group counts as stalled when some lane reads page i later than
# E0 + 3 + i, or skip_tready is low while a skip beat waits.

PROBE_DIR       ?= build/probes
PROBE_THREADS   ?= 2
PROBE_SEED      ?= 1
PROBE_TIMEOUT   ?= 600
PYTHON          ?= python3

PROBE_DESIGN     = $(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
PROBE_RTL       := $(shell $(PROBE_DESIGN) '" ".join(design["files"])')
PROBE_BENCH     := $(shell $(PROBE_DESIGN) '" ".join(design["bench"]["files"])')
PROBE_TIMESCALE := $(shell $(PROBE_DESIGN) 'design["bench"]["timescale"]')
PROBE_CLK_NS    := $(shell $(PROBE_DESIGN) 'design["clocks"][0]["period_ns"]')
PROBE_SIM        = $(PROBE_DIR)/obj/probe_bench

.PHONY: latency-probe latency-probe-test prune-probe prune-probe-test

$(PROBE_SIM): scripts/icg_model.v $(PROBE_RTL) $(PROBE_BENCH) tb/giant_pip_tests.svh scripts/probe_top.sv
	mkdir -p $(@D)
	verilator --binary --timing -j $(PROBE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale $(PROBE_TIMESCALE) -Itb --top-module probe_top -Mdir $(@D) -o probe_bench \
	  $(filter-out %.svh,$^) > $(PROBE_DIR)/build.log 2>&1 || { tail -n 20 $(PROBE_DIR)/build.log; exit 1; }
	touch $@

# $(call probe_run,CHECK,KIND,NAME): write the KIND row groups to NAME, run
# them, and print CHECK's figures into NAME.log
define probe_run
rm -rf $(PROBE_DIR)/$(3) $(PROBE_DIR)/$(3).sim.log $(PROBE_DIR)/$(3).log
$(PYTHON) model/gen_probes.py $(2) $(PROBE_DIR)/$(3) --seed $(PROBE_SEED)
count=$$(ls $(PROBE_DIR)/$(3)/case_*.cfg.hex | wc -l) && \
  timeout $(PROBE_TIMEOUT) $(PROBE_SIM) +test=cases +cases=$(PROBE_DIR)/$(3) +count=$$count \
  +period_ns=$(PROBE_CLK_NS) > $(PROBE_DIR)/$(3).sim.log 2>&1 \
  || { tail -n 5 $(PROBE_DIR)/$(3).sim.log; echo "$(1)_probe: FAIL, the simulation did not finish"; exit 1; }
set -o pipefail; $(PYTHON) scripts/probe_timing.py $(1) $(PROBE_DIR)/$(3) $(PROBE_DIR)/$(3).sim.log \
  | tee $(PROBE_DIR)/$(3).log
grep -q '^FIGURE $(1)_probe_[a-z_]* [0-9]*$$' $(PROBE_DIR)/$(3).log
endef

# A copy of a run's log cut before its end must give no figure and fail
define probe_cut
head -n $$(($$(wc -l < $(PROBE_DIR)/$(2).sim.log) / 2)) $(PROBE_DIR)/$(2).sim.log > $(PROBE_DIR)/$(2)_cut.sim.log
if $(PYTHON) scripts/probe_timing.py $(1) $(PROBE_DIR)/$(2) $(PROBE_DIR)/$(2)_cut.sim.log \
  > $(PROBE_DIR)/$(2)_cut.log; then \
  echo "probe_timing passed a run cut short"; exit 1; \
fi
grep -q '^$(1)_probe: FAIL, the bench did not finish' $(PROBE_DIR)/$(2)_cut.log
! grep -q '^FIGURE' $(PROBE_DIR)/$(2)_cut.log
endef

# Random row groups whose lanes cut rows at unrelated page boundaries
latency-probe: $(PROBE_SIM)
	$(call probe_run,latency,latency,latency)

# The same measurement on lanes that share page boundaries, where the rule holds
latency-probe-test: $(PROBE_SIM)
	$(call probe_run,latency,latency-shared,latency_shared)
	grep -q '^latency_probe: PASS' $(PROBE_DIR)/latency_shared.log
	$(call probe_cut,latency,latency_shared)
	@echo "latency probe passed shared page boundaries and refused a run cut short, as it should"

# Six lanes of 256 passing pages, lanes 0 to 3 gapped and lanes 4 and 5 cut elsewhere
prune-probe: $(PROBE_SIM)
	$(call probe_run,prune,prune,prune)

# The bench workload's layout, which meets the limit
prune-probe-test: $(PROBE_SIM)
	$(call probe_run,prune,prune-workload,prune_workload)
	grep -q '^prune_probe: PASS' $(PROBE_DIR)/prune_workload.log
	$(call probe_cut,prune,prune_workload)
	@echo "prune probe passed the workload layout and refused a run cut short, as it should"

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
