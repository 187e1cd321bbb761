# ORFS design configuration of maa
export MAA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = maa
export DESIGN_NICKNAME = maa
export PLATFORM = ihp-sg13g2
export SKIP_REPORT_METRICS = 1

# sources and constraints
MAA_RTL ?= $(MAA_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(MAA_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
# The flow reads func.sdc with both test controls free, so that scan_en and the shift paths are repaired.
export SDC_FILE = $(MAA_ROOT)/constraints/flow.sdc
export MAA_SDC_FLOW = $(MAA_ROOT)/constraints/flow.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MAA_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MAA_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MAA_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MAA_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MAA_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(MAA_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast typ
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_SCRIPT = $(MAA_ROOT)/flow/synth.tcl
export ABC_AREA = 1
export SYNTH_MEMORY_MAX_BITS = 16384
export ABC_CLOCK_PERIOD_IN_PS = 9615
export MAA_CLOCK_GATE_MIN_BITS = 4
export SYNTH_KEEP_MODULES = maa_ahb maa_regs maa_sequencer maa_capture maa_frontend maa_mac maa_sync \
                            maa_detector maa_fit maa_result maa_mbist

# floorplan
export PRE_FLOORPLAN_TCL = $(MAA_ROOT)/flow/netlist.tcl
export REMOVE_ABC_BUFFERS = 1
# The netlist step shares tie cells among eight loads each (flow/ties.tcl).
export SKIP_REPAIR_TIE_FANOUT = 1
# The outline is fixed at the figure of RTL freeze (53% starting utilization of the frozen netlist, 2:1, 10 um
# margin), so that a change of synthesis cannot move the outline that chip integration plans with.
export DIE_AREA = 0 0 3577.98 1798.99
export CORE_AREA = 10 10 3567.98 1788.99
# The macro and pin script runs as the footprint hook, because ORFS then keeps the pins where the script put them.
# The kit's pad views, which that hook would load too, are left out.
export FOOTPRINT_TCL = $(MAA_ROOT)/flow/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export TAPCELL_TCL = $(MAA_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(MAA_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MAA_ROOT)/flow/supply_check.tcl
export MAKE_TRACKS = $(MAA_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(MAA_ROOT)/flow/fastroute.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Routability-driven global placement: with the add-compare-select of one carry chain the global route of the clock
# tree database needed 17 extra iterations to clear its overflow, at the register file's flops below the south-east
# corner of the fourth capture memory (x 800 to 1400 um, y 1000 to 1200 um), and after the repair at global routing
# had put 400 buffers in, the incremental route stopped on congestion (GRT-0116) there (run acs-carry-save).
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MAA_ROOT)/flow/stitch.tcl

# repair margins of every stage from placement on
# The first pass met the flow's own slew and capacitance estimates and then missed sign-off's on 250 and 32 pins.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Settings read only from the clock tree on, and from global routing on, are kept apart, so that a change there
# rebuilds only the stages that read them.
include $(MAA_ROOT)/flow/config_cts.mk
include $(MAA_ROOT)/flow/config_route.mk
