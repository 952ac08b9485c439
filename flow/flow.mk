# Physical flow targets, included by the top Makefile

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CONFIG  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_RESULTS  = $(CURDIR)/build/flow/results/asap7/giant_pip/$(FLOW_VARIANT)
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb

include $(dir $(lastword $(MAKEFILE_LIST)))cells.mk

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS)

# Stages are kept or redone by the content of their inputs (flow/stage_inputs.sh),
# since a new checkout gives every file a new date.
STAGE_INPUTS = flow/stage_inputs.sh

.PHONY: synth floorplan place cts grt route final eco handoff check-floorplan check-floorplan-test place-report place-image route-image

synth:
	$(STAGE_INPUTS) check $(FLOW_RESULTS) synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth
	$(STAGE_INPUTS) record $(FLOW_RESULTS) synth

floorplan: synth
	$(STAGE_INPUTS) check $(FLOW_RESULTS) floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" floorplan
	$(STAGE_INPUTS) record $(FLOW_RESULTS) floorplan

place: floorplan
	$(STAGE_INPUTS) check $(FLOW_RESULTS) place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" place
	$(STAGE_INPUTS) record $(FLOW_RESULTS) place

cts: place
	$(STAGE_INPUTS) check $(FLOW_RESULTS) cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" cts
	$(STAGE_INPUTS) record $(FLOW_RESULTS) cts

# Global route alone, to judge congestion and timing before detailed routing
grt: cts
	$(STAGE_INPUTS) check $(FLOW_RESULTS) route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" grt
	$(STAGE_INPUTS) record $(FLOW_RESULTS) route

route: cts
	$(STAGE_INPUTS) check $(FLOW_RESULTS) route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" route
	$(STAGE_INPUTS) record $(FLOW_RESULTS) route

# Final database, netlist, parasitics and GDS
final: route
	$(STAGE_INPUTS) check $(FLOW_RESULTS) final
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" finish
	$(STAGE_INPUTS) record $(FLOW_RESULTS) final

# Setup and clock ECOs on the final database (threshold-voltage swaps), then the GDS again.
# Margins are in ps.
ECO_SETUP_MARGIN ?= 5
ECO_SLEW_PS ?= 310
# Clock ECO: sign-off's clock slew limit is 60 ps at the typical corner, and
# hold is judged at FF with the same parasitics that the ECO reads.
ECO_CLOCK_SLEW ?= 55
ECO_CLOCK_HOLD_MARGIN ?= 2

# The ECOs rewrite 6_final.odb, so a stamp with the database's hash keeps a
# second make from applying them again. A redone final stage removes the stamp
# with the other 6_ files.
ECO_STAMP = $(FLOW_RESULTS)/6_eco.sha1

eco: final
	if [ -f $(ECO_STAMP) ] && [ "$$(sha1sum < $(FLOW_RESULTS)/6_final.odb)" = "$$(cat $(ECO_STAMP))" ]; then \
	  echo "ECOs already applied to 6_final.odb"; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_LIBS="$(call ORFS_VARIABLE,SLOW_LIB_FILES)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_PS=$(ECO_SLEW_PS) && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=eco_clock_typ ECO_CORNER=typ \
	    ECO_TYP_LIBS="$(call ORFS_VARIABLE,TC_NLDM_LIB_FILES) $(call ORFS_VARIABLE,ADDITIONAL_LIBS)" \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=eco_clock_hold ECO_CORNER=slow_fast \
	    ECO_SLOW_LIBS="$(call ORFS_VARIABLE,SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call ORFS_VARIABLE,FAST_LIB_FILES)" \
	    ECO_HOLD_MARGIN=$(ECO_CLOCK_HOLD_MARGIN) && \
	  $(ORFS) do-gds && \
	  sha1sum < $(FLOW_RESULTS)/6_final.odb > $(ECO_STAMP); \
	fi

# Hand-off views: GDS, abstract, timing models by corner, netlist, parasitics, SDC
# by mode, scan chains, power and IR reports (scripts/handoff.mk). The bench's
# activity comes first, since the power and IR reports read it.
HANDOFF_DIR ?= $(CURDIR)/build/handoff

handoff: eco
	$(MAKE) --no-print-directory power-activity POWER_RESULTS=$(FLOW_RESULTS)
	$(MAKE) --no-print-directory handoff-views

# Own checks of the floorplan and the placed design
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/2_floorplan.odb RUN_LOG_NAME_STEM=check_floorplan $(CHECK_FLOORPLAN)
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=check_place $(CHECK_FLOORPLAN)

# The check must refuse a placed design with one macro turned by 90 degrees
check-floorplan-test:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/rotated_macro.tcl RUN_LOG_NAME_STEM=rotated_macro \
	  CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_RESULTS)/rotated_macro.odb
	if CHECK_ODB=$(FLOW_RESULTS)/rotated_macro.odb RUN_LOG_NAME_STEM=check_rotated $(CHECK_FLOORPLAN); then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	else \
	  echo "check_floorplan refused the rotated macro, as it should"; \
	fi

# Cells, area and the worst paths of the placed design
place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_report

# Picture of the placed design for runs/
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram_256x64.lef

place-image:
	$(ORFS) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py \
	  -rd def_file=$(FLOW_RESULTS)/3_place.odb.def -rd lefs="$(IMAGE_LEFS)" -rd out=runs/place.png

# Picture of the routed design for the README: cells, SRAMs and the M4 and M5 wires
route-image:
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py \
	  -rd def_file=$(FLOW_RESULTS)/6_final.def -rd lefs="$(IMAGE_LEFS)" -rd wires=1 -rd out=runs/route.png
