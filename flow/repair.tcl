# ------------------------------------------------------------------
# repair.tcl : otc timing repair on the routed database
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

# The functional constraints hold the scan ports off, and a later read of
# the shift constraints does not undo that
proc read_shift_sdc {} {
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to   [get_ports {scan_out[*]}]
    read_sdc $::env(SHIFT_SDC)
}

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc report_corners {label} {
    foreach scene {slow fast} {
        set corner [sta::find_scene $scene]
        puts [format "repair: %-9s %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
}

# Extracted parasitics for both corners, since the kit has one set of
# rules. Nets that the repair adds or changes are estimated from the
# incremental global route.
proc extract_both {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORT_DIR)/extracted.spef
    read_spef -corner slow $::env(REPORT_DIR)/extracted.spef
    read_spef -corner fast $::env(REPORT_DIR)/extracted.spef
}

if {![grt::have_routes]} {
    error "repair: the database holds no global route"
}

extract_both
report_corners "routed"

# ==================================================================
# Repair
# ==================================================================

# Only new and resized cells may move, so the routed neighbourhood
# keeps its wires
set placed_masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# Each routed signal net by its pins, their cells and places
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
}

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Scan shift hold under the shift constraints, as at the clock tree
read_shift_sdc
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
read_sdc $::env(FUNC_SDC)

set new_cells 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $placed_masters $name]} {
        incr new_cells
    } elseif {[dict get $placed_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        lappend kept $inst
    }
}
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "repair: $new_cells cells added, $resized resized"

# Nets whose pins moved or changed lose their wires, so that the router
# connects them afresh
set cleared 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "repair: wires of $cleared changed nets cleared"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# ==================================================================
# Detailed route of the changed nets
# ==================================================================

detailed_route \
    -droute_end_iter      $::env(DRT_END_ITERATION) \
    -output_drc           $report_dir/drc.rpt \
    -drc_report_iter_step 10 \
    -verbose              1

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

write_db $::env(OUTPUT_ODB)

# ==================================================================
# Reports
# ==================================================================

extract_both
report_corners "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area

if {$unrouted > 0} {
    error "repair: $unrouted signal nets have no wire"
}
