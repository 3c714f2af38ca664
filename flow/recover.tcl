# ------------------------------------------------------------------
# recover.tcl : otc SLVT recovery on the routed database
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

set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "recover: the database holds no routed net"
}

proc report_corners {label} {
    foreach scene {slow fast} {
        set corner [sta::find_scene $scene]
        puts [format "recover: %-9s %s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
            $label $scene \
            [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
            [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
    }
}

# The kit has one set of extraction rules, read for both corners
proc extract_both {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)

# The port budgets' reference registers are chosen on the extracted
# tree, as sign-off chooses them, so the constraints come after it
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
report_corners "routed"

# ==================================================================
# SLVT recovery
# ==================================================================

# Repair reaches for SLVT cells, and some of them end on paths with slack
# to spare. Each SLVT cell outside the clock trees goes back to RVT, or
# else LVT, where its outputs keep the setup margin at SS. Slower cells
# only add hold slack. The three flavours share one layout, so no wire
# changes.

# Cells of the clock trees, from each clock port through buffers,
# inverters and gates
proc clock_cells {} {
    set found {}
    set queue {}
    foreach port {core_clk axi_clk} {
        lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
                continue
            }
            if {[regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
                dict set found [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Worst setup slack in ps through the outputs of a cell, empty if untimed
proc output_slack {name} {
    set worst ""
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set margin    $::env(RECOVERY_MARGIN)
set clock     [clock_cells]
set recovered 0
set kept      0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*_ASAP7_75t)_SL$} [[$inst getMaster] getName] -> base]
        || [dict exists $clock $name] || [output_slack $name] eq ""} {
        continue
    }
    set swapped 0
    foreach flavour {R L} {
        set candidate [lindex [get_lib_cells -quiet */${base}_$flavour] 0]
        if {$candidate eq ""} {
            continue
        }
        replace_cell [get_cells $name] $candidate
        set slack [output_slack $name]
        if {$slack ne "" && $slack >= $margin} {
            set swapped 1
            break
        }
    }
    if {$swapped} {
        incr recovered
    } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_SL] 0]
        incr kept
    }
}
puts "recover: [dict size $clock] clock tree cells left as built"
puts "recover: $recovered SLVT cells to RVT or LVT, $kept kept"

write_db $::env(OUTPUT_ODB)

# ==================================================================
# Reports
# ==================================================================

extract_both $::env(REPORT_DIR)/recovered.spef
report_corners "recovered"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area
