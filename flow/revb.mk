# Revision B: the ECO on the routed revision A database, and the hand-off views

.PHONY: revb views views-a views-b

# Revision B in two stages, each against sign-off's extraction of the database that it repairs:
# 1. eco/revb.tcl reads revision A's trim database and writes the variant revb_eco (hold at 60 ps, transition at
#    0.8 ns, setup kept, two routing passes), then its final report and GDS;
# 2. sign-off extracts revb_eco (build/signoff/revb-eco), the strict antenna check reads its GDS meanwhile, and the trim
#    ECO (flow/eco_trim.tcl, under B's SDC) repairs its last setup, transition and capacitance misses and puts a
#    diode at each gate that the antenna check flags, into the variant revb, B's layout.
# Each stage is kept when its inputs are unchanged in content (scripts/closure_stamp.sh, stages revb_eco and revb).
# REVB_SPEF may name a sign-off run's parasitics folder of revision A's trim database (build/signoff/maa/parasitics).
# Left empty, sign-off extracts revision A's trim database in a run of its own (build/signoff/revb-reva), so that the
# ECO repairs against sign-off's wire terms.
REVB_SPEF ?=
REVB_RESULTS := $(WORK)/results/ihp-sg13g2/maa/revb
REVB_ECO_RESULTS := $(WORK)/results/ihp-sg13g2/maa/revb_eco
REVB_REVA_OUT := build/signoff/revb-reva
REVB_ECO_OUT := build/signoff/revb-eco
REVB_SDC := $(ROOT)/constraints/revb/flow.sdc
REVB_ANTENNA := $(REVB_ECO_RESULTS)/antenna_strict
REVB_PARASITICS := $(if $(REVB_SPEF),$(abspath $(REVB_SPEF)),$(ROOT)/$(REVB_REVA_OUT)/parasitics)
# Revision B's build runs at a fixed REVB_CORES threads, whichever target asks for it, and repeats exactly at that
# count; its routing passes take most of its time and scale with the threads.
REVB_CORES ?= 14
revb: NUM_CORES = $(REVB_CORES)
REVB_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) \
            FLOW_VARIANT=revb_eco SDC_FILE=$(REVB_SDC) MAA_SDC_FLOW=$(REVB_SDC)
