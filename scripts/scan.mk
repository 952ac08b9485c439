# Scan chain description and scan shift simulation, included by the top Makefile

PYTHON       ?= python3
SCAN_ODB     ?= $(or $(ODB),$(FLOW_RESULTS)/6_final.odb)
SCAN_NETLIST ?= $(or $(NETLIST),$(FLOW_RESULTS)/6_final.v)
SCAN_CHAINS  ?= build/handoff/giant_pip.scan_chains
SCAN_SIM     ?= icarus
SCAN_BUILD    = build/scan
SCAN_OPENROAD = openroad -exit -no_init -threads 2

.PHONY: scan-chains scan-netlist scan-shift scan-test scan-gate-test

# Description of the chains in SCAN_ODB (ODB=...)
scan-chains:
	mkdir -p $(SCAN_BUILD)
	set -o pipefail; SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(SCAN_OPENROAD) scripts/scan_chains.tcl 2>&1 | tee $(SCAN_BUILD)/scan_chains.log \
	  | grep -v -e '^\[INFO ODB-0227\]' -e '^\[INFO ODB-0394\]'

# Netlist of SCAN_ODB, to stand in for the final netlist before routing
scan-netlist:
	mkdir -p $(SCAN_BUILD)
	echo 'read_db $$::env(SCAN_ODB); write_verilog $$::env(SCAN_NETLIST_OUT)' > $(SCAN_BUILD)/write_netlist.tcl
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST_OUT=$(SCAN_BUILD)/giant_pip.v \
	  $(SCAN_OPENROAD) $(SCAN_BUILD)/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1
	@echo "wrote $(SCAN_BUILD)/giant_pip.v from $(SCAN_ODB)"

# Shift through every chain of SCAN_NETLIST (NETLIST=...), as described from SCAN_ODB
scan-shift: scan-chains
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_BUILD)/shift --simulator $(SCAN_SIM)

# Both checks must refuse a database with the scan inputs of two flops swapped
# between two chains of equal length
SCAN_BAD = $(SCAN_BUILD)/scan_chain_swap

scan-test: scan-chains
	mkdir -p $(SCAN_BAD)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) BAD_ODB=$(SCAN_BAD)/bad.odb BAD_NETLIST=$(SCAN_BAD)/bad.v \
	  $(SCAN_OPENROAD) tests/cases/scan_chain_swap.tcl > $(SCAN_BAD)/make_bad.log 2>&1 \
	  || { tail -5 $(SCAN_BAD)/make_bad.log; exit 1; }
	grep '^swapped' $(SCAN_BAD)/make_bad.log
	SCAN_ODB=$(SCAN_BAD)/bad.odb SCAN_CHAINS=$(SCAN_BAD)/bad.scan_chains \
	  $(SCAN_OPENROAD) scripts/scan_chains.tcl > $(SCAN_BAD)/scan_chains.log 2>&1; \
	grep -e '^FAIL' -e '^SCAN CHAINS' $(SCAN_BAD)/scan_chains.log; \
	if grep -q "^FAIL chain .* ends at 'scan_out" $(SCAN_BAD)/scan_chains.log \
	    && grep -q '^SCAN CHAINS FAIL' $(SCAN_BAD)/scan_chains.log && [ ! -e $(SCAN_BAD)/bad.scan_chains ]; then \
	  echo "scan_chains.tcl refused the swapped chains, as it should"; \
	else \
	  echo "scan_chains.tcl did not refuse the swapped chains"; exit 1; \
	fi
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_BAD)/bad.v --chains $(SCAN_CHAINS) \
	  --out $(SCAN_BAD)/shift --simulator $(SCAN_SIM) > $(SCAN_BAD)/scan_shift.log 2>&1; \
	grep -e 'FAIL' $(SCAN_BAD)/scan_shift.log; \
	if grep -q '^SCAN SHIFT FAIL: 2 of 16 chains' $(SCAN_BAD)/scan_shift.log; then \
	  echo "scan_shift.py refused the swapped chains, as it should"; \
	else \
	  echo "scan_shift.py did not refuse the swapped chains"; exit 1; \
	fi

# The shift check must refuse the netlist with the test enable of lane 0's lane gate
# inverted: the gate then follows its functional enable in shift and the lane's
# flops miss edges. In functional mode that gate only stays open, which the bench
# at the ports can't see.
SCAN_GATE_BAD = $(SCAN_BUILD)/lane_gate_se_inverted

scan-gate-test: scan-chains
	mkdir -p $(SCAN_GATE_BAD)
	SCAN_ODB=$(SCAN_ODB) BAD_NETLIST=$(SCAN_GATE_BAD)/bad.v \
	  $(SCAN_OPENROAD) tests/cases/lane_gate_se_inverted.tcl > $(SCAN_GATE_BAD)/make_bad.log 2>&1 \
	  || { tail -5 $(SCAN_GATE_BAD)/make_bad.log; exit 1; }
	grep '^inverted SE' $(SCAN_GATE_BAD)/make_bad.log
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_GATE_BAD)/bad.v --chains $(SCAN_CHAINS) \
	  --out $(SCAN_GATE_BAD)/shift --simulator $(SCAN_SIM) > $(SCAN_GATE_BAD)/scan_shift.log 2>&1; \
	grep -e 'FAIL' $(SCAN_GATE_BAD)/scan_shift.log; \
	if grep -q '^SCAN SHIFT FAIL: [1-9][0-9]* of 16 chains' $(SCAN_GATE_BAD)/scan_shift.log; then \
	  echo "scan_shift.py refused the inverted lane gate test enable, as it should"; \
	else \
	  echo "scan_shift.py did not refuse the inverted lane gate test enable"; exit 1; \
	fi
