# ------------------------------------------------------------------
# final.tcl : otc fill, supplies, views and routed timing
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

set block [ord::get_db_block]

# ==================================================================
# Fill
# ==================================================================

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Every row must be closed from end to end, so a gap of one site or
# more between neighbours fails the stage. Rows beside macros come in
# several pieces at one height.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set width [[$row getSite] getWidth]
    set x     [$box xMin]
    set found {}
    if {[dict exists $spans [$box yMin]]} {
        set found [dict get $spans [$box yMin]]
    }
    foreach span [lsort -integer -index 0 $found] {
        lassign $span start end
        if {$end <= [$box xMin] || $start >= [$box xMax]} {
            continue
        }
        if {$start - $x >= $width} {
            incr gaps
        }
        set x [expr {max($x, $end)}]
    }
    if {[$box xMax] - $x >= $width} {
        incr gaps
    }
}
puts "final: $gaps gaps left in [llength [$block getRows]] rows"
if {$gaps > 0} {
    error "final: rows are not filled"
}

# ==================================================================
# Supplies
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "final: $open_supplies supply pins are unconnected"
}

# ==================================================================
# Views
# ==================================================================

# Extraction drops the router's patches, so the database and the DEF
# are written first
write_db      $::env(OUTPUT_ODB)
write_def     $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)

# ==================================================================
# Routed timing
# ==================================================================

# The kit has one set of extraction rules, read once for each corner,
# so that the fast corner does not keep the estimate
read_spef -corner slow $::env(OUTPUT_SPEF)
read_spef -corner fast $::env(OUTPUT_SPEF)

# The port budgets' reference registers are chosen again on the
# extracted tree, as sign-off chooses them
read_sdc $::env(FUNC_SDC)

foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "final: %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" $scene \
        [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
        [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/checks_max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/checks_min.rpt
report_design_area

# ==================================================================
# Picture
# ==================================================================

if {[gui::enabled]} {
    set die [$block getDieArea]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false

    # M1 to M3 would cover the cells and M8 and M9 the whole block
    foreach layer {M1 M2 M3 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -width 800 $::env(PICTURE)
}
