# Foligno-MAA implementation
ROOT := $(abspath .)
WORK := $(ROOT)/build/flow
VARIANT ?= base
RESULTS := $(WORK)/results/ihp-sg13g2/maa/$(VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/maa/$(VARIANT)
REPORTS := $(WORK)/reports/ihp-sg13g2/maa/$(VARIANT)
PLACED := $(RESULTS)/3_3_place_gp.odb
# The full-size flow runs at a fixed 12 threads (as CI does), which repeats exactly.
export NUM_CORES ?= 12
SHELL := /bin/bash

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
            WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT)
# A stage whose inputs are unchanged in content is kept, whatever the dates of a fresh checkout.
STAMPS = $(ROOT)/scripts/stage_stamps.sh
ORFS = $(STAMPS) restore $(ROOT) $(WORK) $(VARIANT) && $(ORFS_MAKE)
OPENROAD_AT = MAA_ROOT=$(ROOT) MAA_PLACED=$(PLACED) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
              openroad -exit -no_init -threads
OPENROAD = $(OPENROAD_AT) $(NUM_CORES)

.PHONY: synth floorplan place cts grt route final gds cells flow-ci flow-checks timing check-floorplan \
        check-floorplan-bad check-constraints-bad picture layout-picture congestion clean-flow test signoff \
        scan-shift port-clocks antenna-strict check-antenna-bad eco closure signoff-a signoff-revb signoff-revb-checks \
        accuracy

synth:
	$(ORFS) synth
	$(STAMPS) record $(ROOT) $(WORK) $(VARIANT)

floorplan:
	$(ORFS) floorplan
	$(STAMPS) record $(ROOT) $(WORK) $(VARIANT)

place:
	$(ORFS) $(PLACED)
	$(STAMPS) record $(ROOT) $(WORK) $(VARIANT)

# later stages run the stock ORFS steps with the hooks of flow/config.mk
cts:
	$(ORFS) cts
	$(STAMPS) record $(ROOT) $(WORK) $(VARIANT)

# global routing with its repairs alone, where a flow change is judged before detailed routing
grt:
	$(ORFS) grt
	$(STAMPS) record $(ROOT) $(WORK) $(VARIANT)

route:
	$(ORFS) route
	$(STAMPS) record $(ROOT) $(WORK) $(VARIANT)

# fill, final report and the merged GDS
final:
	$(ORFS) finish
	$(STAMPS) record $(ROOT) $(WORK) $(VARIANT)

gds: final

# Timing ECO on the routed database of ECO_FROM with sign-off's parasitics (ECO_SPEF, a sign-off run's folder), into
# the variant ECO_VARIANT, then its final report and GDS
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_SPEF ?= $(ROOT)/build/signoff/closure/parasitics
ECO_SCRIPT ?= $(ROOT)/flow/eco.tcl
ECO_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) \
           FLOW_VARIANT=$(ECO_VARIANT)
eco:
	$(ECO_MAKE) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco MAA_ECO_FROM=$(ECO_FROM) \
	  MAA_ECO_SPEF=$(ECO_SPEF)
	cp $(WORK)/results/ihp-sg13g2/maa/$(ECO_VARIANT)/6_1_fill.sdc $(WORK)/results/ihp-sg13g2/maa/$(ECO_VARIANT)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds

# cell count per unit, from a synthesis that keeps the units
cells:
	$(MAKE) VARIANT=cells SYNTH_HIERARCHICAL=1 synth

flow-checks:
	MAA_MODE=func $(OPENROAD) $(ROOT)/flow/checks.tcl 2>&1 | tee $(LOGS)/checks_func.log; exit $${PIPESTATUS[0]}
	MAA_MODE=shift $(OPENROAD) $(ROOT)/flow/checks.tcl 2>&1 | tee $(LOGS)/checks_shift.log; exit $${PIPESTATUS[0]}

timing:
	$(OPENROAD) $(ROOT)/flow/report_timing.tcl 2>&1 | tee $(REPORTS)/timing_place.txt; exit $${PIPESTATUS[0]}

