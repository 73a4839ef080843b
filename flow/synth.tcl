yosys -import

set top $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# libraries
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# elaborate
read_slang -D SYNTHESIS --top $top -G BUTTERFLY_UNITS=$::env(BUTTERFLY_UNITS) \
  --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
# adders go through $lcu into a Kogge-Stone prefix network, and the
# stock full-adder chain map is never run, because ripple carries miss
# 1 GHz at SS
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# register names
# flops are renamed after their output wires so that the netlist keeps
# the RTL register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops
# DFFHQx4 is the only flop with a Q output and has no scan twin, so it
# is barred and flops land on DFFHQN, which the scan step swaps for SDFH
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

# logic
setundef -zero
set constraints $build/synth/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
# the platform's speed script has no delay target, so ABC relaxed every
# path to the longest one it mapped; Yosys's own script maps each cone
# against the target, which leaves room for wires and the clock tree
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(ABC_DELAY_PS)

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
check -assert -mapped

tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
