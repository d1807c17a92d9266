# Parakeet fill
source flow/common.tcl
read_views
read_db $::env(IN_ODB)

# Fill the rows
# Each threshold voltage needs fillers of its own implant, and decap cells are left out
# because after routing they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement -verbose
write_db $::env(OUT_ODB)
