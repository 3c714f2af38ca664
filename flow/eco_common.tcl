# ------------------------------------------------------------------
# eco_common.tcl : procedures of both ECO rounds (flow/eco.tcl and
#                  flow/eco_repair.tcl)
# ------------------------------------------------------------------

# ::eco_label starts each message, and ::report_dir holds the round's
# files. Both are set by the round before it sources this file.

source flow/parasitics.tcl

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
        puts [format "%s: %-16s %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $::eco_label $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
}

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

proc net_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set states [$net getName] [net_terminals $net]
        }
    }
    return $states
}

# Cells of the round's start are locked, so that the legaliser moves
# only the new and resized ones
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
            error "$::eco_label: [$inst getName] has no place"
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Cells new, moved or given another footprint against the round's start
proc changed_cells {} {
    set changed {}
    dict for {name state} [cell_states] {
        if {![dict exists $::cells_before $name] || [dict get $::cells_before $name] ne $state} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Nets that are new, whose terminals changed, or one of whose cells is
# new or moved, by name
proc changed_nets {changed} {
    set dirty {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set reroute [expr {![dict exists $::nets_before $name]
                           || [dict get $::nets_before $name] ne [net_terminals $net]}]
        if {!$reroute} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set reroute 1
                    break
                }
            }
        }
        if {$reroute} {
            dict set dirty $name 1
        }
    }
    return $dirty
}

# The placement estimates of changed nets take the kit's signal wire RC
# (the platform's setRC.tcl) times ::eco_wire_scale, since the ECO's nets
# came out longer than their estimates: in run 29, the 2,041 nets that
# the first round had estimated read 1.32 times their estimated wire
# capacitance in total once routed (median 1.24, a tenth of them above
# 1.59), and its worst end read -185.1 ps at SS on the extraction, where
# the same path read +43.9 ps on the estimates. On run 26's final
# database, the extraction of all nets was 1.10 times their placement
# estimates. Why the ECO's nets come out longer was not measured; the
# wires of the signed-off database that they route around are a likely
# cause.
set ::eco_wire_scale 1.3
proc eco_wire_rc {} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $channel]
    close $channel
    if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> r c]} {
        error "$::eco_label: no signal wire RC in the platform's setRC.tcl"
    }
    set r [expr {$r * $::eco_wire_scale}]
    set c [expr {$c * $::eco_wire_scale}]
    set_wire_rc -signal -resistance $r -capacitance $c
    puts [format "%s: signal wire estimates at %.4g ohm/um and %.4g fF/um (%.2f times the kit's)" \
        $::eco_label $r $c $::eco_wire_scale]
}

# Placement estimates for the nets that the round has changed (new,
# rewired, or on a new or moved cell), over the extraction BASE, which
# every other net keeps (flow/parasitics.tcl). A changed net that kept
# its extraction would lack its new loads, and a new net would have no
# wire: run 25's first round read the start's extraction after its
# estimates, which read_spef then dropped, and timed its changed ends
# at SS +10.0 ps in the stage and -416.2 ps on the final extraction.
proc estimate_changed {label base} {
    set dirty [changed_nets [changed_cells]]
    set listing $::report_dir/estimated_$label.nets
    set channel [open $listing w]
    puts $channel [join [lsort [dict keys $dirty]] "\n"]
    close $channel
    read_with_estimates $base $listing $::report_dir/parasitics_$label {slow fast}
    puts "$::eco_label: $label: [dict size $dirty] changed nets estimated, the others keep their extraction"
}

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
        puts "$::eco_label: hold repair stopped: $message"
    }
    foreach {name pin} $::end_pins {
        buffer_in_front $name $pin $::env(ROUTE_HOLD_MARGIN) $::env(ECO_HOLD_BUFFER) $::env(ECO_HOLD_STEPS)
    }
    puts "$::eco_label: $::hold_buffers delay buffers in front of changed endpoints"
}

# Delay buffers in front of an endpoint pin, one at a time at the pin's
# cell, up to steps of them, until its hold slack reaches the margin or
# its setup slack would come under the setup margin
proc buffer_in_front {name pin margin buffer steps} {
    if {[$pin is_top_level_port]} {
        return
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $margin || $setup < $::env(SETUP_MARGIN) + $margin - $hold} {
            break
        }
        set index $::hold_buffers
        if {[catch {
            insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${::eco_label}_hold_$index -net_name ${::eco_label}_hold_net_$index
        } message]} {
            puts "$::eco_label: no delay buffer in front of $name: $message"
            break
        }
        incr ::hold_buffers
    }
}

