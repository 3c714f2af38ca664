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

if {![grt::have_routes]} {
    error "eco: the database holds no global route"
}

# Scan enable stays free, as in the flow's repairs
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
        puts [format "eco: %-16s %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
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

# The three Vt flavours of a cell share one layout, so a master is
# named without its flavour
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

# Cells of the signed-off database are locked, so that the legaliser
# moves only the new and resized ones
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
            && [lindex [dict get $::cells_before $name] 0] eq [footprint $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            error "eco: [$inst getName] has no place"
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize

# ==================================================================
# Timing repair of the changed logic
# ==================================================================

# New nets get placement estimates and every other net keeps its
# extracted parasitics
estimate_parasitics -placement
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)

# Only new cells, cells with a changed endpoint, and nets that are new
# or have new pins may change, so the repair keeps to the changed logic.
# A hold buffer goes in front of an endpoint, which the repair refuses
# on a cell that it may not touch.
set end_cells {}
foreach end $eco_ends {
    dict set end_cells [lindex $end 0] 1
}
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && ![dict exists $end_cells $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $nets_before $name]} {
        continue
    }
    if {[dict get $nets_before $name] eq [net_terminals $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# Every other endpoint is set false while the repair runs, because a
# miss that the repair may not touch stops it before it reaches the
# changed ones
set end_pins {}
foreach end $eco_ends {
    lassign $end name pin
    set found [sta::find_pin "$name/$pin"]
    if {$found eq "NULL"} {
        error "eco: no timing pin $name/$pin"
    }
    dict set end_pins [get_full_name $found] $found
}
foreach port $eco_end_ports {
    dict set end_pins $port [get_ports $port]
}

set other_ends {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $end_pins [get_full_name $pin]]} {
        lappend other_ends $pin
    }
}
foreach inst [$block getInsts] {
    set gate [string match "ICG*" [[$inst getMaster] getName]]
    if {![$inst isBlock] && !$gate} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string tolower $name] eq "clk"
            || ($gate && $name ne "ENA")} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/$name"]
        if {![dict exists $end_pins [get_full_name $pin]]} {
            lappend other_ends $pin
        }
    }
}
foreach port [all_outputs] {
    if {![dict exists $end_pins [get_full_name $port]]} {
        lappend other_ends $port
    }
}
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

# The hold repair stops with RSZ-3009 where it picks a net none of whose
# loads may change (run 23: an inverter three cells ahead of a new scan
# flop's SI pin). Whatever it leaves gets delay buffers in front of the
# changed endpoints, one at a time, while setup keeps its margin.
set hold_buffers 0
proc repair_hold {} {
    if {[catch {
        repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
            -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    } message]} {
        puts "eco: hold repair stopped: $message"
    }

    set margin $::env(ROUTE_HOLD_MARGIN)
    foreach {name pin} $::end_pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lassign [$inst getLocation] x y
        for {set step 0} {$step < $::env(ECO_HOLD_STEPS)} {incr step} {
            set hold  [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold >= $margin || $setup < $::env(SETUP_MARGIN) + $margin - $hold} {
                break
            }
            set index $::hold_buffers
            if {[catch {
                insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            } message]} {
                puts "eco: no delay buffer in front of $name: $message"
                break
            }
            incr ::hold_buffers
        }
    }
    puts "eco: $::hold_buffers delay buffers in front of changed endpoints"
}

repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
report_corners "repaired func"
report_ends "repaired func"

read_shift_sdc
report_corners "changed shift"
repair_hold
report_corners "repaired shift"
report_ends "repaired shift"

# The delay buffers take setup slack from their endpoints
read_sdc $::env(FUNC_SDC)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_corners "setup again"

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

legalize

# ==================================================================
# Nets to route again
# ==================================================================

# A net is routed again when it is new, when its terminals changed, or
# when one of its cells is new or moved
set changed_cells {}
set cells_after [cell_states]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}

