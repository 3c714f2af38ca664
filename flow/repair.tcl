# ------------------------------------------------------------------
# repair.tcl : otc hold and slew repair on the routed database
# ------------------------------------------------------------------

# ==================================================================
# Kit, database and constraints
# ==================================================================

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

read_db $::env(INPUT_ODB)

set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

if {![grt::have_routes]} {
    error "repair: the database holds no global route"
}

# Nets that the clock leaves stage left with guides and no wires; this
# stage's detailed route routes them with its own
set leaf_nets {}
set channel [open $::env(LEAVES_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "repair: $name from $::env(LEAVES_NETS) is no net without wire"
    }
    lappend leaf_nets $net
}
close $channel
puts "repair: [llength $leaf_nets] nets of moved clock leaves to route"

# The parasitics come from a session of their own (extract.tcl), and
# the nets without wires get placement estimates (flow/parasitics.tcl).
# The repairs estimate the nets that they make or change.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source flow/parasitics.tcl
read_with_estimates $::env(ROUTED_SPEF) $::env(LEAVES_NETS) $report_dir/parasitics {slow fast}

# The port budgets' reference registers are chosen on the extracted
# tree, as sign-off chooses them, so the constraints come after it
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Scan enable stays free, as at the clock tree
proc read_shift_sdc {} {
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to   [get_ports {scan_out[*]}]
    unset_case_analysis [get_ports scan_en]
    set ::scan_enable_free 1
    read_sdc $::env(SHIFT_SDC)
}

proc report_corners {label} {
    foreach scene {slow fast} {
        set corner [sta::find_scene $scene]
        puts [format "repair: %-14s %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
}

proc report_slew {label} {
    set violators [sta::max_slew_violation_count]
    puts "repair: $label $violators pins over their slew limit"
}

# ==================================================================
# State before the repairs
# ==================================================================

# Master and place of each cell, and the terminals of each net, so that
# the nets whose pins changed can be found afterwards. The three Vt
# flavours of a cell share one layout, so a master is named without its
# flavour, and a swap of flavour reroutes nothing.
proc footprint {inst} {
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} name
    return $name
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set states [$inst getName] [list [footprint $inst] $x $y [$inst getOrient]]
    }
    return $states
}

proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    return [lsort $terminals]
}

set cells_before [cell_states]
set nets_before  {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set nets_before [$net getName] [net_terminals $net]
}

report_corners "routed"
report_slew "routed"

# ==================================================================
# Repairs
# ==================================================================

global_route -start_incremental

# Slew and load on the extracted wires of the far bank pairs
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
source flow/slew_buffers.tcl
set slew_buffers [buffer_slow_nets $::env(SLEW_BUFFER_CELL)]
puts "repair: $slew_buffers slew buffers"

repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_corners "func repaired"

read_shift_sdc
report_corners "shift"
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_corners "shift repaired"
read_sdc $::env(FUNC_SDC)

# The reset inputs' setup at SS, against their hold at FF
source flow/port_vt.tcl
port_chains_to_slvt $::env(SLVT_PORTS) $::env(SLVT_PORT_HOLD_FLOOR)
report_corners "reset paths"

# ==================================================================
# Placement of new and resized cells
# ==================================================================

# Cells that the repairs left alone are locked, so that the legaliser
# moves only the new and resized ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [footprint $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==================================================================
# Nets to route again
# ==================================================================

# A net is routed again when it is new, when its terminals changed, or
# when one of its cells was moved or given another master
set changed_cells {}
set cells_after [cell_states]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}

set dirty {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set reroute [expr {![dict exists $nets_before $name]
                       || [dict get $nets_before $name] ne [net_terminals $net]}]
    if {!$reroute} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set reroute 1
                break
            }
        }
    }
    if {$reroute} {
        lappend dirty $net
    }
}
foreach net $leaf_nets {
    if {[lsearch -exact $dirty $net] < 0} {
        lappend dirty $net
    }
}

