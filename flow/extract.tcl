# ------------------------------------------------------------------
# extract.tcl : otc parasitics of the routed database
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, and
# a database written after it breaks minimum area and via enclosure on M2
# and M3. A stage that writes its database reads the parasitics from this
# session of its own.
read_db $::env(INPUT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