# The timing pins of the changed ends (cell and pin name pairs) and of
# the changed output ports, by name
proc changed_end_pins {ends ports} {
    set pins {}
    foreach end $ends {
        lassign $end name pin
        set found [sta::find_pin "$name/$pin"]
        if {$found eq "NULL"} {
            error "$::eco_label: no timing pin $name/$pin"
        }
        dict set pins [get_full_name $found] $found
    }
    foreach port $ports {
        dict set pins $port [get_ports $port]
    }
    return $pins
}

# Every endpoint that the dictionary of repaired ends lacks: register
# data pins, macro inputs, clock gate enables and output ports. They are
# set false while the repair runs, because a miss that it may not touch
# stops it before it reaches the changed ones.
proc other_endpoints {end_pins} {
    set others {}
    foreach pin [all_registers -data_pins] {
        if {![dict exists $end_pins [get_full_name $pin]]} {
            lappend others $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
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
                lappend others $pin
            }
        }
    }
    foreach port [all_outputs] {
        if {![dict exists $end_pins [get_full_name $port]]} {
            lappend others $port
        }
    }
    return $others
}

# Worst setup and hold slack of the repaired endpoints, in ps
proc end_slacks {} {
    set setup 1e9
    set hold  1e9
    foreach {name pin} $::end_pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

# The setup repair of the first round neither removes nor inserts
# buffers, and sizes, clones and splits loads only; the design repair
# buffers long wires. In trials of the first round on a global route of
# run 26's clock tree database, the setup repair's buffer removal stopped
# on GRT-0703 (no segment connects to the pin position) once the hold
# repair's delay buffers stood in front of the changed ends, and its
# buffering strung 60 BUFx3 in series at one start register's output,
# which left SS setup at -222.2 ps after three passes; without either,
# and with the start cells on rewired nets free, the first pass ended at
# -6.7 ps. A round sets ::eco_setup_skips before its passes; the second
# round lets the setup repair buffer (flow/eco_repair.tcl).
#
# The pin swap is left out too: it disconnects an input pin of a cell
# that may change from a net that may not, and the database refuses that
# (run 29's second round stopped on ODB-0372 at _51236_/B, whose net
# net9979 was held).
#
# Repair, legalisation and new estimates, until the endpoints meet
# their margins on the legalised places or the passes run out. The
# legaliser can put a new or resized cell some way from where the repair
# left it, and the repair's own estimates do not see that (run 25's
# second round read +10.2 ps at its worst endpoint, and the routed
# database -111.6 ps).
set ::eco_setup_skips {-skip_buffer_removal -skip_buffering -skip_pin_swap}
proc repair_passes {base passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {[catch {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)} message]} {
            puts "$::eco_label: design repair stopped: $message"
        }
        repair_timing -setup {*}$::eco_setup_skips -setup_margin $::env(SETUP_MARGIN)
        repair_hold
        report_corners "pass$pass func"
        read_shift_sdc
        repair_hold
        report_corners "pass$pass shift"
        read_sdc $::env(FUNC_SDC)
        repair_timing -setup {*}$::eco_setup_skips -setup_margin $::env(SETUP_MARGIN)
        report_corners "pass$pass setup"

        release_held
        legalize
        estimate_changed "pass_$pass" $base
        hold_unchanged
        lassign [end_slacks] setup hold
        read_shift_sdc
        lassign [end_slacks] _ shift_hold
        read_sdc $::env(FUNC_SDC)
        report_corners "pass$pass placed"
        puts [format "%s: pass %d on legal places: changed ends setup %.1f ps, hold %.1f ps, shift hold %.1f ps" \
            $::eco_label $pass $setup $hold $shift_hold]
        if {$setup >= 0 && $hold >= 0 && $shift_hold >= 0} {
            break
        }
    }
    release_held
}

# Cells and nets that may not change are held by dont_touch while the
# repair runs: the round's procedure free_cell says which cells may
# change, and free_net which nets
proc hold_unchanged {} {
    set ::held_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![free_cell $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held_cells $inst
        }
    }
    set ::held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [free_net $net]} {
            continue
        }
        $net setDoNotTouch 1
        lappend ::held_nets $net
    }
}

proc release_held {} {
    foreach inst $::held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
    set ::held_cells {}
    set ::held_nets {}
}

