# ------------------------------------------------------------------
# eco.tcl : otc late change on the routed database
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

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_dont_use $::env(DONT_USE_CELLS)

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $::env(REPORT_DIR)
set eco_label  eco

# Procedures that both rounds share
source flow/eco_common.tcl
eco_wire_rc

if {![grt::have_routes]} {
    error "eco: the database holds no global route"
}

proc report_modes {label} {
    report_corners "$label func"
    read_shift_sdc
    report_corners "$label shift"
    read_sdc $::env(FUNC_SDC)
}

# ==================================================================
# Timing of the signed-off database
# ==================================================================

# The kit has one set of extraction rules, read once for each corner.
# The constraints are read again, so that the port budgets' reference
# registers are chosen on the extracted tree, as in the final stage.
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
read_sdc $::env(FUNC_SDC)
report_modes "start"

# ==================================================================
# State before the change
# ==================================================================

remove_fillers
set cells_before [cell_states]
set nets_before  [net_states]

global_route -start_incremental

# ==================================================================
# Netlist edits
# ==================================================================

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: cell $name ($master) could not be made"
    }
}

proc eco_place {name x y} {
    set cell [[ord::get_db_block] findInst $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

proc eco_iterm {name pin} {
    set cell [[ord::get_db_block] findInst $name]
    if {$cell eq "NULL"} {
        error "eco: no cell $name"
    }
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

proc eco_connect {name pin net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    set iterm [eco_iterm $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_take_loads {from to} {
    set block [ord::get_db_block]
    set old   [$block findNet $from]
    set new   [$block findNet $to]
    set loads {}
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new
    }
}

proc eco_remove {name} {
    set cell [[ord::get_db_block] findInst $name]
    lappend ::removed [list $name [[$cell getMaster] getName] "register not in the new netlist"]
    odb::dbInst_destroy $cell
}

# A new clock net, as the tree's nets are
proc eco_clock_net {name} {
    [[ord::get_db_block] findNet $name] setSigType CLOCK
}

set removed {}
source $::env(EDITS_TCL)
puts "eco: [llength $eco_cells] cells added from [file tail $::env(EDITS_TCL)]"

# Cells left without loads go, from the nets that the edits left behind
# back to the registers. Sequential cells, clock gates and macros stay.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set work {}
foreach name $eco_seeds {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend work $net
    }
}
while {[llength $work] > 0} {
    set net  [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[loads $net] > 0} {
        continue
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source eq "NULL" || [$source isBlock] || [[$source getMaster] isSequential]
        || [string match "ICG*" [[$source getMaster] getName]]} {
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$source getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [loads [$iterm getNet]] > 0} {
            set live 1
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    if {$live} {
        continue
    }
    lappend removed [list [$source getName] [[$source getMaster] getName] "no loads after the change"]
    odb::dbInst_destroy $source
    lappend work {*}$inputs
}

# Nets that the edits and the sweep left without pins go too
set nets_removed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0
        && (![dict exists $nets_before $name] || [llength [dict get $nets_before $name]] > 0)} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts "eco: [llength $removed] cells removed, $nets_removed nets without pins removed"

set channel [open $report_dir/removed.txt w]
foreach entry $removed {
    puts $channel [join $entry "\t"]
}
close $channel

# ==================================================================
# Placement of the new cells
# ==================================================================

legalize

# ==================================================================
# Timing repair of the changed logic
# ==================================================================

estimate_changed "edits" $::env(START_SPEF)

# Only new cells, cells with a changed endpoint, the start cells on
# rewired nets, and nets that are new or have new pins may change, so
# the repair keeps to the changed logic.
# A hold buffer goes in front of an endpoint, which the repair refuses
# on a cell that it may not touch.
set end_cells {}
foreach end $eco_ends {
    dict set end_cells [lindex $end 0] 1
}

# The start cells on a net that gained or lost pins may change as well,
# so that the repair can size the drivers of the nets that now reach the
# new logic (run 25 freed them in its second round only). A start cell
# that its new size moves is listed in eco.rpt and in the frozen
# exceptions.
set boundary 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $nets_before $name]
        || [dict get $nets_before $name] eq [net_terminals $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isBlock] && [dict exists $cells_before [$inst getName]]
            && ![dict exists $end_cells [$inst getName]]} {
            dict set end_cells [$inst getName] 1
            incr boundary
        }
    }
}
puts "eco: $boundary start cells on rewired nets may change"

proc free_cell {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::cells_before $name] || [dict exists $::end_cells $name]}]
}
proc free_net {net} {
    set name [$net getName]
    return [expr {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_terminals $net]}]
}

# Every other endpoint is set false while the repair runs
set end_pins   [changed_end_pins $eco_ends $eco_end_ports]
set other_ends [other_endpoints $end_pins]
set_false_path -to $other_ends
puts "eco: [dict size $end_pins] changed endpoints, [llength $other_ends] others set false"

# Pin slacks come in the constraints' unit, ps
proc report_ends {label} {
    foreach {name pin} $::end_pins {
        puts [format "eco: %-16s end %-60s setup %8.1f ps  hold %8.1f ps" $label $name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}

report_corners "changed func"
report_ends "changed func"

hold_unchanged
repair_passes $::env(START_SPEF) $::env(ECO_REPAIR_PASSES)
report_ends "repaired func"

# ==================================================================
# Route of the changed nets
# ==================================================================

route_changed
