# ------------------------------------------------------------------
# close.tcl : otc closing stage on the recovered routed database
# ------------------------------------------------------------------

# The routed repair works on estimates of the nets that it changes and
# of the clock leaves' new nets, and its route moves slack: run 32 ended
# its repair at +12.0 ps of hold at FF on those estimates and read
# -8.0 ps on the extraction of the routed database. Nothing after the
# global route repaired setup.
#
# This stage times the recovered database on its extraction, made in a
# session of its own as the final stage makes it, then:
#  1. mends by Vt flavour alone, which moves no cell and no wire, since
#     the three flavours of a cell share one layout: slew (faster
#     drivers), hold at FF (slower cells on the short paths) and setup
#     at SS (faster cells on the long paths), in the functional mode and
#     in shift (flow/eco_common.tcl). A clock tree cell keeps its flavour
#     where its clock reaches a port register, since sign-off holds
#     those registers to a window round the mean arrival.
#  2. if an endpoint still misses hold at FF, puts delay buffers in
#     front of it, places them, routes their nets and their neighbours'
#     again, and mends the routed result once more as in 1.
# What it cannot mend is reported and left to sign-off.

set ::eco_label  close
set ::report_dir $::env(REPORT_DIR)
source flow/eco_common.tcl

set ::eco_mend_setup       1
set ::eco_mend_clock_guard 1

# ==================================================================
# 1. Mend by flavour
# ==================================================================

# The extraction comes from a session of its own (flow/extract.tcl),
# since extract_parasitics drops the router's patches from the database
# in memory, and this session writes the database: run 37's first
# closing stage extracted here, and its final database reached sign-off
# without a patch (22,116 M2 minimum-area markers). The constraints come
# after the parasitics, since the port budgets' reference register is
# chosen on the timed tree.
define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_ODB)
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)
set ::clock_tree_built 1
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
puts "close: [dict size $::mend_swaps] cells to another flavour"

# ==================================================================
# 2. Delay buffers where hold still misses
# ==================================================================

proc hold_misses {} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0] {
        set pin [get_property $path endpoint]
        dict set found [get_full_name $pin] $pin
    }
    return $found
}

set block [ord::get_db_block]
set func_misses  [hold_misses]
read_shift_sdc
set shift_misses [hold_misses]
read_sdc $::env(FUNC_SDC)
puts "close: after the mend, [dict size $func_misses] endpoints miss hold in the functional mode and\
      [dict size $shift_misses] in shift"

if {[dict size $func_misses] + [dict size $shift_misses] == 0} {
    write_db $::env(OUTPUT_ODB)
    puts "close: no delay buffer needed, no wire changed"
    exit
}

set ::cells_before [cell_states]
set ::nets_before  [net_states]
global_route -start_incremental

set margin $::env(CLOSE_HOLD_MARGIN)
dict for {name pin} $func_misses {
    buffer_in_front $name $pin $margin $::env(CLOSE_HOLD_BUFFER) $::env(CLOSE_HOLD_STEPS)
}
read_shift_sdc
dict for {name pin} $shift_misses {
    buffer_in_front $name $pin $margin $::env(CLOSE_HOLD_BUFFER) $::env(CLOSE_HOLD_STEPS)
}
read_sdc $::env(FUNC_SDC)
puts "close: $::hold_buffers delay buffers"
if {$::hold_buffers == 0} {
    write_db $::env(OUTPUT_ODB)
    puts "close: no delay buffer fits, no wire changed"
    exit
}
report_corners "buffered func"

legalize
route_changed
mend_routed
