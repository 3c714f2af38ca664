# ------------------------------------------------------------------
# synth.tcl : otc synthesis to ASAP7 RVT at the slow corner
# ------------------------------------------------------------------

yosys -import
package require json

set channel [open $::env(DESIGN_JSON)]
set design  [json::json2dict [read $channel]]
close $channel

set top     [dict get $design top]
set out     $::env(SYNTH_DIR)
set flatten $::env(SYNTH_FLATTEN)

# ==================================================================
# Read
# ==================================================================

# Kit cells and SRAMs first, so that the wrappers' instances are black boxes
read_liberty -lib -overwrite {*}$::env(SYNTH_LIBS) {*}$::env(MACRO_LIBS)

set includes {}
foreach dir [dict get $design inc] {
    lappend includes -I $dir
}

read_slang --top $top --keep-hierarchy --ignore-assertions \
    -j $::env(NUM_THREADS) {*}$includes {*}[dict get $design files]

hierarchy -check -top $top

yosys proc

# Register arrays become one register for each entry here. Left to the
# memory pass, they were widened into words (writer_pos by 32), whose
# flops carry other entries' names, so that sign-off paired the wrong
# bits with the RTL.
memory_collect
memory_map

# Bits of a register that drives a kept net are mapped one by one, so
# that wreduce and opt_merge leave its copies apart
select -set kept w:* a:keep %i %ci1 {t:$*dff*} %i
setattr -set keep 1 @kept
simplemap @kept

# ==================================================================
# Generic synthesis
# ==================================================================

# ABC runs once, after flop mapping
set generic [list -top $top -noabc -extra-map +/choices/kogge-stone.v]
if {$flatten} {
    lappend generic -flatten
}
synth {*}$generic

chformal -remove
opt_clean -purge

# Flops take the names of their registers, bit by bit
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ==================================================================
# Technology mapping
# ==================================================================

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

setundef -zero

set liberty {}
foreach file [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    lappend liberty -liberty $file
}

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

# ABC maps for least delay and recovers area only where that costs no
# delay. Given the period (-D 1111), it sized and recovered area against
# its own wire-free estimate, which left the 48-bit PC adders as ripple
# chains up to 450 ps over the period at synthesis.
set script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $script -constr $constraints {*}$liberty {*}$dont_use

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(FEED_BUFFER)

# ==================================================================
# Checks and reports
# ==================================================================

tee -o $out/check.txt check -assert -mapped

# Scan swap needs a twin for every flop, so DFFHQN x1 and x2 are the
# only sequential cells besides the clock gates
select -assert-none t:DFF* t:SDF* %u t:DHL* %u t:DLL* %u t:DFFHQNx1_* t:DFFHQNx2_* %u %d

if {$flatten} {
    tee -o $out/stat.txt stat {*}$liberty
} else {
    tee -o $out/stat.txt stat -top $top {*}$liberty
}

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
