# Standard-cell power ratios from the bench's idle, two-column and workload runs.
# Included by the top Makefile.

POWER_DIR      ?= build/power
POWER_RESULTS  ?= build/flow/results/asap7/giant_pip/base
NETLIST        ?= $(POWER_RESULTS)/6_final.v
POWER_ODB      ?= $(POWER_RESULTS)/6_final.odb
SPEF           ?= $(POWER_RESULTS)/6_final.spef
POWER_THREADS  ?= 4
FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= python3

POWER_SCRIPT    = $(PYTHON) scripts/power_ratios.py
POWER_RUNS      = workload two_column idle
POWER_NETLIST   = $(POWER_DIR)/$(basename $(notdir $(NETLIST)))
POWER_OPENROAD  = openroad -exit -no_init -no_splash -threads $(POWER_THREADS)
POWER_DESIGN    = $(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
POWER_RTL      := $(shell $(POWER_DESIGN) '" ".join(design["files"])')
POWER_BENCH    := $(shell $(POWER_DESIGN) '" ".join(design["bench"]["files"])')
POWER_TIMESCALE := $(shell $(POWER_DESIGN) 'design["bench"]["timescale"]')
POWER_CLK_NS   := $(shell $(POWER_DESIGN) 'design["clocks"][0]["period_ns"]')
POWER_VERILATOR = verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--timescale $(POWER_TIMESCALE) -Itb
POWER_LIBERTY   = $(foreach flavour,R L SL,\
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_TT_nldm_*.lib.gz)) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_TT_nldm_*.lib))
POWER_RTL_LOGS  = $(foreach run,$(POWER_RUNS),$(POWER_DIR)/rtl/$(run).log)
POWER_SIM       = $(POWER_NETLIST)/obj/power_bench +verbose +period_ns=$(POWER_CLK_NS)
POWER_CHECK     = FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(POWER_ODB) SPEF=$(SPEF) POWER_CLK_NS=$(POWER_CLK_NS) \
	ACTIVITY_TWO_COLUMN=$(POWER_NETLIST)/two_column.vcd ACTIVITY_WORKLOAD=$(POWER_NETLIST)/workload.vcd \
	$(POWER_OPENROAD) scripts/power_ratios.tcl

.PHONY: power-ratios power-ratios-test power-ratios-placed power-ratios-placed-test power-activity
.SECONDARY:

power-ratios: power-activity
	set -o pipefail; ACTIVITY_IDLE=$(POWER_NETLIST)/idle.vcd $(POWER_CHECK) | tee $(POWER_NETLIST)/power_ratios.log

power-activity: $(foreach run,$(POWER_RUNS),$(POWER_NETLIST)/$(run).vcd)

# Before the final netlist: a copy of a placed stage's database, its netlist and
# parasitics estimated from placement (POWER_STAGE=4_cts once the clock tree exists).
# The copy keeps database and netlist together while the flow reruns.
POWER_STAGE ?= 3_place

power-ratios-placed power-ratios-placed-test: $(POWER_DIR)/$(POWER_STAGE).v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(subst -placed,,$@) NETLIST=$(POWER_DIR)/$(POWER_STAGE).v \
	  POWER_ODB=$(POWER_DIR)/$(POWER_STAGE).odb SPEF=

$(POWER_DIR)/%.odb: $(POWER_RESULTS)/%.odb
	mkdir -p $(@D)
	cp $< $@

$(POWER_DIR)/%.v: $(POWER_DIR)/%.odb scripts/power_netlist.tcl
	PLACED_ODB=$< NETLIST=$@ $(POWER_OPENROAD) scripts/power_netlist.tcl

# Zero-delay cell models from the typical Liberty of every flavour
$(POWER_DIR)/cells.v: scripts/power_ratios.py
	mkdir -p $(@D)
	$(POWER_SCRIPT) cells --out $@ $(POWER_LIBERTY)

# RTL runs, whose printed beats and quiet stretch set the windows
$(POWER_DIR)/rtl/obj/power_bench: $(POWER_DIR)/cells.v $(POWER_RTL) $(POWER_BENCH) tb/giant_pip_tests.svh
	mkdir -p $(@D)
	$(POWER_VERILATOR) --top-module giant_pip_tb -Mdir $(@D) -o power_bench \
	  $(POWER_RTL) $(POWER_DIR)/cells.v $(POWER_BENCH) > $(@D)/../build.log 2>&1 \
	  || { tail -n 20 $(@D)/../build.log; exit 1; }
	touch $@

$(POWER_DIR)/rtl/%.log: $(POWER_DIR)/rtl/obj/power_bench
	$< +test=$* +verbose +period_ns=$(POWER_CLK_NS) > $@.run 2>&1
	grep -qx 'BENCH PASS' $@.run && ! grep -q 'BENCH FAIL' $@.run
	mv $@.run $@

