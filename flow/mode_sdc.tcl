# ------------------------------------------------------------------
# mode_sdc.tcl : otc constraints of one mode for integration
# ------------------------------------------------------------------

# The written file holds the port delays against the registers' mean
# clock arrival resolved to a reference pin, so it needs none of the
# project's scripts
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $::env(INPUT_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(INPUT_SPEF)

write_sdc -no_timestamp $::env(OUTPUT_SDC)
