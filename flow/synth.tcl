# Synthesis of maa, with a clock gate inferred on every register bank's enable
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse, flat or per unit
# The frontend makes a module of every instance, so a unit is found as the module name followed by its instance path.
# Each memory wrapper keeps its own module, because flat synthesis would merge the equal request registers of all
# wrappers into one flop that then drives every macro across the die.
setattr -mod -set keep_hierarchy 1 maa_sram_*
if { $::env(SYNTH_HIERARCHICAL) } {
  foreach module $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
  }
}
# Booth-encoded multipliers
# They take 29% of the cells off the multiplier lanes (run synthesis-options).
synth -top $::env(DESIGN_NAME) -flatten -booth -run :coarse
yosys proc
check
flatten
# The detector's word_address has no reset and is always written 64 plus a five-bit symbol index, so its bit 6 is
# loaded with a constant 1; opt_dff would replace that flop by the constant and leave u_survivor_0.addr_q[6]
# without the RTL register that feeds it (run keep-register). A zero initial value keeps the flop through the
# optimizations; it is taken off again before mapping, so the flop that is mapped has no initial value.
setattr -set init 8'b00000000 w:u_detector.word_address
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt

# small arrays
# Arrays stay as many words as the RTL has, and a register that indexes one stays out of its read port, because a
# widened array or a merged register gives flops without the RTL's register names.
memory -nomap -nordff -nowiden
opt_clean

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
# Each flip-flop takes the name of the register bit that it holds, so that the layout's registers pair with the
# RTL's by name: single-bit nets first, then the flops named after the net that each drives. Tcl's own rename
# hides the Yosys command of that name.
splitnets
yosys rename -wire t:*DFF*
opt -purge
setattr -unset init w:u_detector.word_address*

# clock gates
# The test enable is tied low here and moved to scan_en in the scan step, because scan_en is a port that synthesis
# would otherwise treat as an ordinary fanout of thousands.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(MAA_CLOCK_GATE_MIN_BITS)

# flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