# Nets to route again: the changed ones, and the nets of the cells next
# to a new or moved one, whose pins can lose their access points (the
# detailed router then stops on them with DRT-1231), clock nets apart,
# and the nets that an earlier attempt's stop named
proc nets_to_route {} {
    set block   [ord::get_db_block]
    set changed [changed_cells]
    set dirty_names [changed_nets $changed]
    set ::changed_net_count [dict size $dirty_names]
    set ::changed_cell_count [dict size $changed]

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
    dict for {name _} $changed {
        set box [[$block findInst $name] getBBox]
        foreach y [list [$box yMin] [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] \
                extra [list $margin 0 0] {
            if {![dict exists $rows $y]} {
                continue
            }
            foreach cell [dict get $rows $y] {
                lassign $cell a b other
                if {$b >= [$box xMin] - $extra && $a <= [$box xMax] + $extra && ![dict exists $changed $other]} {
                    dict set neighbours $other 1
                }
            }
        }
    }
    dict for {name _} $neighbours {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            dict set dirty_names [$net getName] 1
        }
    }

    # Pins are kept rather than nets, since the edits and repairs can
    # give a pin another net
    set no_access_file $::report_dir/no_access.pins
    if {[file exists $no_access_file]} {
        set channel [open $no_access_file]
        foreach pin [lsort -unique [split [string trim [read $channel]] "\n"]] {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL"
                || [set net [$iterm getNet]] eq "NULL"} {
                error "$::eco_label: pin $pin from $no_access_file is on no net"
            }
            dict set dirty_names [$net getName] 1
            puts "$::eco_label: net [$net getName] routed again, its pin $pin had no access point before"
        }
        close $channel
    }

    set dirty {}
    foreach name [lsort [dict keys $dirty_names]] {
        lappend dirty [$block findNet $name]
    }
    return $dirty
}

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

# Wires of the changed nets go, the incremental global route gives them
# guides, the detailed router routes them, and the database is written.
proc route_changed {} {
    set block [ord::get_db_block]
    set dirty [nets_to_route]
    set destroyed 0
    foreach net $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "$::eco_label: $::changed_cell_count cells new or moved, $::changed_net_count nets changed,\
          [llength $dirty] nets to route again with their neighbours', $destroyed wires removed"
    set channel [open $::report_dir/rerouted.txt w]
    foreach net $dirty {
        puts $channel [$net getName]
    }
    close $channel

    global_route -end_incremental -congestion_report_file $::report_dir/congestion.rpt

    set guideless [guideless_nets]
    puts "$::eco_label: [llength $guideless] nets without wire or guide after the incremental global route"
    if {[llength $guideless] > 0} {
        global_route -start_incremental
        foreach net $guideless {
            puts "$::eco_label: net [$net getName] has no guide: [net_terminals $net]"
            renew_net $net
        }
        global_route -end_incremental
        set guideless [guideless_nets]
        foreach net $guideless {
            puts "$::eco_label: net [$net getName] still has no guide: [net_terminals $net]"
        }
        if {[llength $guideless] > 0} {
            error "$::eco_label: [llength $guideless] nets without guide after a second incremental global route"
        }
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

    # On a pin without access point the router stops. make reads such
    # pins from the tool's standard output (flow/eco.mk), and the next
    # attempt routes their nets again as well.
    if {[catch {
        detailed_route \
            -droute_end_iter      $::env(DRT_END_ITERATION) \
            -output_drc           $::report_dir/drc.rpt \
            -drc_report_iter_step 10 \
            -verbose              1
    } message]} {
        error "$::eco_label: detailed route stopped: $message"
    }

    set markers 0
    if {[file exists $::report_dir/drc.rpt]} {
        set channel [open $::report_dir/drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "$::eco_label: $markers DRC markers"

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terminals >= 2 && [$net getWire] eq "NULL"} {
            incr unrouted
            puts "$::eco_label: net [$net getName] has no wire: [net_terminals $net]"
        }
    }
    puts "$::eco_label: $unrouted unrouted signal nets"

    write_db $::env(OUTPUT_ODB)

    if {$unrouted > 0} {
        error "$::eco_label: $unrouted signal nets have no wire"
    }
}

# ==================================================================
# Mend of the routed second round by Vt flavour
# ==================================================================

# The second round repairs on estimates of the nets that it changes, and
# its routed database can still miss by a little (run 28: hold -0.8 ps at
# FF at index_write_entry[45]_reg/D, whose clock leaf arrives 78.8 ps
# after its parent, and one pin at 324.5 ps against the slew limit of
# 320 ps at SS). The three flavours of a cell share one layout, so a
# change of flavour needs no placement and no route. A session of its own
# (mend_choose) extracts the routed database as the final stage does and
# picks the changes; the round's session, whose database still holds the
# router's patches, makes them (mend_routed). Setup misses are reported,
# not mended.
set ::eco_mend_hold_margin 1.0
set ::eco_mend_slew_margin 5.0
set ::eco_mend_setup_floor 1.0
set ::eco_mend_steps       4
set ::eco_flavours         {R L SL}

proc flavour_of {name} {
    if {[regexp {_(R|L|SL)$} $name -> flavour]} {
        return $flavour
    }
    return ""
}

# Shapes of a master on its routing and cut layers, pins and obstructions
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
                lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# The flavours of an instance's master, slowest first, that share its
# layout and have a Liberty cell; a flavour that the flow does not use
# stays out unless the master itself is one of the same kind (the scan
# flops and clock gates, which no repair may add, keep their flavours)
proc layout_flavours {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [flavour_of $name] eq ""} {
        return {}
    }
    set found {}
    foreach flavour $::eco_flavours {
        regsub {_(R|L|SL)$} $name "_$flavour" candidate
        set other [[ord::get_db] findMaster $candidate]
        if {$other eq "NULL" || [get_lib_cells -quiet */$candidate] eq ""} {
            continue
        }
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate] && ![string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
            || [master_shapes $other] ne [master_shapes $master]} {
            continue
        }
        lappend found $candidate
    }
    return $found
}

