# ------------------------------------------------------------------
# abstract.tcl : otc LEF abstract for integration
# ------------------------------------------------------------------

read_db $::env(INPUT_ODB)

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# The bloated obstructions stop short of the die's east edge (run 22:
# x = 306.18 um of 308.34), which would leave a 2.16 um strip open to chip
# routes along the block. Each one is widened to the die.
set die   [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set box   [format "%g %g %g %g" [expr {double([$die xMin]) / $scale}] [expr {double([$die yMin]) / $scale}] \
               [expr {double([$die xMax]) / $scale}] [expr {double([$die yMax]) / $scale}]]

set channel [open $::env(OUTPUT_LEF)]
set lines   [split [read $channel] "\n"]
close $channel

set inside  0
set widened 0
set output  {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)\S+\s+\S+\s+\S+\s+\S+\s*;} $line -> head]} {
        set line "$head$box ;"
        incr widened
    }
    lappend output $line
}
if {$widened == 0} {
    error "abstract: no obstruction found in $::env(OUTPUT_LEF)"
}

set channel [open $::env(OUTPUT_LEF) w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "abstract: $widened obstructions widened to the die, $box"
