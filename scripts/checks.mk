# The project's own checks of revision A and B databases
CHECKS_BAD :=

REVA_DB ?= $(WORK)/results/ihp-sg13g2/maa/trim/6_final.odb
REVB_DB ?= $(WORK)/results/ihp-sg13g2/maa/revb/6_final.odb
HOLD_BAR ?= 8

.PHONY: check-eco-counts check-hold-share check-macros check-eco-counts-bad check-hold-share-bad check-macros-bad

# ECO size, hold buffers and macros of revision B against revision A
check-eco-counts:
	MAA_BASE_DB=$(REVA_DB) MAA_ECO_DB=$(REVB_DB) $(OPENROAD) $(ROOT)/scripts/eco_counts.tcl

check-hold-share:
	MAA_DB=$(REVB_DB) MAA_HOLD_BAR=$(HOLD_BAR) $(OPENROAD) $(ROOT)/scripts/hold_share.tcl

check-macros:
	MAA_BASE_DB=$(REVA_DB) MAA_ECO_DB=$(REVB_DB) $(OPENROAD) $(ROOT)/scripts/macros_unchanged.tcl

# Each check must pass the placed design against itself and refuse a copy of it with one fault.
CHECKS_BAD += check-eco-counts-bad check-hold-share-bad check-macros-bad

check-eco-counts-bad:
	mkdir -p $(WORK)/tests
	MAA_BASE_DB=$(PLACED) MAA_ECO_DB=$(PLACED) $(OPENROAD) $(ROOT)/scripts/eco_counts.tcl \
	  > $(WORK)/tests/eco_counts_good.log 2>&1 || (tail -n 1 $(WORK)/tests/eco_counts_good.log; false)
	MAA_BAD_DB=$(WORK)/tests/resized_cells.odb $(OPENROAD) $(ROOT)/tests/cases/revb/resized_cells.tcl
	! MAA_BASE_DB=$(PLACED) MAA_ECO_DB=$(WORK)/tests/resized_cells.odb $(OPENROAD) $(ROOT)/scripts/eco_counts.tcl \
	  > $(WORK)/tests/resized_cells.log 2>&1
	grep -q "^eco_counts: FAIL added or resized [0-9]* (4\.[0-9]*%, at most 3%)" $(WORK)/tests/resized_cells.log

check-hold-share-bad:
	mkdir -p $(WORK)/tests
	MAA_DB=$(PLACED) MAA_HOLD_BAR=$(HOLD_BAR) $(OPENROAD) $(ROOT)/scripts/hold_share.tcl \
	  > $(WORK)/tests/hold_share_good.log 2>&1 || (tail -n 1 $(WORK)/tests/hold_share_good.log; false)
	MAA_BAD_DB=$(WORK)/tests/hold_buffers.odb $(OPENROAD) $(ROOT)/tests/cases/revb/hold_buffers.tcl
	! MAA_DB=$(WORK)/tests/hold_buffers.odb MAA_HOLD_BAR=$(HOLD_BAR) $(OPENROAD) $(ROOT)/scripts/hold_share.tcl \
	  > $(WORK)/tests/hold_buffers.log 2>&1
	grep -q "^hold_share: FAIL [0-9]* hold buffers, .* 9\.[0-9]*% of standard-cell area" $(WORK)/tests/hold_buffers.log

check-macros-bad:
	mkdir -p $(WORK)/tests
	MAA_BASE_DB=$(PLACED) MAA_ECO_DB=$(PLACED) $(OPENROAD) $(ROOT)/scripts/macros_unchanged.tcl \
	  > $(WORK)/tests/macros_good.log 2>&1 || (tail -n 1 $(WORK)/tests/macros_good.log; false)
	MAA_BAD_DB=$(WORK)/tests/moved_macro.odb $(OPENROAD) $(ROOT)/tests/cases/revb/moved_macro.tcl
	! MAA_BASE_DB=$(PLACED) MAA_ECO_DB=$(WORK)/tests/moved_macro.odb $(OPENROAD) $(ROOT)/scripts/macros_unchanged.tcl \
	  > $(WORK)/tests/moved_macro.log 2>&1
	grep -q "^macros_unchanged: FAIL 1 of the 10 macros" $(WORK)/tests/moved_macro.log

# The add-compare-select unit against its plain form (scripts/acs_equiv.sh), and a faulty copy refused: the RTL with
# the second carry-save stage's lowest carry bit at 0 instead of 1, so that its difference is one short
.PHONY: check-acs check-acs-bad
check-acs:
	mkdir -p $(WORK)/tests
	bash $(ROOT)/scripts/acs_equiv.sh $(ROOT)/rtl/maa_acs.sv $(WORK)/tests/acs_equiv.log

CHECKS_BAD += check-acs-bad
check-acs-bad:
	mkdir -p $(WORK)/tests
	sed "s/operand_d\[METRIC_W-2:0\]), 1'b1};/operand_d[METRIC_W-2:0]), 1'b0};/" $(ROOT)/rtl/maa_acs.sv \
	  > $(WORK)/tests/acs_dropped_carry.sv
	! cmp -s $(ROOT)/rtl/maa_acs.sv $(WORK)/tests/acs_dropped_carry.sv
	! bash $(ROOT)/scripts/acs_equiv.sh $(WORK)/tests/acs_dropped_carry.sv $(WORK)/tests/acs_dropped_carry.log \
	  > $(WORK)/tests/acs_dropped_carry.out 2>&1
	grep -q "^acs_equiv: FAIL .*acs_dropped_carry.sv differs from the reference" $(WORK)/tests/acs_dropped_carry.out
