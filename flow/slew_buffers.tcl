# ------------------------------------------------------------------
# slew_buffers.tcl : buffers on routed nets over the slew limit
# ------------------------------------------------------------------

# repair_design on a routed database sees no extracted wire (EST-0027)
# and falls back to a wire load model, so the nets whose slew comes from
# their routed wire and its vias pass it. Each net that the extracted
# timing shows over the limit gets a buffer at the centre of its loads
# that lie farther from the driver than the median load. For a single
# load the buffer goes halfway.
proc buffer_slow_nets {buffer_cell} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    tee -quiet -variable text {report_check_types -max_slew -violators -max_count 100000}

    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "slew_buffers: pin $name is on no net"
        }
        dict set nets [[$iterm getNet] getName] 1
    }

    set count 0
    foreach name [dict keys $nets] {
        set net    [$block findNet $name]
        set driver ""
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
            puts "slew_buffers: net $name left alone, it has no cell driver or is a clock"
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set ranked {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
        }
        set ranked [lsort -real -index 0 $ranked]
        set far    [lrange $ranked [expr {[llength $ranked] / 2}] end]

        set sum_x 0
        set sum_y 0
        set pins  {}
        foreach entry $far {
            lassign $entry distance x y iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set x [expr {$sum_x / double([llength $far])}]
        set y [expr {$sum_y / double([llength $far])}]
        if {[llength $ranked] == 1} {
            set x [expr {($x + $dx) / 2.0}]
            set y [expr {($y + $dy) / 2.0}]
        }

        incr count
        insert_buffer -buffer_cell $buffer_cell \
            -load_pins   $pins \
            -location    [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name slew_buffer_$count \
            -net_name    slew_net_$count
        puts [format "slew_buffers: net %s, %d of %d loads behind slew_buffer_%d at (%.1f, %.1f)" \
            $name [llength $far] [llength $ranked] $count [expr {$x / $units}] [expr {$y / $units}]]
    }
    return $count
}