check-floorplan:
	$(OPENROAD) -python $(ROOT)/scripts/check_floorplan.py $(PLACED)

# The floorplan check must refuse a copy of the placed design with one ring turned away from its channel.
check-floorplan-bad:
	mkdir -p $(WORK)/tests
	$(OPENROAD) -python $(ROOT)/tests/floorplan/turned_macro.py $(PLACED) $(WORK)/tests/turned_macro.odb
	! $(OPENROAD) -python $(ROOT)/scripts/check_floorplan.py $(WORK)/tests/turned_macro.odb \
	  $(RESULTS)/2_floorplan.odb > $(WORK)/tests/turned_macro.log 2>&1
	grep -q "FAIL ring2 has its pins facing east" $(WORK)/tests/turned_macro.log

# The constraint checks must refuse a copy of func.sdc that leaves the result outputs without budget and names a
# port that does not exist.
check-constraints-bad:
	mkdir -p $(WORK)/tests
	grep -v "east_outputs$$" $(ROOT)/constraints/func.sdc > $(WORK)/tests/func_bad.sdc
	echo "set_false_path -to [get_ports res_ready]" >> $(WORK)/tests/func_bad.sdc
	! MAA_MODE=func MAA_SDC=$(WORK)/tests/func_bad.sdc $(OPENROAD) $(ROOT)/flow/checks.tcl > $(WORK)/tests/func_bad.log 2>&1
	grep -q "get_ports res_ready matches nothing" $(WORK)/tests/func_bad.log
	grep -q "unconstrained endpoints" $(WORK)/tests/func_bad.log

# global routing estimate of the placed design, outside flow-ci because it takes minutes
congestion:
	MAA_CONGESTION=$(REPORTS)/congestion_place.rpt $(OPENROAD) $(ROOT)/flow/congestion.tcl 2>&1 \
	  | tee $(LOGS)/congestion_place.log; exit $${PIPESTATUS[0]}

# small picture of the placed design for the records
picture:
	MAA_DEF=$(RESULTS)/3_3_place_gp.def $(OPENROAD) $(ROOT)/flow/write_def.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 MAA_DEF=$(RESULTS)/3_3_place_gp.def \
	  MAA_PICTURE=$(ROOT)/runs/placement.png klayout -zz -r $(ROOT)/flow/picture.py

# scan shift simulation through every chain, and the clock figures of the registers at the ports, on a database
# after the clock tree
CHECK_DB ?= $(RESULTS)/6_final.odb
scan-shift:
	bash scripts/scan_shift.sh $(CHECK_DB)

# Each corner and mode in a session of its own, two threads each, all six side by side; the logs are kept.
# PORT_CLOCK_SDC is the folder of the mode SDCs (revision B's for B), PORT_CLOCK_TAG a prefix of the logs' names.
PORT_CLOCK_SDC ?= $(ROOT)/constraints
PORT_CLOCK_TAG ?=
PORT_CLOCK_RUNS := $(foreach corner,slow typ fast,$(foreach mode,func shift,port-clocks-$(corner)-$(mode)))
port-clocks: $(PORT_CLOCK_RUNS)
	@for run in $(PORT_CLOCK_RUNS); do echo "$$run: $$(tail -n 1 $(CHECKS)/$(PORT_CLOCK_TAG)$$run.log)"; done
port-clocks-%:
	@mkdir -p $(CHECKS)
	MAA_DB=$(CHECK_DB) MAA_CORNER=$(word 1,$(subst -, ,$*)) MAA_SDC=$(PORT_CLOCK_SDC)/$(word 2,$(subst -, ,$*)).sdc \
	  $(OPENROAD_AT) 2 $(ROOT)/scripts/port_clocks.tcl > $(CHECKS)/$(PORT_CLOCK_TAG)$@.log 2>&1

# the GDS against a stricter copy of the kit's antenna deck, which judges the wires at the memories' pins
antenna-strict:
	bash scripts/antenna_strict.sh $(RESULTS)/6_final.gds maa $(REPORTS)/antenna_strict

