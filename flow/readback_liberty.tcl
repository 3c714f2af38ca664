# ------------------------------------------------------------------
# readback_liberty.tcl : otc Liberty views read by OpenSTA
# ------------------------------------------------------------------

set design   $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(READBACK_DIR)
set corners  $::env(VIEW_CORNERS)
set failures {}

proc fail_if {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
        puts "readback: $message"
    }
}

# ==================================================================
# Views
# ==================================================================

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $view_dir/${design}_$corner.lib
}

# ==================================================================
# Arcs by kind and clock
# ==================================================================

# Every corner must carry the same arcs, and each clock its setup,
# hold and clock-to-output arcs
set kinds {}
foreach corner $corners {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength $cell] != 1} {
        fail_if 1 "${design}_$corner.lib holds no cell $design"
        continue
    }
    set counts [dict create]
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        set clock [expr {$from eq "NULL" ? "-" : [$from name]}]
        dict incr counts "[$arcs role] from $clock"
    }
    dict set kinds $corner $counts
}

set reference [lindex $corners 0]
if {[dict exists $kinds $reference]} {
    puts [format "%-36s %s" "arcs of $design" $corners]
    dict for {kind count} [dict get $kinds $reference] {
        set row {}
        foreach corner $corners {
            lappend row [expr {[dict exists $kinds $corner $kind] ? [dict get $kinds $corner $kind] : 0}]
        }
        puts [format "%-36s %s" $kind $row]
        fail_if {[llength [lsort -unique $row]] > 1} "corners differ in their $kind arcs"
    }
    foreach clock {core_clk axi_clk} {
        foreach role {setup hold "Reg Clk to Q"} {
            fail_if {![dict exists $kinds $reference "$role from $clock"]} "no $role arcs from $clock"
        }
    }
}

# ==================================================================
# Pins of an instance
# ==================================================================

file mkdir $work_dir
set channel [open $work_dir/liberty_top.v w]
puts $channel "module ${design}_readback (core_clk, axi_clk);"
puts $channel "  input core_clk;"
puts $channel "  input axi_clk;"
puts $channel "  $design u_block (.core_clk(core_clk), .axi_clk(axi_clk));"
puts $channel "endmodule"
close $channel

read_verilog $work_dir/liberty_top.v
link_design ${design}_readback

# Check arcs show zero until the delays are found
sta::find_delays

# One input and one output of each clock's interfaces
set pins {
    core_clk retire_valid
    core_clk fetch_req_valid
    core_clk fetch_rsp_valid
    axi_clk  s_axi_awvalid
    axi_clk  s_axi_rvalid
}
foreach {clock pin} $pins {
    set edges [get_timing_edges -from u_block/$clock -to u_block/$pin]
    fail_if {[llength $edges] == 0} "no arc from $clock to $pin"
    if {[llength $edges] > 0} {
        report_edges -from u_block/$clock -to u_block/$pin
    }
}

if {[llength $failures] > 0} {
    error "readback: [llength $failures] faults in the Liberty views"
}
puts "readback: Liberty views read at $corners"