# The flavours before (slower) or after (faster) the instance's own
proc other_flavours {inst direction} {
    set own  [flavour_of [[$inst getMaster] getName]]
    set list [layout_flavours $inst]
    set at   [lsearch -exact $::eco_flavours $own]
    set found {}
    foreach candidate $list {
        set index [lsearch -exact $::eco_flavours [flavour_of $candidate]]
        if {($direction eq "slower" && $index < $at) || ($direction eq "faster" && $index > $at)
            || ($direction eq "any" && $index != $at)} {
            lappend found $candidate
        }
    }
    if {$direction eq "slower"} {
        set found [lreverse $found]
    }
    return $found
}

proc set_master {inst master} {
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# Pins over their slew limit: name, limit and slew in ps
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators -max_count 100000}
    set found {}
    foreach {line name limit slew} [regexp -all -inline -line \
                                        {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
        dict set found $name [list $limit $slew]
    }
    return $found
}

# The larger of a pin's rising and falling slew, in ps
proc pin_slew {pin} {
    tee -quiet -variable text [list report_slews $pin]
    set values [regexp -all -inline {[-\d.]+:([-\d.]+)} $text]
    if {[llength $values] == 0} {
        error "$::eco_label: no slew read for [get_full_name $pin]: $text"
    }
    set worst 0.0
    foreach {pair value} $values {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Setup WNS at SS, the endpoints under the hold margin with their slack
# and the pins over their slew limit, in ps
proc mend_state {} {
    set hold {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::eco_mend_hold_margin] {
        dict set hold [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return [dict create \
        setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
        hold  $hold \
        slew  [slew_violators]]
}

# Hold deficit: the sum over the endpoints under the hold margin of their
# distance to it, in ps
proc hold_deficit {hold} {
    set sum 0.0
    dict for {name slack} $hold {
        set sum [expr {$sum + $::eco_mend_hold_margin - $slack}]
    }
    return $sum
}

# A change stands if setup WNS at SS stays at the floor or above (or
# where it was, if lower), no endpoint comes under the hold margin that
# was not, the hold deficit does not grow, and no pin but the target
# comes over its slew limit or gets slower there
proc mend_accepts {before after target} {
    set floor [expr {min([dict get $before setup], $::eco_mend_setup_floor)}]
    if {[dict get $after setup] < $floor - 0.005} {
        return 0
    }
    set was_hold [dict get $before hold]
    foreach name [dict keys [dict get $after hold]] {
        if {![dict exists $was_hold $name]} {
            return 0
        }
    }
    if {[hold_deficit [dict get $after hold]] > [hold_deficit $was_hold] + 0.005} {
        return 0
    }
    set was_slew [dict get $before slew]
    dict for {name values} [dict get $after slew] {
        if {$name eq $target} {
            continue
        }
        if {![dict exists $was_slew $name] || [lindex $values 1] > [lindex [dict get $was_slew $name] 1] + 0.005} {
            return 0
        }
    }
    return 1
}

# Tries each candidate change (instance, master) and keeps the one that
# serves best: the first of the list whose figure meets the goal, else
# the one that improves the figure most. The figure is a command that
# returns it, larger is better. Returns the change made, or empty.
proc mend_pick {target candidates figure goal} {
    set before [mend_state]
    set start  [uplevel #0 $figure]
    set best   ""
    set best_value $start
    foreach candidate $candidates {
        lassign $candidate inst master
        set old [[$inst getMaster] getName]
        set_master $inst $master
        set value [uplevel #0 $figure]
        set fits  [mend_accepts $before [mend_state] $target]
        set_master $inst $old
        puts [format "%s: %-48s %-28s -> %-28s %8.2f -> %8.2f%s" $::eco_label $target [$inst getName] $master \
                  $start $value [expr {$fits ? "" : "  (refused: breaks another check)"}]]
        if {!$fits || $value <= $start + 0.05} {
            continue
        }
        if {$value >= $goal} {
            set best $candidate
            set best_value $value
            break
        }
        if {$value > $best_value} {
            set best $candidate
            set best_value $value
        }
    }
    if {$best ne ""} {
        lassign $best inst master
        dict set ::mend_swaps [$inst getName] $master
        set_master $inst $master
    }
    return $best
}

proc db_inst {pin} {
    return [[sta::sta_to_db_pin $pin] getInst]
}

# A pin over its slew limit: its net's driver, faster
proc mend_slew {name limit} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "$::eco_label: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} {
        puts "$::eco_label: slew at $name: no single cell driver, left"
        return
    }
    set inst [db_inst $driver]
    if {$::eco_mend_clock_guard && [clocks_port_register $inst]} {
        puts "$::eco_label: slew at $name: [$inst getName] clocks a port register and keeps its flavour"
        return
    }
    set goal [expr {$limit - $::eco_mend_slew_margin}]
    for {set step 0} {$step < $::eco_mend_steps} {incr step} {
        if {[pin_slew $pin] <= $goal} {
            break
        }
        set candidates {}
        foreach master [other_flavours $inst faster] {
            lappend candidates [list $inst $master]
        }
        if {[mend_pick $name $candidates "expr {-\[pin_slew \[sta::find_pin {$name}\]\]}" [expr {-$goal}]] eq ""} {
            break
        }
    }
    puts [format "%s: slew at %s %.1f ps, limit %.1f ps" $::eco_label $name [pin_slew $pin] $limit]
}

# An endpoint under the hold margin: cells of its worst path slower, the
# capture cell of another flavour, and last the buffer that drives the
# launch register's clock pin slower
proc hold_candidates {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    set capture [expr {[$pin is_top_level_port] ? "" : [db_inst $pin]}]
    set cells {}
    foreach point [get_property $path points] {
        set at [get_property $point pin]
        if {[$at is_top_level_port]} {
            continue
        }
        set inst [db_inst $at]
        if {$inst ne $capture} {
            dict set cells [$inst getName] $inst
        }
    }
    set candidates {}
    dict for {name inst} $cells {
        foreach master [other_flavours $inst slower] {
            lappend candidates [list $inst $master]
        }
    }
    if {$capture ne ""} {
        foreach master [other_flavours $capture any] {
            lappend candidates [list $capture $master]
        }
    }
    # The path starts at the launch register's output; the kit's
    # registers take their clock at CLK
    set start [get_property $path startpoint]
    set clock ""
    if {![$start is_top_level_port]} {
        set clock [sta::find_pin "[get_full_name [get_cells -of_objects $start]]/CLK"]
    }
    if {$clock ne "" && $clock ne "NULL"} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction==output"]
        if {[llength $driver] == 1 && ![$driver is_top_level_port]} {
            set inst [db_inst $driver]
            if {$::eco_mend_clock_guard && [clocks_port_register $inst]} {
                puts "$::eco_label: [$inst getName] clocks a port register and keeps its flavour"
            } else {
                foreach master [other_flavours $inst slower] {
                    lappend candidates [list $inst $master]
                }
            }
        }
    }
    return $candidates
}

# With the guard set (flow/close.tcl), a clock tree cell keeps its
# flavour where its clock reaches a port register, since sign-off holds
# those registers to a window round the mean arrival. Port registers
# are the cells at the end of a path from an input port and at the start
# of a path to an output port, the clock ports apart.
set ::eco_mend_clock_guard 0
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk axi_clk}} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    return $found
}

