# ------------------------------------------------------------------
# grt.tcl : otc global route, antennas and routed timing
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
# the shift constraints does not undo that. Scan enable stays free here
# (see the shift constraints), so the registers behind the clock gates
# keep their shift paths.
proc read_shift_sdc {} {
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to   [get_ports {scan_out[*]}]
    unset_case_analysis [get_ports scan_en]
    set ::scan_enable_free 1
    read_sdc $::env(SHIFT_SDC)
}

set report_dir $::env(REPORT_DIR)

proc report_corners {label} {
    foreach scene {slow fast} {
        set corner [sta::find_scene $scene]
        puts [format "grt: %-13s %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
}

# The overflow is read from the router's own summary
proc route_and_count {args} {
    tee -variable messages [concat global_route $args]
    set overflow -1
    foreach line [split $messages \n] {
        if {[regexp {^Total\s+(?:\d+\s+)+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total]} {
            set overflow $total
        }
    }
    if {$overflow < 0} {
        error "grt: no overflow figure in the router's summary"
    }
    return $overflow
}

# ==================================================================
# Layers
# ==================================================================

# Signals on M2 to M7, clocks from M4 up, M1 for pins only and M8 and
# M9 for the supplies
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==================================================================
# Global route
# ==================================================================

set overflow [route_and_count -congestion_iterations 50 -allow_congestion -verbose \
                  -congestion_report_file $report_dir/congestion.rpt]
puts "grt: overflow $overflow"

# ==================================================================
# Port registers against the mean clock arrival
# ==================================================================

# Port budgets count from the mean arrival of each clock, so every
# register on a port path must lie near that mean. Once routed, a leaf
# buffer at the far end of its parent's wire clocks its registers late
# (fetch response registers up to 87 ps after the mean on the frozen
# netlist). Such a leaf gets a copy of its parent of its own, placed
# beside the parent, which takes it off the parent's far wire at the
# same depth.

proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock pins of the registers on port paths, by clock
proc port_registers {} {
    set ends {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path startpoint]
    }
    set pins {}
    foreach pin $ends {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$clock_pin eq "" || [string match ICG* [get_property $inst ref_name]]} {
            continue
        }
        set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
        dict set pins $clock [get_full_name $clock_pin] 1
    }
    return $pins
}

proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins -clock [get_clocks $clock]] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc report_port_skew {label} {
    dict for {clock pins} [port_registers] {
        set mean  [mean_arrival $clock]
        set worst 0.0
        set over  0
        foreach name [dict keys $pins] {
            set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $::env(PORT_SKEW_TARGET)} {
                incr over
            }
        }
        puts [format "grt: port skew %-8s %-8s mean %6.1f ps  %4d registers  worst %+6.1f ps  %3d over %s ps" \
            $label $clock $mean [dict size $pins] $worst $over $::env(PORT_SKEW_TARGET)]
    }
}

proc split_late_leaves {} {
    set block  [ord::get_db_block]
    set leaves {}
    dict for {clock pins} [port_registers] {
        set mean [mean_arrival $clock]
        foreach name [dict keys $pins] {
            if {[get_property [get_pins $name] arrival_max_rise] - $mean > $::env(PORT_SKEW_TARGET)} {
                set leaf [[source_of [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
                dict set leaves [$leaf getName] 1
            }
        }
    }
    set count 0
    foreach name [dict keys $leaves] {
        set leaf  [$block findInst $name]
        set input [$leaf findITerm A]
        if {$input eq "NULL"} {
            continue
        }
        set parent [[source_of [$input getNet]] getInst]
        if {![string match BUF* [[$parent getMaster] getName]]} {
            continue
        }
        set copy [odb::dbInst_create $block [$parent getMaster] clock_split_$count]
        set net  [odb::dbNet_create $block clock_split_net_$count]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$parent findITerm A] getNet]
        [$copy findITerm Y] connect $net
        $input disconnect
        $input connect $net
        lassign [$parent getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts "grt: $name now driven by clock_split_$count, a copy of [$parent getName]"
        incr count
    }
    return $count
}

# ==================================================================
# Clock slew at the registers
# ==================================================================

# Reported only. Splitting the slow leaves at this stage was tried (run
# 18): two passes took the pins over 70 ps at SS from 234 to 30, but the
# worst stayed at 249 ps and the fetch response registers moved 74 ps
# after the mean again.
proc report_clock_slew {label} {
    set over  0
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $::env(CLOCK_SLEW_TARGET)} {
            incr over
        }
        set worst [expr {max($worst, $slew)}]
    }
    puts [format "grt: clock slew %-8s worst %6.1f ps  %4d register clock pins over %s ps" \
        $label $worst $over $::env(CLOCK_SLEW_TARGET)]
}

# ==================================================================
# Repair on routed parasitics
# ==================================================================

estimate_parasitics -global_routing

# The port budgets' reference registers are chosen again on the routed
# estimate. Read before any parasitics, the constraints take the
# register nearest the mean of a tree without wires, which put run 21's
# reset input budget 42 ps later than sign-off's.
read_sdc $::env(FUNC_SDC)
report_corners "routed"

# Repair only on a route without overflow, whose parasitics mean
# something. The repaired nets are routed again incrementally, and the
# router's congestion report of the last pass must stay empty.
#
# A full route after the repairs was tried and dropped: it undid most of
# the hold repair at FF (TNS from -0.8 ns back to -15 ns).
if {$overflow == 0} {
    # The repairs run on the routed estimate, so the incremental route
    # opens after each of them, which the estimator requires
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

    # Scan shift hold under the shift constraints, as at the clock tree
    read_shift_sdc
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    read_sdc $::env(FUNC_SDC)

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt
    check_placement -verbose

    foreach report {congestion_design congestion_timing} {
        set overflow 0
        if {[file exists $report_dir/$report.rpt]} {
            set channel [open $report_dir/$report.rpt]
            set overflow [regexp -all -line {^violation type:} [read $channel]]
            close $channel
        }
        puts "grt: $overflow congested places after $report"
    }
}

# The split comes after the repairs, which stop at EST-0104 once an
# incremental route has run
estimate_parasitics -global_routing
report_port_skew "repaired"
report_clock_slew "repaired"
if {$overflow == 0} {
    global_route -start_incremental
    set split [split_late_leaves]
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_split.rpt
    estimate_parasitics -global_routing
    report_port_skew "split"

    set overflow 0
    if {[file exists $report_dir/congestion_split.rpt]} {
        set channel [open $report_dir/congestion_split.rpt]
        set overflow [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "grt: $split leaves split, $overflow congested places after congestion_split"
}

# ==================================================================
# Antennas
# ==================================================================

# ASAP7 has no antenna rules and no diode cell, so this confirms that
# nothing needs repair
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/antennas.rpt

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -global_routing
report_corners "final"
report_port_skew "final"
report_clock_slew "final"
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area

# ==================================================================
# Congestion picture
# ==================================================================

if {[gui::enabled]} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -width 1200 $report_dir/congestion.png
}

# Detailed route only starts from a global route without overflow, so
# the database is not written otherwise
if {$overflow != 0} {
    error "grt: $overflow overflow left, the route is not kept"
}
write_db $::env(OUTPUT_ODB)
