# ------------------------------------------------------------------
# eco_repair.tcl : second ECO round, on the routed ECO database with
#                  parasitics extracted from it
# ------------------------------------------------------------------

# The first round repairs on the start's parasitics, in which a net that
# gained pins keeps its old extraction without the new loads, so its
# delay and the new registers' clock arrivals read short (run 25: SS setup
# +10.0 ps in the stage and -416.2 ps on the final extraction, FF hold
# +14.5 and -26.3 ps). This round repairs the same changed endpoints on
# the routed database's own extraction. The cells and nets that the late
# change added or rewired may change, the start cells on rewired signal
# nets and the end cells; every other cell and net of the signed-off
# database stays as it is.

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
set report_dir $::env(REPORT_DIR)

# new_cells, changed_nets, eco_ends and eco_end_ports
source $::env(CHANGED_TCL)

if {![grt::have_routes]} {
    error "eco_repair: the database holds no global route"
}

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
        puts [format "eco_repair: %-16s %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
}

# Routed nets keep their extraction; nets that the repair makes or
# changes get placement estimates
estimate_parasitics -placement
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)
read_sdc $::env(FUNC_SDC)
report_corners "routed func"

# Endpoints outside the changed ones can miss as well, where their paths
# pass through a net that gained loads (run 25: setup TNS -3,317.5 ps in
# all, -3,105.0 ps at the changed endpoints). Every endpoint that misses
# in either mode is repaired with them, and its cell may change.
proc failing_ends {delay} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        lappend ends [get_property $path endpoint]
    }
    return $ends
}
set extra_ends {}
foreach pin [concat [failing_ends max] [failing_ends min]] {
    dict set extra_ends [get_full_name $pin] $pin
}
read_shift_sdc
foreach pin [failing_ends min] {
    dict set extra_ends [get_full_name $pin] $pin
}
read_sdc $::env(FUNC_SDC)
puts "eco_repair: [dict size $extra_ends] endpoints miss in either mode"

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

remove_fillers
set cells_before [cell_states]
set nets_before  {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_terminals $net]
    }
}

global_route -start_incremental

# ==================================================================
# What may change
# ==================================================================

set free_cells {}
foreach name $new_cells {
    dict set free_cells $name 1
}
foreach end $eco_ends {
    dict set free_cells [lindex $end 0] 1
}
foreach {name pin} $extra_ends {
    if {![$pin is_top_level_port]} {
        dict set free_cells [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
}
set free_nets {}
foreach name $changed_nets {
    dict set free_nets $name 1
}

# The start cells on a rewired net may change as well: the repair buffers
# in front of their pins and sizes them (run 25: repair_design stopped on
# RSZ-3006 in front of a held load of a new net). A start cell that its
# new size moves is listed in eco.rpt and in the frozen exceptions.
set boundary 0
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_repair: no net $name"
    }
    if {[$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isBlock] && ![dict exists $free_cells [$inst getName]]} {
            dict set free_cells [$inst getName] 1
            incr boundary
        }
    }
}
puts "eco_repair: $boundary start cells on rewired nets may change"

set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco_repair: [dict size $free_cells] cells and [dict size $free_nets] nets may change,\
      [llength $held_cells] cells and [llength $held_nets] nets held"

# The other endpoints are set false, as in the first round
set end_pins {}
foreach end $eco_ends {
    lassign $end name pin
    set found [sta::find_pin "$name/$pin"]
    if {$found eq "NULL"} {
        error "eco_repair: no timing pin $name/$pin"
    }
    dict set end_pins [get_full_name $found] $found
}
foreach port $eco_end_ports {
    dict set end_pins $port [get_ports $port]
}
set changed_ends [dict size $end_pins]
foreach {name pin} $extra_ends {
    if {![dict exists $end_pins $name]} {
        puts "eco_repair: endpoint $name misses and is repaired too"
        dict set end_pins $name $pin
    }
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

# The whole design's slack before the others are set false
report_corners "routed all"
read_shift_sdc
report_corners "routed shift"
read_sdc $::env(FUNC_SDC)

set_false_path -to $other_ends
puts "eco_repair: $changed_ends changed endpoints, [expr {[dict size $end_pins] - $changed_ends}] more that miss,\
      [llength $other_ends] others set false"
report_corners "changed func"

# ==================================================================
# Repair
# ==================================================================

set hold_buffers 0
proc repair_hold {} {
    if {[catch {
        repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
            -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    } message]} {
        puts "eco_repair: hold repair stopped: $message"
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
                    -buffer_name eco_repair_hold_$index -net_name eco_repair_hold_net_$index
            } message]} {
                puts "eco_repair: no delay buffer in front of $name: $message"
                break
            }
            incr ::hold_buffers
        }
    }
    puts "eco_repair: $::hold_buffers delay buffers in front of changed endpoints"
}

if {[catch {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)} message]} {
    puts "eco_repair: design repair stopped: $message"
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_corners "setup func"
repair_hold
report_corners "repaired func"
read_shift_sdc
repair_hold
report_corners "repaired shift"
read_sdc $::env(FUNC_SDC)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_corners "setup again"

foreach {name pin} $end_pins {
    puts [format "eco_repair: end %-60s setup %8.1f ps  hold %8.1f ps" $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Held cells are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [footprint $inst]} {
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

set changed_cells {}
dict for {name state} [cell_states] {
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
    foreach iterm [$net getITerms] {
        if {$reroute} {
            break
        }
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set reroute 1
        }
    }
    if {$reroute} {
        lappend dirty $net
        dict set dirty_names $name 1
    }
}
set changed_count [llength $dirty]

# Nets of the cells next to a new or moved one, whose pins can lose
# their access points, clock nets apart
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

set no_access_file $report_dir/no_access.nets
if {[file exists $no_access_file]} {
    set channel [open $no_access_file]
    foreach name [split [string trim [read $channel]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_repair: no net $name from $no_access_file"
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
puts "eco_repair: [dict size $changed_cells] cells new or moved, $changed_count nets changed,\
      [llength $dirty] nets to route again with their neighbours', $destroyed wires removed"
set channel [open $report_dir/rerouted.txt w]
foreach net $dirty {
    puts $channel [$net getName]
}
close $channel

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# A net that the incremental route leaves without guide moves to a new
# net of the same name, which a second incremental round routes (as in
# flow/eco.tcl)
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
    set name  [$net getName]
    $net rename "${name}__eco_old"
    set fresh [odb::dbNet_create [ord::get_db_block] $name]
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
}

set guideless [guideless_nets]
puts "eco_repair: [llength $guideless] nets without wire or guide after the incremental global route"
if {[llength $guideless] > 0} {
    global_route -start_incremental
    foreach net $guideless {
        puts "eco_repair: net [$net getName] has no guide: [net_terminals $net]"
        renew_net $net
    }
    global_route -end_incremental
    set guideless [guideless_nets]
    if {[llength $guideless] > 0} {
        error "eco_repair: [llength $guideless] nets without guide after a second incremental global route"
    }
}

# ==================================================================
# Detailed route
# ==================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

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
        puts "eco_repair: [llength $nets] nets with pins without access point written to $no_access_file"
    }
    error "eco_repair: detailed route stopped: $message"
}

set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set channel [open $report_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco_repair: $markers DRC markers"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        puts "eco_repair: net [$net getName] has no wire: [net_terminals $net]"
    }
}
puts "eco_repair: $unrouted unrouted signal nets"

write_db $::env(OUTPUT_ODB)

if {$unrouted > 0} {
    error "eco_repair: $unrouted signal nets have no wire"
}
