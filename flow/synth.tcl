# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of the MME for ORFS
# ----------------------------------------------------------------------
# ORFS runs this as SYNTH_SCRIPT on its canonicalized RTLIL. The preamble
# gives lib_args, lib_dont_use_args and abc_args.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# DFFHQx4 is the only flop with Q, and it has no scan twin. The platform
# resets DONT_USE_CELLS, so the cell is barred here for every stage below.
lappend lib_dont_use_args -dont_use DFFHQx4_ASAP7_75t_*
lappend abc_args -dont_use DFFHQx4_ASAP7_75t_*

# ======================================================================
# Clock gates
# ======================================================================

# mme_icg holds a latch model for simulation. Every copy of it, which the
# front end names apart, is swapped for a module that holds only the kit's
# integrated clock gate, so each gate is one cell.
set icg_file $::env(OBJECTS_DIR)/mme_icg_cell.v
set icg_channel [open $icg_file w]
puts $icg_channel {module mme_icg_cell (input clk, input enable, input test_enable, output gated_clk);
  ICGx1_ASAP7_75t_R u_cell (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule}
close $icg_channel
read_verilog $icg_file

set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach module [lsearch -all -inline -glob $modules {mme_icg$*}] {
  chtype -map $module mme_icg_cell
}

hierarchy -check -top $::env(DESIGN_NAME)

# ======================================================================
# Generic synthesis
# ======================================================================

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -run :fine {*}$synth_args

# Memories in flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# ======================================================================
# Flops
# ======================================================================

# Register names
# Each flop takes the name of the register bit that it drives, so that the
# equivalence proofs can pair registers by name.
# Tcl's own rename hides the Yosys command of that name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero

# ======================================================================
# Logic mapping
# ======================================================================

log_cmd abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ======================================================================
# Reports and netlist
# ======================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