# the antenna count must refuse a report with one violation in it
check-antenna-bad:
	! python3 scripts/antenna_count.py tests/cases/antenna/violation.lyrdb > $(WORK)/antenna_bad.log
	grep -q "Ant.b_Metal2 *1$$" $(WORK)/antenna_bad.log
	grep -q "Ant.b_Metal2 *at 100,100, no ratio given" $(WORK)/antenna_bad.log

# accuracy of the bit-exact model against the transmitter's settings and a least-squares fit, on four processes
accuracy:
	cd model && python3 -m maa_model.accuracy --check

# small picture of the routed design for the records: revision A with VARIANT=trim, revision B with VARIANT=revb
# PICTURE=$(ROOT)/runs/layout_revb.png
PICTURE ?= $(ROOT)/runs/layout.png
layout-picture:
	MAA_GDS=$(RESULTS)/6_final.gds MAA_PICTURE=$(PICTURE) klayout -zz -r $(ROOT)/flow/layout_picture.py

flow-ci: place
	$(MAKE) flow-checks check-constraints-bad check-floorplan check-floorplan-bad check-antenna-bad check-acs $(CHECKS_BAD) \
	  timing

# project test: function checks, placement with its checks, then the early sign-off of the placed design
# A partial sign-off run counts as passed only when its verdict is PARTIAL and no check printed FAIL.
CHECKS := $(ROOT)/build/signoff
partial = grep -q "^SIGNOFF PARTIAL" $(1) && ! grep -q "^FAIL" $(1)

# The function checks and the model's accuracy check (four processes, under a minute) run beside the flow, whose
# synthesis takes one core and whose placement about two on average (run first-pass: global placement at 212% of a
# core with 12 threads); their logs are printed once all have ended.
test:
	@mkdir -p $(CHECKS); passed=0; failed=0; \
	signoff run signoff/maa.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function \
	  > $(CHECKS)/ci-function.log 2>&1 & function_checks=$$!; \
	$(MAKE) --no-print-directory accuracy > $(CHECKS)/ci-accuracy.log 2>&1 & accuracy_check=$$!; \
	if $(MAKE) flow-ci; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "test: flow-ci failed"; fi; \
	wait $$function_checks; cat $(CHECKS)/ci-function.log; \
	if $(call partial,$(CHECKS)/ci-function.log); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "test: function checks failed"; fi; \
	if wait $$accuracy_check; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "test: accuracy check failed"; fi; \
	cat $(CHECKS)/ci-accuracy.log; \
	signoff run signoff/maa.toml --early $(PLACED) --out build/signoff/ci-early 2>&1 | tee $(CHECKS)/ci-early.log; \
	if $(call partial,$(CHECKS)/ci-early.log); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "test: early sign-off failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include scripts/checks.mk
include flow/revb.mk

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(WORK)/objects/ihp-sg13g2/maa/$(VARIANT)

