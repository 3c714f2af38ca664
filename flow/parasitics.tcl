# ------------------------------------------------------------------
# parasitics.tcl : an extraction with placement estimates for some nets
# ------------------------------------------------------------------

# read_with_estimates BASE NETS STEM CORNERS
#
# Every net gets its parasitics from BASE, the extraction of a routed
# database, except the nets that the file NETS names (one a line, as
# the database names them), which get placement estimates: nets that a
# stage made, rewired or moved, or left without wires. CORNERS lists the
# session's corners, or is empty in a session of one corner. STEM names
# the files written on the way.
#
# OpenSTA's read_spef drops the parasitics of every net that the file it
# reads lacks, estimates included (a one-net file read after
# estimate_parasitics left the other nets with their pin capacitance
# only), so each corner reads one complete file, which flow/spef_merge.py
# writes from BASE and the estimates. The estimate of single nets in the
# session (est::estimate_parasitic_net) gave the same figures in a trial,
# but after the ECO's netlist edits the next repair stopped on EST-0104
# (inconsistent parasitics state) unless the whole design was estimated
# and the extraction read again first, so the files are used throughout.
proc read_with_estimates {base nets stem corners} {
    set channel [open $nets]
    set text [string trim [read $channel]]
    close $channel
    set count [expr {$text eq "" ? 0 : [llength [split $text "\n"]]}]
    estimate_parasitics -placement -spef_file $stem.spef
    if {[llength $corners] == 0} {
        set pairs [list "" $stem.spef]
    } else {
        set pairs {}
        foreach corner $corners {
            lappend pairs $corner ${stem}_$corner.spef
        }
    }
    foreach {corner estimate} $pairs {
        if {![file exists $estimate]} {
            error "read_with_estimates: estimate_parasitics wrote no $estimate"
        }
        set merged $base
        if {$count > 0} {
            set merged ${stem}_merged[expr {$corner eq "" ? "" : "_$corner"}].spef
            exec python3 flow/spef_merge.py $base $estimate $nets $merged >@ stdout
        }
        if {$corner eq ""} {
            read_spef $merged
        } else {
            read_spef -corner $corner $merged
        }
        file delete $estimate
    }
    puts "read_with_estimates: $count nets estimated, the others from [file tail $base]"
}