set dirty {}
set dirty_names {}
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
        dict set dirty_names $name 1
    }
}
set changed_nets [llength $dirty]

# The cells next to a new one can lose the access points of their
# routed pins, and the detailed router then stops on them (DRT-1231), so
# their nets are routed again too, clock nets apart
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set neighbours {}
dict for {name _} $changed_cells {
    set box [[$block findInst $name] getBBox]
    foreach y [list [$box yMin] [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] \
            extra [list $margin 0 0] {
        if {![dict exists $rows $y]} {
            continue
        }
        foreach cell [dict get $rows $y] {
            lassign $cell a b other
            if {$b >= [$box xMin] - $extra && $a <= [$box xMax] + $extra && ![dict exists $changed_cells $other]} {
                dict set neighbours $other 1
            }
        }
    }
}
dict for {name _} $neighbours {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
            || [dict exists $dirty_names [$net getName]]} {
            continue
        }
        dict set dirty_names [$net getName] 1
        lappend dirty $net
    }
}

# Nets whose pins had no access point in an earlier attempt
set no_access_file $report_dir/no_access.nets
if {[file exists $no_access_file]} {
    set channel [open $no_access_file]
    foreach name [split [string trim [read $channel]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name from $no_access_file"
        }
        if {![dict exists $dirty_names $name]} {
            dict set dirty_names $name 1
            lappend dirty $net
        }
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
puts "eco: [dict size $changed_cells] cells new or moved, $changed_nets nets changed,\
      [llength $dirty] nets to route again with their neighbours', $destroyed wires removed"

set channel [open $report_dir/rerouted.txt w]
foreach net $dirty {
    puts $channel [$net getName]
}
close $channel

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# The incremental global route leaves a net without guide when it takes
# its pins for unchanged (run 22's second attempt: the output net of a
# buffer that the last setup repair added had none, and the detailed
# router left it without wire). Such a net moves to a new net of the same
# name, which the incremental route then takes as changed.
proc guideless_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terminals >= 2 && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
            lappend found $net
        }
    }
    return $found
}

proc renew_net {net} {
    set block [ord::get_db_block]
    set name  [$net getName]
    $net rename "${name}__eco_old"
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    return $fresh
}

set guideless [guideless_nets]
puts "eco: [llength $guideless] nets without wire or guide after the incremental global route"
if {[llength $guideless] > 0} {
    global_route -start_incremental
    foreach net $guideless {
        puts "eco: net [$net getName] has no guide: [net_terminals $net]"
        renew_net $net
    }
    global_route -end_incremental
    set guideless [guideless_nets]
    foreach net $guideless {
        puts "eco: net [$net getName] still has no guide: [net_terminals $net]"
    }
    if {[llength $guideless] > 0} {
        error "eco: [llength $guideless] nets without guide after a second incremental global route"
    }
}

# ==================================================================
# Detailed route of the changed nets
# ==================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# On a pin without access point the router stops. The nets of such pins
# go to a file, from which the next attempt (flow/eco.mk) routes them
# again as well.
if {[catch {
    detailed_route \
        -droute_end_iter      $::env(DRT_END_ITERATION) \
        -output_drc           $report_dir/drc.rpt \
        -drc_report_iter_step 10 \
        -verbose              1
} message]} {
    set channel [open $::env(ECO_LOG)]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set nets {}
    foreach {line pin} $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    if {[llength $nets] > 0} {
        set channel [open $no_access_file a]
        puts $channel [join [lsort -unique $nets] "\n"]
        close $channel
        puts "eco: [llength $nets] nets with pins without access point written to $no_access_file"
    }
    error "eco: detailed route stopped: $message"
}

set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set channel [open $report_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers DRC markers"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "eco: net [$net getName] has no wire: [net_terminals $net]"
    }
}
puts "eco: $unrouted unrouted signal nets"

write_db $::env(OUTPUT_ODB)

if {$unrouted > 0} {
    error "eco: $unrouted signal nets have no wire"
}
