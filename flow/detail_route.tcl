# Parakeet detailed routing and fill
source flow/common.tcl
read_views
read_db $::env(IN_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route in detail
set reports $::env(REPORT_DIR)
# Stop after 24 passes, so that a run that does not converge still ends with a database and a
# violation report for the record.
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 24

# Fill the rows
# Decap cells are left out, because after routing they can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement -verbose
write_db $::env(OUT_ODB)
