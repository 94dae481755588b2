# Synthesis of one kit's netlist, hierarchy kept
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source [file dirname [info script]]/$::env(SYNTH_KIT).tcl

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells and macros
read_liberty -lib $cell_liberty {*}$macro_liberty

# Elaboration
read_slang --top $top --keep-hierarchy --ignore-assertions \
  --threads $::env(SYNTH_THREADS) {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Generic synthesis
# Wide adders are mapped to Kogge-Stone trees, and the kit's full-adder map
# and Yosys's own ABC pass are left out. With the stock settings the
# interpolator's product sum took 34.5 ns at the slow corner.
synth -top $top -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:check -noabc
opt -purge

# Flops named after their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# Mapping
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script [file dirname [info script]]/abc.script -liberty $cell_liberty {*}$dont_use_args \
  -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports and netlist
set liberty_args {}
foreach file [concat $cell_liberty $macro_liberty] {
  lappend liberty_args -liberty $file
}
tee -o $out/synth_check.txt check -mapped -assert
tee -o $out/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
