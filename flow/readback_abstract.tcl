# ------------------------------------------------------------------
# readback_abstract.tcl : otc LEF and Liberty views read by OpenROAD
# ------------------------------------------------------------------

set design    $::env(DESIGN)
set view_dir  $::env(VIEW_DIR)
set work_dir  $::env(READBACK_DIR)
set failures  {}

proc fail_if {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
        puts "readback: $message"
    }
}

# ==================================================================
# Abstract
# ==================================================================

read_lef $::env(TECH_LEF)
read_lef $view_dir/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "readback: $design.lef holds no macro $design"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set width  [expr {round(($die_x1 - $die_x0) * $dbu)}]
set height [expr {round(($die_y1 - $die_y0) * $dbu)}]
puts [format "readback: macro %s, class %s, %.3f x %.3f um" $design [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
fail_if {[$master getType] ne "BLOCK"} "macro $design is not of class BLOCK"
fail_if {[$master getWidth] != $width || [$master getHeight] != $height} \
    "macro $design is not the size of the die ($::env(DIE_AREA))"

# Signal pins must sit on the outline, supply pins on the top layer
set edges    [dict create west 0 north 0 south 0 east 0]
set inside   {}
set signals  {}
set supplies [dict create]
set top_layer [lindex $::env(POWER_LAYERS) end]
foreach mterm [$master getMTerms] {
    set name  [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        set straps 0
        foreach box $boxes {
            if {[[$box getTechLayer] getName] eq $top_layer} {
                incr straps
            }
        }
        puts "readback: supply pin $name ([$mterm getSigType]), $straps shapes on $top_layer"
        fail_if {$straps == 0} "supply pin $name has no shape on $top_layer"
        dict set supplies $name [$mterm getSigType]
        continue
    }
    lappend signals $name
    if {[llength $boxes] == 0} {
        lappend inside $name
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == 0} {
        dict incr edges west
    } elseif {[$box xMax] == $width} {
        dict incr edges east
    } elseif {[$box yMax] == $height} {
        dict incr edges north
    } elseif {[$box yMin] == 0} {
        dict incr edges south
    } else {
        lappend inside $name
    }
}
puts "readback: [llength $signals] signal pins, by edge: $edges"
fail_if {[llength $inside] > 0} "[llength $inside] signal pins are off the outline, first [lindex $inside 0]"
fail_if {$supplies ne [dict create VDD POWER VSS GROUND] && $supplies ne [dict create VSS GROUND VDD POWER]} \
    "supply pins are not VDD (power) and VSS (ground): $supplies"

# ==================================================================
# Timing views
# ==================================================================

define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
    read_liberty -corner $corner $view_dir/${design}_$corner.lib
}

# The timing views list VDD and VSS as plain pins, so they are compared
# with the LEF's too
foreach corner $::env(VIEW_CORNERS) {
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength $cell] != 1} {
        fail_if 1 "${design}_$corner.lib holds no cell $design"
        continue
    }
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend ports [[$members next] name]
            }
            $members finish
        } else {
            lappend ports [$port name]
        }
    }
    $iterator finish
    set lef_pins [lsort [concat $signals [dict keys $supplies]]]
    set missing {}
    foreach name $lef_pins {
        if {$name ni $ports} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $ports {
        if {$name ni $lef_pins} {
            lappend extra $name
        }
    }
    puts "readback: $corner view, [llength $ports] pins, [llength $missing] LEF pins missing, [llength $extra] pins not in the LEF"
    fail_if {[llength $missing] + [llength $extra] > 0} "$corner view and LEF disagree on pins, first [lindex [concat $missing $extra] 0]"
}

# ==================================================================
# Link in a top of one instance
# ==================================================================

file mkdir $work_dir
set channel [open $work_dir/abstract_top.v w]
puts $channel "module ${design}_readback (core_clk, axi_clk);"
puts $channel "  input core_clk;"
puts $channel "  input axi_clk;"
puts $channel "  $design u_block (.core_clk(core_clk), .axi_clk(axi_clk));"
puts $channel "endmodule"
close $channel

read_verilog $work_dir/abstract_top.v
link_design ${design}_readback

set instance [[ord::get_db_block] findInst u_block]
set cell     [[get_cells u_block] liberty_cell]
fail_if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design} "u_block did not link to the LEF macro"
fail_if {$cell eq "NULL" || [$cell name] ne $design} "u_block did not link to the Liberty cell"
puts "readback: u_block linked to LEF macro and Liberty cell $design"

if {[llength $failures] > 0} {
    error "readback: [llength $failures] faults in the abstract and timing views"
}
puts "readback: abstract and timing views read"
