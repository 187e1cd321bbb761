# Foligno-MAA implementation
ROOT := $(abspath .)
WORK := $(ROOT)/build/flow
VARIANT ?= base
RESULTS := $(WORK)/results/ihp-sg13g2/maa/$(VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/maa/$(VARIANT)
export NUM_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)

.PHONY: synth floorplan place cts route final gds flow-ci flow-checks cells clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# later stages, run by the stock ORFS steps until their own hooks are written
cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds:
	$(ORFS) gds

# cell count per unit, from a synthesis that keeps the units
cells:
	$(MAKE) VARIANT=cells SYNTH_HIERARCHICAL=1 synth

flow-checks:
	openroad -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log

flow-ci: place
	$(MAKE) flow-checks
	openroad -exit -no_init -python $(ROOT)/scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb
	$(MAKE) -s check-floorplan-bad

clean-flow:
	rm -rf $(WORK)/results/ihp-sg13g2/maa/$(VARIANT) $(WORK)/logs/ihp-sg13g2/maa/$(VARIANT) \
	       $(WORK)/objects/ihp-sg13g2/maa/$(VARIANT) $(WORK)/reports/ihp-sg13g2/maa/$(VARIANT)
