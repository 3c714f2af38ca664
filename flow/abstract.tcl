# ------------------------------------------------------------------
# abstract.tcl : otc LEF abstract for integration
# ------------------------------------------------------------------

read_db $::env(INPUT_ODB)

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