# The cells next to a changed one can lose the access points that their
# routed pins had, and the detailed router then stops on them (DRT-1231)
# once it rips one of their nets up. Only after such a stop are their
# nets routed again too, clock nets apart, since every rerouted net
# moves hold slack (run 21 rerouted 5,963 nets and lost 7.8 ps at FF).
proc neighbour_cells {changed margin} {
    set block  [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set found {}
    foreach name [dict keys $changed] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst isPlaced]} {
            continue
        }
        # Within the margin in the cell's row, and overlapping in the rows
        # above and below
        set box [$inst getBBox]
        foreach y [list [$box yMin] [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] \
                extra [list $margin 0 0] {
            if {![dict exists $rows $y]} {
                continue
            }
            set xlo [expr {[$box xMin] - $extra}]
            set xhi [expr {[$box xMax] + $extra}]
            foreach cell [dict get $rows $y] {
                lassign $cell a b other
                if {$b >= $xlo && $a <= $xhi && ![dict exists $changed $other]} {
                    dict set found $other 1
                }
            }
        }
    }
    return $found
}

set no_access_file $::env(NO_ACCESS_PINS)
set neighbours {}
if {[file exists $no_access_file]} {
    set neighbours [neighbour_cells $changed_cells [$block getDbUnitsPerMicron]]
}
set dirty_names {}
foreach net $dirty {
    dict set dirty_names [$net getName] 1
}
set added 0
dict for {name _} $neighbours {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
            || [dict exists $dirty_names [$net getName]]} {
            continue
        }
        dict set dirty_names [$net getName] 1
        lappend dirty $net
        incr added
    }
}
puts "repair: [dict size $neighbours] cells next to changed ones, $added of their nets added"

# Pins that had no access point in an earlier attempt. They are kept by
# pin, since the repairs may give a pin another net.
if {[file exists $no_access_file]} {
    set channel [open $no_access_file]
    foreach pin [lsort -unique [split [string trim [read $channel]] "\n"]] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL"
            || [set net [$iterm getNet]] eq "NULL"} {
            error "repair: pin $pin from $no_access_file is on no net"
        }
        set name [$net getName]
        if {![dict exists $dirty_names $name]} {
            dict set dirty_names $name 1
            lappend dirty $net
        }
        puts "repair: net $name routed again, its pin $pin had no access point before"
    }
    close $channel
}

set destroyed 0
foreach net $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "repair: [dict size $changed_cells] cells new, moved or resized, [llength $dirty] nets to route again, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

set congested 0
if {[file exists $report_dir/congestion.rpt]} {
    set channel [open $report_dir/congestion.rpt]
    set congested [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
puts "repair: $congested congested places after the incremental global route"

# ==================================================================
# Detailed route of the changed nets
# ==================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# On a pin without access point the router stops. Such pins go to a
# file, from which the next attempt (flow/backend.mk) routes their nets
# again as well. The log may not hold the router's last lines yet, so
# the error message is read too.
if {[catch {
    detailed_route \
        -droute_end_iter      $::env(DRT_END_ITERATION) \
        -output_drc           $report_dir/drc.rpt \
        -drc_report_iter_step 10 \
        -verbose              1
} message]} {
    set channel [open $::env(REPAIR_LOG)]
    set text    "[read $channel]\n$message"
    close $channel
    # The log keeps the escapes of the database's names
    set pins {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {[llength $pins] > 0} {
        set channel [open $no_access_file a]
        puts $channel [join [lsort -unique $pins] "\n"]
        close $channel
        puts "repair: [llength [lsort -unique $pins]] pins without access point written to $no_access_file"
    }
    error "repair: detailed route stopped: $message"
}

set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set channel [open $report_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "repair: $markers DRC markers"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "repair: $unrouted unrouted signal nets"

report_design_area

write_db $::env(OUTPUT_ODB)

if {$unrouted > 0} {
    error "repair: $unrouted signal nets have no wire"
}
