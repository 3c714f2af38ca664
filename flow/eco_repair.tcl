# ------------------------------------------------------------------
# eco_repair.tcl : second ECO round, on the routed ECO database with
#                  parasitics extracted from it
# ------------------------------------------------------------------

# The first round repairs on estimates, since its changed nets have no
# wires yet. This round repairs, on the first round's routed database
# and its own extraction, every endpoint that still misses in either
# mode, with the changed endpoints. The cells and nets that the late
# change added or rewired may change, the start cells on rewired signal
# nets and the end cells; every other cell and net of the signed-off
# database stays as it is. Where nothing misses, the first round's
# database goes on unchanged and this round routes nothing.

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
set eco_label  eco_repair

# Procedures that both rounds share
source flow/eco_common.tcl
eco_wire_rc

# new_cells, changed_nets, eco_ends and eco_end_ports
source $::env(CHANGED_TCL)

if {![grt::have_routes]} {
    error "eco_repair: the database holds no global route"
}

# Every routed net gets its extraction, and the nets that the repair
# makes or changes get estimates (estimate_changed)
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
set slew_misses [sta::max_slew_violation_count]
read_shift_sdc
report_corners "routed shift"
foreach pin [failing_ends min] {
    dict set extra_ends [get_full_name $pin] $pin
}
read_sdc $::env(FUNC_SDC)
puts "eco_repair: [dict size $extra_ends] endpoints miss in either mode, $slew_misses pins over their slew limit"

# A first round that meets timing on its routed database leaves this
# round nothing to repair, and the database goes on as it is
if {[dict size $extra_ends] == 0 && $slew_misses == 0} {
    puts "eco_repair: nothing misses, the first round's database is kept"
    close [open $report_dir/rerouted.txt w]
    write_db $::env(OUTPUT_ODB)
    mend_routed
    exit
}

remove_fillers
set cells_before [cell_states]
set nets_before  [net_states]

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

# The nets at the other missing endpoints' pins may change too, so that
# the hold repair can put delay buffers in front of those pins: held,
# they stopped it with RSZ-3017 (run 29's second round, in a trial up to
# its detailed route: -13.9 ps at FF stayed at u_build.u_packer.
# conditionals[2]_reg/D, an unchanged register whose clock leaf the
# first round's route had made 25 ps later).
set end_nets 0
foreach {name pin} $extra_ends {
    if {[$pin is_top_level_port]} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![dict exists $free_nets [$net getName]]} {
        dict set free_nets [$net getName] 1
        incr end_nets
    }
}
puts "eco_repair: $end_nets nets at other missing endpoints may change"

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

proc free_cell {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::free_cells $name] || ![dict exists $::cells_before $name]}]
}
proc free_net {net} {
    set name [$net getName]
    return [expr {[dict exists $::free_nets $name] || ![dict exists $::nets_before $name]
                  || [dict get $::nets_before $name] ne [net_terminals $net]}]
}
puts "eco_repair: [dict size $free_cells] cells and [dict size $free_nets] nets may change"

# The other endpoints are set false, as in the first round
set end_pins [changed_end_pins $eco_ends $eco_end_ports]
set changed_ends [dict size $end_pins]
foreach {name pin} $extra_ends {
    if {![dict exists $end_pins $name]} {
        puts "eco_repair: endpoint $name misses and is repaired too"
        dict set end_pins $name $pin
    }
}
set other_ends [other_endpoints $end_pins]

set_false_path -to $other_ends
puts "eco_repair: $changed_ends changed endpoints, [expr {[dict size $end_pins] - $changed_ends}] more that miss,\
      [llength $other_ends] others set false"
report_corners "changed func"

# ==================================================================
# Repair
# ==================================================================

# This round's setup repair may buffer: sizing alone left -17.1 ps at
# SS on u_index.read_replace_reg/D, an unchanged endpoint behind a
# buffer with 50 loads (run 29's second round, in a trial up to its
# detailed route)
set ::eco_setup_skips {-skip_buffer_removal -skip_pin_swap}
hold_unchanged
repair_passes $::env(ROUTED_SPEF) $::env(ECO_REPAIR_PASSES)

foreach {name pin} $end_pins {
    puts [format "eco_repair: end %-60s setup %8.1f ps  hold %8.1f ps" $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}

# ==================================================================
# Route of the changed nets, and the mend by Vt flavour
# ==================================================================

route_changed

# The routed database, extracted in a session of its own, can still miss
# by a little: cells of its short paths and pins change flavour, which
# keeps every place and wire (mend_routed, flow/eco_common.tcl)
mend_routed