# Closure ECO: sign-off extracts the flow's routed database, and the timing ECO repairs it with those parasitics into
# the variant eco. Sign-off then extracts that database, and the trim ECO repairs its last misses into the variant
# trim, which is the revision A layout that sign-off judges.
CLOSURE_OUT := build/signoff/closure
TRIM_OUT := build/signoff/closure-trim
SIGNOFF_JOBS ?= 8
FINAL := $(WORK)/results/ihp-sg13g2/maa/trim
# The strict antenna check runs on the eco database's GDS beside sign-off's extraction of it, and the trim ECO puts a
# diode at each gate that it flags (its markers' places in ECO_ANTENNA/points.txt); the check's own verdict there is
# only read for the markers, and a report that can't be read stops the stage. The nets of flow/reroute_trim.txt, whose
# routing sign-off's DRC flagged, are routed again there.
ECO_ANTENNA := $(WORK)/results/ihp-sg13g2/maa/eco/antenna_strict
# An ECO database whose inputs are unchanged in content (scripts/closure_stamp.sh) is kept.
closure: final
	@mkdir -p $(CHECKS)
	if ! scripts/closure_stamp.sh check $(ROOT) $(WORK) eco; then \
	  set -o pipefail; \
	  signoff run signoff/maa.toml -D variant=base --only parasitics -j $(SIGNOFF_JOBS) --out $(CLOSURE_OUT) 2>&1 \
	    | tee $(CHECKS)/closure.log && \
	  ls $(CLOSURE_OUT)/parasitics/*.spef && \
	  $(MAKE) --no-print-directory eco ECO_FROM=base ECO_VARIANT=eco ECO_SPEF=$(ROOT)/$(CLOSURE_OUT)/parasitics && \
	  scripts/closure_stamp.sh record $(ROOT) $(WORK) eco; \
	fi
	if ! scripts/closure_stamp.sh check $(ROOT) $(WORK) trim; then \
	  set -o pipefail; \
	  { bash scripts/antenna_strict.sh $(WORK)/results/ihp-sg13g2/maa/eco/6_final.gds maa $(ECO_ANTENNA) keep > $(CHECKS)/closure_antenna.log 2>&1 \
	    & antenna=$$!; }; \
	  signoff run signoff/maa.toml -D variant=eco --only parasitics -j $(SIGNOFF_JOBS) --out $(TRIM_OUT) 2>&1 \
	    | tee $(CHECKS)/closure_trim.log && \
	  ls $(TRIM_OUT)/parasitics/*.spef && \
	  { wait $$antenna || true; } && tail -n 3 $(CHECKS)/closure_antenna.log && \
	  python3 scripts/antenna_count.py --points $(ECO_ANTENNA)/points.txt $(ECO_ANTENNA)/antenna.lyrdb && \
	  $(MAKE) --no-print-directory eco ECO_FROM=eco ECO_VARIANT=trim ECO_SPEF=$(ROOT)/$(TRIM_OUT)/parasitics \
	    ECO_SCRIPT=$(ROOT)/flow/eco_trim.tcl MAA_ANTENNA_POINTS=$(ECO_ANTENNA)/points.txt MAA_TRIM_CLOCK_SINKS=1 \
	    MAA_REROUTE_NETS=$(ROOT)/flow/reroute_trim.txt && \
	  scripts/closure_stamp.sh record $(ROOT) $(WORK) trim; \
	fi

# full sign-off of the routed block: revision A (signoff-a) and revision B (signoff-revb-checks) side by side
# Revision B is built first from revision A's trim database (it needs A's layout, not A's verdict), on all but one of
# the machine's threads (REVB_CORES, flow/revb.mk). Then the two sign-offs run side by side on SIDE_JOBS jobs each,
# A's even when B's build failed. The target fails if either part did. Each part can also be run alone once the
# closure databases exist.
SIDE_JOBS ?= 7
SIGNOFF_OUT := build/signoff/maa
# SIGNOFF_ARGS=--record renews runs/signoff.csv (and runs/signoff_revb.csv) with this run's figures
SIGNOFF_ARGS ?=
OWN_CHECKS := scan_shift reset port_clocks antenna_strict hold_share
signoff: closure
	@mkdir -p $(CHECKS); status=0; \
	rm -f $(CHECKS)/revb.rc; \
	$(MAKE) --no-print-directory revb > $(CHECKS)/revb.log 2>&1; build=$$?; \
	echo "revb build: exit $$build, log $(CHECKS)/revb.log"; \
	( if [ $$build = 0 ]; then \
	    $(MAKE) --no-print-directory signoff-revb-checks SIGNOFF_JOBS=$(SIDE_JOBS) >> $(CHECKS)/revb.log 2>&1; \
	    echo $$? > $(CHECKS)/revb.rc; \
	  else echo $$build > $(CHECKS)/revb.rc; fi ) & \
	$(MAKE) --no-print-directory signoff-a SIGNOFF_JOBS=$(SIDE_JOBS) || status=1; \
	wait; \
	rc=$$(cat $(CHECKS)/revb.rc 2>/dev/null || echo missing); \
	echo "revb: exit $$rc, log $(CHECKS)/revb.log"; \
	grep -E "^(eco_counts|hold_share_revb|macros_unchanged): exit|^SIGNOFF [A-Z]+ maa_revb" $(CHECKS)/revb.log || echo "revb: no verdict"; \
	test "$$rc" = 0 || status=1; \
	exit $$status

# Revision A: sign-off of the trim database with the project's own scripts beside it
signoff-a: closure
	@mkdir -p $(CHECKS); status=0; \
	own() { name=$$1; shift; "$$@" > $(CHECKS)/$$name.log 2>&1; echo $$? > $(CHECKS)/$$name.rc; }; \
	for name in $(OWN_CHECKS); do rm -f $(CHECKS)/$$name.rc; done; \
	own scan_shift bash scripts/scan_shift.sh $(FINAL)/6_final.odb & \
	own reset bash tb/reset/run.sh & \
	own port_clocks $(MAKE) --no-print-directory -j 6 port-clocks CHECK_DB=$(FINAL)/6_final.odb & \
	own antenna_strict $(MAKE) --no-print-directory antenna-strict VARIANT=trim & \
	own hold_share $(MAKE) --no-print-directory check-hold-share REVB_DB=$(FINAL)/6_final.odb & \
	signoff run signoff/maa.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(CHECKS)/maa.log; \
	grep -q "^SIGNOFF PASS" $(CHECKS)/maa.log || status=1; \
	wait; \
	for name in $(OWN_CHECKS); do \
	  rc=$$(cat $(CHECKS)/$$name.rc 2>/dev/null || echo missing); \
	  echo "$$name: exit $$rc, log $(CHECKS)/$$name.log: $$(tail -n 1 $(CHECKS)/$$name.log)"; \
	  test "$$rc" = 0 || status=1; \
	done; \
	tail -n 1 $(CHECKS)/maa.log; \
	exit $$status

# Revision B from revision A's signed-off layout, its own sign-off, and its own checks beside it
REVB_OUT := build/signoff/maa_revb
REVB_CHECKS := eco_counts hold_share_revb macros_unchanged scan_shift_revb port_clocks_revb antenna_strict_revb
signoff-revb: revb
	$(MAKE) --no-print-directory signoff-revb-checks

signoff-revb-checks:
	@mkdir -p $(CHECKS); status=0; \
	own() { name=$$1; shift; "$$@" > $(CHECKS)/$$name.log 2>&1; echo $$? > $(CHECKS)/$$name.rc; }; \
	for name in $(REVB_CHECKS); do rm -f $(CHECKS)/$$name.rc; done; \
	own eco_counts $(MAKE) --no-print-directory check-eco-counts & \
	own hold_share_revb $(MAKE) --no-print-directory check-hold-share & \
	own macros_unchanged $(MAKE) --no-print-directory check-macros & \
	own scan_shift_revb bash scripts/scan_shift.sh $(REVB_RESULTS)/6_final.odb $(ROOT)/build/scan/revb & \
	own port_clocks_revb $(MAKE) --no-print-directory -j 6 port-clocks CHECK_DB=$(REVB_RESULTS)/6_final.odb \
	  PORT_CLOCK_SDC=$(ROOT)/constraints/revb PORT_CLOCK_TAG=revb- & \
	own antenna_strict_revb $(MAKE) --no-print-directory antenna-strict VARIANT=revb & \
	signoff run signoff/maa_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(REVB_OUT) 2>&1 | tee $(CHECKS)/maa_revb.log; \
	grep -q "^SIGNOFF PASS" $(CHECKS)/maa_revb.log || status=1; \
	wait; \
	for name in $(REVB_CHECKS); do \
	  rc=$$(cat $(CHECKS)/$$name.rc 2>/dev/null || echo missing); \
	  echo "$$name: exit $$rc, log $(CHECKS)/$$name.log: $$(tail -n 1 $(CHECKS)/$$name.log)"; \
	  test "$$rc" = 0 || status=1; \
	done; \
	tail -n 1 $(CHECKS)/maa_revb.log; \
	exit $$status