proc clocks_port_register {inst} {
    if {![info exists ::port_register_names]} {
        set ::port_register_names [port_registers]
        puts "$::eco_label: [dict size $::port_register_names] port registers"
    }
    if {![info exists ::clock_nets]} {
        set ::clock_nets [clock_net_names]
    }
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
            lappend queue [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[dict exists $::port_register_names [$sink getName]]
                && [string tolower [[$iterm getMTerm] getName]] eq "clk"} {
                return 1
            }
            if {[regexp {^(BUF|INV|ICG|CKINV)} [[$sink getMaster] getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

proc mend_hold {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [get_ports $name]
    }
    for {set step 0} {$step < $::eco_mend_steps} {incr step} {
        if {[get_property $pin slack_min] >= $::eco_mend_hold_margin} {
            break
        }
        set figure "get_property \[sta::find_pin {$name}\] slack_min"
        if {[$pin is_top_level_port]} {
            set figure "get_property \[get_ports {$name}\] slack_min"
        }
        if {[mend_pick $name [hold_candidates $pin] $figure $::eco_mend_hold_margin] eq ""} {
            break
        }
    }
    puts [format "%s: hold at %s %.2f ps" $::eco_label $name [get_property $pin slack_min]]
}

# Setup mend, for the closing stage (flow/close.tcl) only: an ECO round
# leaves ::eco_mend_setup at 0 and reports its setup misses. An endpoint
# under the setup margin at SS gets the cells of its worst path, the
# capture cell and cells that drive a clock net apart, one flavour
# faster, all in one change; the change stands if mend_accepts takes it
# (no new hold miss, no larger hold deficit, no new slew miss, setup WNS
# not lower). A refused change is tried again cell by cell, in the order
# of their delay on the path, largest first.
set ::eco_mend_setup        0
set ::eco_mend_setup_margin 1.0
set ::eco_mend_setup_steps  3

# Nets of the clock trees, from each clock port through buffers,
# inverters and gates, by name
proc clock_net_names {} {
    set found {}
    set queue {}
    foreach port {core_clk axi_clk} {
        lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]
                || ![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Cells of the worst setup path to a pin, with their delay on it in ps,
# largest first: the capture cell and clock tree cells apart
proc setup_path_cells {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    set capture [expr {[$pin is_top_level_port] ? "" : [db_inst $pin]}]
    set delays {}
    set last ""
    foreach point [get_property $path points] {
        set at      [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$at is_top_level_port]} {
            set inst [db_inst $at]
            set net  [[sta::sta_to_db_pin $at] getNet]
            set clock_driver [expr {[get_property $at direction] eq "output" && $net ne "NULL"
                                    && [dict exists $::clock_nets [$net getName]]}]
            if {$inst ne $capture && !$clock_driver && $last ne ""} {
                set step [expr {1e12 * ($arrival - $last)}]
                set key  [$inst getName]
                if {[dict exists $delays $key]} {
                    set step [expr {$step + [dict get $delays $key]}]
                }
                dict set delays $key $step
            }
        }
        set last $arrival
    }
    set cells {}
    foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $delays] {
        lappend cells [[ord::get_db_block] findInst $name]
    }
    return $cells
}

proc next_faster {inst} {
    return [lindex [other_flavours $inst faster] 0]
}

proc mend_setup {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [get_ports $name]
    }
    set goal $::eco_mend_setup_margin
    for {set step 0} {$step < $::eco_mend_setup_steps} {incr step} {
        set start [get_property $pin slack_max]
        if {$start >= $goal} {
            break
        }
        set swaps {}
        foreach inst [setup_path_cells $pin] {
            set master [next_faster $inst]
            if {$master ne ""} {
                lappend swaps [list $inst [[$inst getMaster] getName] $master]
            }
        }
        if {[llength $swaps] == 0} {
            break
        }
        set before [mend_state]
        foreach swap $swaps {
            lassign $swap inst old master
            set_master $inst $master
        }
        set value [get_property $pin slack_max]
        if {$value > $start + 0.05 && [mend_accepts $before [mend_state] $name]} {
            foreach swap $swaps {
                lassign $swap inst old master
                dict set ::mend_swaps [$inst getName] $master
            }
            puts [format "%s: setup at %-48s %d cells one flavour faster: %8.2f -> %8.2f" $::eco_label $name \
                      [llength $swaps] $start $value]
            continue
        }
        foreach swap $swaps {
            lassign $swap inst old master
            set_master $inst $old
        }
        puts [format "%s: setup at %-48s %d cells together refused (%8.2f -> %8.2f), one at a time" $::eco_label $name \
                  [llength $swaps] $start $value]
        set candidates {}
        foreach swap $swaps {
            lassign $swap inst old master
            lappend candidates [list $inst $master]
        }
        set figure "get_property \[sta::find_pin {$name}\] slack_max"
        if {[$pin is_top_level_port]} {
            set figure "get_property \[get_ports {$name}\] slack_max"
        }
        if {[mend_pick $name $candidates $figure $goal] eq ""} {
            break
        }
    }
    puts [format "%s: setup at %s %.2f ps" $::eco_label $name [get_property $pin slack_max]]
}

# Endpoints under the setup margin, worst first
proc setup_misses {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::eco_mend_setup_margin] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return $ends
}

proc mend_mode {mode} {
    dict for {name values} [slew_violators] {
        mend_slew $name [lindex $values 0]
    }
    foreach name [dict keys [dict get [mend_state] hold]] {
        mend_hold $name
    }
    if {$::eco_mend_setup} {
        set ::clock_nets [clock_net_names]
        foreach name [setup_misses] {
            mend_setup $name
        }
    }
    set state [mend_state]
    puts [format "%s: %s mended: setup WNS %.2f ps at SS, %d endpoints under the hold margin, %d pins over the slew limit" \
              $::eco_label $mode [dict get $state setup] [dict size [dict get $state hold]] [dict size [dict get $state slew]]]
}

# The session of its own: MEND_ODB is the routed database, MEND_SWAPS
# the file of changes that it writes (instance and master on each line)
proc mend_choose {} {
    define_corners slow fast
    foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    read_db $::env(MEND_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)

    # As the final stage: one set of extraction rules, read for each corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::report_dir/mend.spef
    read_spef -corner slow $::report_dir/mend.spef
    read_spef -corner fast $::report_dir/mend.spef
    read_sdc $::env(FUNC_SDC)

    set ::mend_swaps {}
    report_corners "routed func"
    mend_mode func
    read_shift_sdc
    report_corners "routed shift"
    mend_mode shift
    report_corners "mended shift"
    read_sdc $::env(FUNC_SDC)
    report_corners "mended func"

    set channel [open $::env(MEND_SWAPS) w]
    dict for {name master} $::mend_swaps {
        puts $channel [list $name $master]
    }
    close $channel
    puts "$::eco_label: [dict size $::mend_swaps] cells to another flavour"
}

# In the round's session, after its route: the changes that mend_choose
# picks, made on the database in memory, which is written again
proc mend_routed {} {
    set script $::report_dir/mend.tcl
    set channel [open $script w]
    puts $channel "set ::eco_label eco_mend"
    puts $channel [list set ::report_dir $::report_dir]
    puts $channel "source flow/eco_common.tcl"
    puts $channel [list set ::eco_mend_setup $::eco_mend_setup]
    puts $channel [list set ::eco_mend_clock_guard $::eco_mend_clock_guard]
    puts $channel "mend_choose"
    close $channel
    set ::env(MEND_ODB)   $::env(OUTPUT_ODB)
    set ::env(MEND_SWAPS) $::report_dir/mend.swaps
    file delete $::env(MEND_SWAPS)
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script >@ stdout 2>@ stderr
    if {![file exists $::env(MEND_SWAPS)]} {
        error "$::eco_label: the mend wrote no $::env(MEND_SWAPS)"
    }
    set channel [open $::env(MEND_SWAPS)]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set block [ord::get_db_block]
    set count 0
    foreach line $lines {
        if {$line eq ""} {
            continue
        }
        lassign $line name master
        set inst  [$block findInst $name]
        set other [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $other eq "NULL"} {
            error "$::eco_label: the mend names $name or $master, which the database lacks"
        }
        puts "$::eco_label: mend: $name [[$inst getMaster] getName] -> $master"
        $inst swapMaster $other
        incr count
    }
    puts "$::eco_label: mend: $count cells to another flavour"
    write_db $::env(OUTPUT_ODB)
}
