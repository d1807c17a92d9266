# Parakeet final views
source flow/common.tcl
read_views
read_db $::env(IN_ODB)
set final $::env(FINAL_DIR)

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $final/parakeet.odb
write_def $final/parakeet.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/parakeet.v

# Extract parasitics with the kit's via resistances
extract_spef $final/parakeet.spef
