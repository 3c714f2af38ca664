# ------------------------------------------------------------------
# port_vt.tcl : SLVT cells on the reset input paths
# ------------------------------------------------------------------

# The reset inputs reach the first register of their synchroniser
# through the input buffer, an inverter and hold buffers only. Their
# window is narrow: setup at SS takes the 900 ps input budget and both
# clocks' 5% derates, and hold at FF needs the same path long enough.
# The RVT hold buffers that repair picks are about 2.6 times slower at
# SS than at FF, and the SLVT ones about 2.0 times, so each RVT cell
# turned SLVT gives back more setup at SS than it takes hold at FF (on
# run 21's clock tree, 12 ps against 3 ps a buffer). Sourced by the
# routed repair; every flavour of a cell shares one layout, so no wire
# changes.

# Cells from an input port to the first register, through single
# fan-out buffers and inverters
proc port_chain {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port_vt: no port $port"
    }
    set chain {}
    set net [$bterm getNet]
    while {1} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} {
            break
        }
        set inst [[lindex $sinks 0] getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            break
        }
        lappend chain [$inst getName]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    return $chain
}

# Setup slack at the slow corner and hold slack at the fast corner, in
# ps, of the worst paths from a port
proc port_slacks {port} {
    # Each search frees the path ends of the one before, so each slack is
    # read before the next search
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
            error "port_vt: no timed path from $port"
        }
        lappend slacks [get_property $path slack]
    }
    return $slacks
}

# Turns the chain's cells SLVT one at a time, from the register back to
# the port, while setup at SS misses, and keeps each only if hold at FF
# stays at hold_floor ps or more
proc port_chains_to_slvt {ports hold_floor} {
    foreach port $ports {
        set chain [port_chain $port]
        lassign [port_slacks $port] setup hold
        set before [format "setup %.1f ps, hold %.1f ps" $setup $hold]
        set swapped 0
        foreach name [lreverse $chain] {
            if {$setup >= 0} {
                break
            }
            set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base]} {
                continue
            }
            set slvt [lindex [get_lib_cells -quiet */${base}_SL] 0]
            if {$slvt eq ""} {
                continue
            }
            replace_cell [get_cells $name] $slvt
            lassign [port_slacks $port] new_setup new_hold
            if {$new_hold < $hold_floor || $new_setup <= $setup} {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
                continue
            }
            set setup $new_setup
            set hold  $new_hold
            incr swapped
        }
        puts [format "port_vt: %s, %d cells on the path, %d turned SLVT: %s before, setup %.1f ps, hold %.1f ps after" \
                  $port [llength $chain] $swapped $before $setup $hold]
    }
}
