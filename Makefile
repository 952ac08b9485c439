# giant-pip build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/giant_pip.toml

.PHONY: ci function bench mutants model cases trees early signoff clean

include flow/flow.mk
include scripts/netlist_checks.mk
include scripts/rtl_checks.mk
include scripts/scan.mk
include scripts/power.mk
include scripts/ir_clock.mk
include scripts/probes.mk
include scripts/handoff.mk

# tests that CI runs on every landing
ci: model function rtl-checks place check-floorplan early

# reference model and generated cases
model:
	$(PYTHON) model/pip_model.py --selftest
	$(PYTHON) model/trees.py --check

cases:
	$(PYTHON) model/gen_cases.py tests/cases

trees:
	$(PYTHON) model/trees.py --write doc/tree_shapes.rst

# bench, design description and mutants through sign-off
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# From a clean checkout to GDS and the hand-off views, then the sign-off command
# and every own check. Each check runs whatever the others gave, and the target
# fails if any of them failed.
OWN_CHECKS = rtl-checks scan-shift netlist-checks power-ratios clock-report power-sources-check first-beat latency-probe prune-probe

signoff: handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CLOCK_STAGE=6_final POWER_ODB=$(FLOW_RESULTS)/6_final.odb || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status