# Gate-level runs of the netlist, each dumping its window only
$(POWER_NETLIST)/obj/power_bench: $(NETLIST) $(POWER_DIR)/cells.v $(POWER_BENCH) tb/giant_pip_tests.svh \
		scripts/power_ratios.sv
	mkdir -p $(@D)
	$(POWER_VERILATOR) --trace-vcd --trace-underscore --top-module power_ratios -Mdir $(@D) -o power_bench \
	  $(POWER_DIR)/cells.v $(NETLIST) $(POWER_BENCH) scripts/power_ratios.sv > $(@D)/../build.log 2>&1 \
	  || { tail -n 20 $(@D)/../build.log; exit 1; }
	touch $@

# OpenSTA's read_vcd takes the identifier of a real variable that begins with
# '#' for a time stamp and stops on it, so the bench's real variables, which
# drive no cell, are left out of the dumps.
POWER_VCD_REALS_OUT = sed -e '/^ *\$$var real /d' -e '/^r/d'

$(POWER_NETLIST)/%.vcd: $(POWER_NETLIST)/obj/power_bench $(POWER_RTL_LOGS)
	window="$$($(POWER_SCRIPT) window --run $* --sdc constraints/func.sdc $(POWER_RTL_LOGS))" && \
	  $(POWER_SIM) +test=$* $$window +power_dump=$@.run > $(@:.vcd=.log) 2>&1 && \
	  $(POWER_SCRIPT) check-run --rtl $(POWER_DIR)/rtl/$*.log --gates $(@:.vcd=.log) $$window
	$(POWER_VCD_REALS_OUT) $@.run > $@.reals_out
	mv $@.reals_out $@
	rm $@.run

# The check must refuse an idle run whose clock gates are all held open, and that
# run must draw more than the real one, since the design may fail the ratios anyway.
POWER_OPEN      = $(POWER_NETLIST)/gates_open

power-ratios-test: power-activity
	mkdir -p $(POWER_OPEN)
	sed -f tests/cases/power_gates_open.sed $(POWER_DIR)/cells.v > $(POWER_OPEN)/cells.v
	grep -q 'power_gates_open' $(POWER_OPEN)/cells.v
	$(POWER_VERILATOR) --trace-vcd --trace-underscore --top-module power_ratios -Mdir $(POWER_OPEN)/obj \
	  -o power_bench $(POWER_OPEN)/cells.v $(NETLIST) $(POWER_BENCH) scripts/power_ratios.sv \
	  > $(POWER_OPEN)/build.log 2>&1 || { tail -n 20 $(POWER_OPEN)/build.log; exit 1; }
	window="$$($(POWER_SCRIPT) window --run idle --sdc constraints/func.sdc $(POWER_RTL_LOGS))" && \
	  $(POWER_OPEN)/obj/power_bench +verbose +period_ns=$(POWER_CLK_NS) +test=idle $$window \
	  +power_dump=$(POWER_OPEN)/idle.vcd.run > $(POWER_OPEN)/idle.log 2>&1 && \
	  $(POWER_SCRIPT) check-run --rtl $(POWER_DIR)/rtl/idle.log --gates $(POWER_OPEN)/idle.log $$window
	$(POWER_VCD_REALS_OUT) $(POWER_OPEN)/idle.vcd.run > $(POWER_OPEN)/idle.vcd
	rm $(POWER_OPEN)/idle.vcd.run
	-ACTIVITY_IDLE=$(POWER_NETLIST)/idle.vcd $(POWER_CHECK) > $(POWER_OPEN)/real.log
	set -o pipefail; if ACTIVITY_IDLE=$(POWER_OPEN)/idle.vcd $(POWER_CHECK) | tee $(POWER_OPEN)/power_ratios.log; then \
	  echo "power_ratios passed an idle run with every clock gate open"; exit 1; \
	fi
	grep -q '^power_ratios: idle power is .* of full load$$' $(POWER_OPEN)/power_ratios.log
	real=$$(awk '$$1 == "idle" && $$7 ~ /^[0-9]+$$/ { print $$5 }' $(POWER_OPEN)/real.log) && \
	  open=$$(awk '$$1 == "idle" && $$7 ~ /^[0-9]+$$/ { print $$5 }' $(POWER_OPEN)/power_ratios.log) && \
	  echo "idle standard-cell power $$real W, with the gates open $$open W" && \
	  awk -v real="$$real" -v open="$$open" 'BEGIN { exit !(real > 0 && open > 1.5 * real) }'
	@echo "power_ratios refused the idle run with every clock gate open, as it should"
