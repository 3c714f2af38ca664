# ------------------------------------------------------------------
# clock_leaves.tcl : leaf buffers moved to their registers
# ------------------------------------------------------------------

# ==================================================================
# Kit, database and constraints
# ==================================================================

# Sign-off reads clock pin slew at the typical corner, so this stage
# reads that corner only
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $::env(INPUT_ODB)

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

if {![grt::have_routes]} {
    error "leaves: the database holds no global route"
}

read_spef $::env(ROUTED_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ==================================================================
# Leaves over the slew target
# ==================================================================

# Worst clock pin slew of each register's clock net, in ps
proc leaf_slews {} {
    set worst {}
    foreach pin [get_pins -hierarchical */CLK] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        # the database's name, which keeps its escapes
        set name  [[sta::sta_to_db_net $net] getName]
        set slew  [get_property $pin slew_max]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
            dict set worst $name $slew
        }
    }
    return $worst
}

proc report_leaves {label slews} {
    set over 0
    set highest 0
    dict for {name slew} $slews {
        if {$slew > $::env(CLOCK_PIN_SLEW_TARGET)} {
            incr over
        }
        set highest [expr {max($highest, $slew)}]
    }
    puts [format "leaves: %-7s %d clock nets, %d over %s ps at TT, worst %.1f ps" \
        $label [dict size $slews] $over $::env(CLOCK_PIN_SLEW_TARGET) $highest]
}

set slews [leaf_slews]
report_leaves "routed" $slews

# Dummy loads that balance the tree drive nothing
proc is_dummy {inst} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The tree stage leaves a buffer in place when it keeps a group of its
# registers after a split, or when one of its registers is on a port
# path. Where such a buffer stands far from its registers, their clock
# pins slew (run 22: 73.3 ps at TT, 47.7 um away). Each leaf over the
# target moves its buffer to the centre of its registers, on the same
# input net, so that the leaf's wire is short and the level count stays.
# The leaf's dummy loads go with it and keep its load.
set moved {}
dict for {name slew} $slews {
    if {$slew <= $::env(CLOCK_PIN_SLEW_TARGET)} {
        continue
    }
    set net    [$block findNet $name]
    set driver ""
    set dummies {}
    set x_sum  0
    set y_sum  0
    set count  0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {[is_dummy $inst]} {
            lappend dummies $inst
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
        incr count
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "leaves: $name is over the target and has no buffer to move"
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    lassign [$driver getLocation] old_x old_y
    $driver setLocation $x $y
    dict set moved [$driver getName] 1
    foreach dummy $dummies {
        $dummy setLocation $x $y
        dict set moved [$dummy getName] 1
    }
    puts [format "leaves: %s (%s, %.1f ps) moved %.1f um to its %d registers" \
        [$driver getName] $name $slew \
        [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] $count]
}

if {[dict size $moved] == 0} {
    close [open $::env(LEAVES_NETS) w]
    write_db $::env(OUTPUT_ODB)
    exit
}

# ==================================================================
# Placement of the moved buffers
# ==================================================================

global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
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
# Global route of the moved buffers' nets
# ==================================================================

# The moved buffers' nets lose their wires and get new guides here. The
# routed repair (flow/repair.tcl) routes them in its own detailed route,
# with its changed nets, so that the stages share one detailed route
# (run 24 spent 3,323 s in this stage on seven nets).
set dirty {}
dict for {name _} $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] 1
        }
    }
}

foreach name [dict keys $dirty] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "leaves: [dict size $dirty] nets to route again: [lsort [dict keys $dirty]]"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

foreach name [dict keys $dirty] {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        error "leaves: net $name has no guide after the incremental global route"
    }
}

set channel [open $::env(LEAVES_NETS) w]
puts $channel [join [lsort [dict keys $dirty]] "\n"]
close $channel

write_db $::env(OUTPUT_ODB)

# ==================================================================
# Slew after the move
# ==================================================================

# A check of the move: the moved nets get placement estimates and every
# other net keeps its extraction (flow/parasitics.tcl). Sign-off's
# parasitics decide.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source flow/parasitics.tcl
read_with_estimates $::env(ROUTED_SPEF) $::env(LEAVES_NETS) $report_dir/parasitics {}
report_leaves "moved" [leaf_slews]
