# ------------------------------------------------------------------
# cut_rc.tcl : via resistances for extraction
# ------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so extraction
# would take every via as a short. The platform's RC settings hold each
# cut layer's resistance in kohm.
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cut_layers  0
foreach line [split [read $rc_settings] \n] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
        incr cut_layers
    }
}
close $rc_settings
if {$cut_layers == 0} {
    error "cut_rc: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
