yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)

# LIBRARIES
# Cells and macros are read as black boxes with their Liberty areas.
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SS_LIBS) {
  lappend liberty -liberty $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Adders stay generic (no FA/HA map) and ABC runs once, after flop mapping, for delay.
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :fine
synth -flatten -top $design -noabc -run fine:
chformal -remove
delete t:\$print

# Flops take the name of the register they drive, which keeps equivalence simple.
yosys rename -wire
opt -purge

# FLOPS
dfflibmap -liberty $::env(SS_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# COMBINATIONAL MAPPING
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell [lindex $::env(PORT_BUFFER) 0]"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_DIR)/scripts/abc.script {*}$liberty {*}$dont_use -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PORT_BUFFER)

# REPORTS
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
