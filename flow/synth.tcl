yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)
set kit_copy $::env(KIT_COPY_DIR)
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# kit cells and macros stay black boxes
set cell_libs {}
foreach vt $::env(VT_FLAVORS) {
  set vt_name [string map {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs [glob $kit_copy/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib]
  }
}
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $::env(KIT_LIB_DIR)/$macro.lib
}

# every module keeps its own netlist, so that the lanes keep their own registers
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# generic synthesis: Booth multipliers, carry-save adder trees, Kogge-Stone carry
synth -top $top {*}$::env(SYNTH_OPTIONS) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops from the first threshold voltage, all with a scan twin
set first_vt [string map {L LVT R RVT SL SLVT} [lindex $::env(VT_FLAVORS) 0]]
set seq_lib [glob $kit_copy/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_*.lib]
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# combinational mapping for the period at SS, over all three threshold voltages
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D $::env(SYNTH_PERIOD_PS) -constr $out/abc.constr {*}$abc_libs {*}$dont_use

# clean netlist for OpenROAD
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$::env(TIE_LOW) -hicell {*}$::env(TIE_HIGH)
insbuf -buf BUFx2_ASAP7_75t_L A Y
# the buffers between merged registers' copies take the names of the wires
# they drive: which copy a numbered buffer drove changed from run to run
yosys rename -wire -suffix _alias {c:$auto$insbuf*}
opt_clean -purge
check -assert -mapped -noinit

tee -o $out/reports/stat.txt stat -top $top {*}$abc_libs
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
