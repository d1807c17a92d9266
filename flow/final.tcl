# Parakeet final views
source flow/common.tcl
read_views
read_db $::env(IN_ODB)
set final $::env(FINAL_DIR)

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $final/parakeet.odb
write_def $final/parakeet.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/parakeet.v

# Extract parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/parakeet.spef

# Stop on an empty extraction, because write_spef then reports it only as information
if {![file exists $final/parakeet.spef] || [file size $final/parakeet.spef] < 1000000} {
  error "extraction gave no parasitics for $final/parakeet.spef"
}
