yosys -import
source grade3/grade3.tcl
source flow/block.tcl

set top riverain_dfe
set build $::env(BUILD)
set kit $::env(KIT)
grade3::configure -srams $block_srams -kit $kit
set slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set srams {}
foreach sram $grade3::srams {
    lappend srams [grade3::lib_path $kit $sram]
}
file mkdir $build

# Kept out of mapping: clock, delay, scan, latch, tristate and low-power cells,
# and enable flops, whose scan twin is slow.
set dont_use {
    *__probe* *__lpflow* *__clkbuf* *__clkinv* *__clkdly* *__dlygate* *__dlymetal*
    *__sdf* *__sedf* *__edf* *__dlx* *__dlr* *__dlclkp* *__sdlclkp*
    *__einv* *__ebuf*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# READ
read_liberty -lib $slow
foreach lib $srams {
    read_liberty -lib $lib
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $top

# COARSE
# Every module keeps its level, so that lanes are not merged with each
# other and the synchronizers stay findable by module. Multipliers are
# Booth encoded and adders get parallel-prefix carries.
synth -top $top -run :fine
keep_hierarchy
synth -top $top -flatten -run coarse:fine -booth -noabc -extra-map +/choices/kogge-stone.v
synth -top $top -run fine: -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# REGISTERS
# Flops are named after the register bit they hold, which the scan
# stitching and the equivalence proofs rely on.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $slow {*}$dont_use_args
opt

# LOGIC
# ABC maps for delay, with buffering and sizing, at the slow corner.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $file "set_load 5"
close $file
setundef -zero
abc -liberty $slow {*}$dont_use_args -constr $constraints \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X

# REPORTS
tee -o $build/synth_check.txt check -mapped
set liberty_args [list -liberty $slow]
foreach lib $srams {
    lappend liberty_args -liberty $lib
}
tee -o $build/synth_stat.txt stat -top $top {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