revb:
	test -s $(WORK)/results/ihp-sg13g2/maa/trim/6_final.odb
	if ! scripts/closure_stamp.sh check $(ROOT) $(WORK) revb_eco; then \
	  set -o pipefail; \
	  rm -f $(REVB_ECO_RESULTS)/6_1_fill.odb $(REVB_ECO_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_1_fill.odb \
	    $(REVB_RESULTS)/6_final.odb && \
	  $(if $(REVB_SPEF),true,mkdir -p $(CHECKS) && \
	    signoff run signoff/maa.toml -D variant=trim --only parasitics -j $(SIGNOFF_JOBS) --out $(REVB_REVA_OUT) 2>&1 \
	    | tee $(CHECKS)/revb_reva.log) && \
	  ls $(REVB_PARASITICS)/*.spef && \
	  $(REVB_MAKE) run RUN_SCRIPT=$(ROOT)/eco/revb.tcl RUN_LOG_NAME_STEM=6_0_revb MAA_REVB_SPEF=$(REVB_PARASITICS) && \
	  test -s $(REVB_ECO_RESULTS)/6_1_fill.odb && \
	  cp $(REVB_ECO_RESULTS)/6_1_fill.sdc $(REVB_ECO_RESULTS)/6_final.sdc && \
	  $(REVB_MAKE) do-6_report do-gds && \
	  scripts/closure_stamp.sh record $(ROOT) $(WORK) revb_eco; \
	fi
	if ! scripts/closure_stamp.sh check $(ROOT) $(WORK) revb; then \
	  set -o pipefail; mkdir -p $(CHECKS); \
	  rm -f $(REVB_RESULTS)/6_1_fill.odb $(REVB_RESULTS)/6_final.odb && \
	  { bash scripts/antenna_strict.sh $(REVB_ECO_RESULTS)/6_final.gds maa $(REVB_ANTENNA) keep > $(CHECKS)/revb_antenna.log 2>&1 \
	    & antenna=$$!; }; \
	  signoff run signoff/maa.toml -D variant=revb_eco --only parasitics -j $(SIGNOFF_JOBS) --out $(REVB_ECO_OUT) 2>&1 \
	    | tee $(CHECKS)/revb_eco.log && \
	  ls $(REVB_ECO_OUT)/parasitics/*.spef && \
	  { wait $$antenna || true; } && tail -n 3 $(CHECKS)/revb_antenna.log && \
	  python3 scripts/antenna_count.py --points $(REVB_ANTENNA)/points.txt $(REVB_ANTENNA)/antenna.lyrdb && \
	  $(MAKE) --no-print-directory eco ECO_FROM=revb_eco ECO_VARIANT=revb ECO_SPEF=$(ROOT)/$(REVB_ECO_OUT)/parasitics \
	    ECO_SCRIPT=$(ROOT)/flow/eco_trim.tcl SDC_FILE=$(REVB_SDC) MAA_SDC_FLOW=$(REVB_SDC) \
	    MAA_ANTENNA_POINTS=$(REVB_ANTENNA)/points.txt && \
	  test -s $(REVB_RESULTS)/6_final.odb && \
	  scripts/closure_stamp.sh record $(ROOT) $(WORK) revb; \
	fi
	test -s $(REVB_RESULTS)/6_final.odb

# Views of revision A (variant trim, after the closure ECO) and revision B (variant revb) under build/views/A and
# build/views/B: GDS, abstract LEF, Liberty at each corner, netlist, parasitics at each corner, and the SDC of each mode.
# Every part runs in an openroad session of its own, each Liberty corner too (flow/views.tcl).
VIEWS := $(ROOT)/build/views
VIEW_CORNERS := slow typ fast
VIEW_FILES := maa.gds maa.lef maa.v func.sdc shift.sdc $(foreach corner,$(VIEW_CORNERS),maa_$(corner).lib maa_$(corner).spef)
view_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) \
           FLOW_VARIANT=$(2) run RUN_SCRIPT=$(ROOT)/flow/views.tcl MAA_VIEW_DB=$(WORK)/results/ihp-sg13g2/maa/$(2)/6_final.odb \
           MAA_VIEW_DIR=$(VIEWS)/$(1)

# one revision's views: folder, variant, folder of the mode SDCs
define views_of
	test -s $(WORK)/results/ihp-sg13g2/maa/$(2)/6_final.odb
	test -s $(WORK)/results/ihp-sg13g2/maa/$(2)/6_final.gds
	rm -rf $(VIEWS)/$(1)
	mkdir -p $(VIEWS)/$(1)
	cp $(WORK)/results/ihp-sg13g2/maa/$(2)/6_final.gds $(VIEWS)/$(1)/maa.gds
	$(call view_run,$(1),$(2)) MAA_VIEW=spef RUN_LOG_NAME_STEM=views_spef
	$(call view_run,$(1),$(2)) MAA_VIEW=lef RUN_LOG_NAME_STEM=views_lef
	$(call view_run,$(1),$(2)) MAA_VIEW=netlist CORNERS=slow RUN_LOG_NAME_STEM=views_netlist
	for corner in $(VIEW_CORNERS); do \
	  $(call view_run,$(1),$(2)) MAA_VIEW=liberty CORNERS=$$corner MAA_VIEW_SDC=$(3)/func.sdc \
	    RUN_LOG_NAME_STEM=views_liberty_$$corner || exit 1; \
	done
	for mode in func shift; do \
	  $(call view_run,$(1),$(2)) MAA_VIEW=sdc CORNERS=slow MAA_VIEW_SDC=$(3)/$$mode.sdc MAA_VIEW_MODE=$$mode \
	    RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
endef

views: views-a views-b
	@missing=0; for revision in A B; do for file in $(VIEW_FILES); do \
	  if [ ! -s $(VIEWS)/$$revision/$$file ]; then echo "views: $$revision/$$file is missing or empty"; missing=1; fi; \
	done; done; test $$missing -eq 0
	@echo "views: $(words $(VIEW_FILES)) views each of revisions A and B in $(VIEWS)"

views-a:
	$(call views_of,A,trim,$(ROOT)/constraints)

views-b:
	$(call views_of,B,revb,$(ROOT)/constraints/revb)
