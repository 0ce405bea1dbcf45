# ============================================================================
# synth.tcl : yosys synthesis with clock gates and LVT mapping
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set top         $::env(DESIGN_NAME)
set gate_cell   ICGx1_ASAP7_75t_L
set scan_enable scan_en

# ----------------------------------------------------------------------------
# Wrapper clock gates
# ----------------------------------------------------------------------------

# Every hrd_clock_gate becomes one kit ICG cell, with its test enable kept.
techmap -map $::env(HRD_FLOW_DIR)/scripts/hrd_clock_gate_map.v t:hrd_clock_gate
select -assert-none t:hrd_clock_gate
hierarchy -top $top

# ----------------------------------------------------------------------------
# Register copies
# ----------------------------------------------------------------------------

# The stall and reset register copies are loaded from the same logic, and
# synthesis would merge them into one register that serves the whole die.
# They are split into single-bit flops early and kept, since width
# reduction folds equal bits of one register even when it is marked keep.
yosys proc
set copies {w:stall_*_q* w:core_reset_*_q w:reset_q %u %u}
simplemap {*}$copies %ci1 t:\$*dff* %i
setattr -set keep 1 {*}$copies %ci1 t:\$_*DFF* %i
select -assert-min 2 w:stall_*_q* %ci1 t:\$_*DFF* %i
select -assert-min 4 w:core_reset_*_q %ci1 t:\$_*DFF* %i
select -assert-min 4 w:reset_q %ci1 t:\$_*DFF* %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gates from register enables
# ----------------------------------------------------------------------------

# Groups of fewer than four registers keep their enable multiplexers,
# because a gate costs more than it saves there.
#
# A gate latches its enable while its clock is low, and it sits above the
# leaf buffers, so its clock pin sees the edge some 200 ps before the
# registers that it clocks. An input's delay counts from the port
# registers' leaf clock, so an enable that comes from an input port through
# logic alone loses that time at the gate (the s_base beat registers'
# gates were the worst setup paths of runs 029, 031 and 034). Registers
# whose enable comes from an input port that way keep their enable
# multiplexers and are clocked at the leaves: their enables are unmapped
# before the pass, which gates only whole modules.
set stop_types {}
foreach kind {DFF_ DFFE_ SDFF_ SDFFE_ SDFFCE_ DLATCH_ ALDFF_ ALDFFE_ DFFSR_ DFFSRE_} {
  foreach suffix {N P NN NP PN PP NN0 NN1 NP0 NP1 PN0 PN1 PP0 PP1
                  NN0N NN0P NN1N NN1P NP0N NP0P NP1N NP1P
                  PN0N PN0P PN1N PN1P PP0N PP0P PP1N PP1P
                  NNN NNP NPN NPP PNN PNP PPN PPP
                  NNNN NNNP NNPN NNPP NPNN NPNP NPPN NPPP
                  PNNN PNNP PNPN PNPP PPNN PPNP PPPN PPPP} {
    lappend stop_types "-\$_${kind}${suffix}_"
  }
}
lappend stop_types -ICGx1_ASAP7_75t_L -ICGx2_ASAP7_75t_L -fakeram_256x128 -fakeram7_256x32
yosys select -set port_cone i:* %co*:[join $stop_types :]
yosys select -set port_enabled @port_cone %co1:+\[E\] t:\$_*FF*E_* %i
yosys select -assert-min 1 @port_enabled
tee -o $::env(REPORTS_DIR)/synth_port_enables.txt select -list @port_enabled %co1:+\[Q\] w:* %i
dffunmap -ce-only @port_enabled
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size 4

# The inferred gates' SE pins join scan_en, so shift clocks every register.
yosys cd $top
foreach cell [tee -q -s result.string select -list t:$gate_cell] {
  yosys connect -port [lindex [split $cell /] end] SE $scan_enable
}
yosys cd ..

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

# Mapping uses LVT only, and the resizer may move paths to SLVT later.
set lvt_libs {}
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match *_LVT_* [file tail $lib]]} {
    lappend lvt_libs $lib
    lappend map_libs -liberty $lib
  } elseif {[string match *fakeram* [file tail $lib]]} {
    lappend map_libs -liberty $lib
  }
}
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R *_ASAP7_75t_SL] {
  lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $lvt_libs *SEQ_LVT*]

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

abc -script $abc_script {*}$map_libs {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
