# Parakeet detailed routing
source flow/common.tcl
read_views
read_db $::env(IN_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route in detail
# Stop after 24 passes, so that a run that does not converge still ends with a database and a
# violation report for the record.
set reports $::env(REPORT_DIR)
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 24
write_db $::env(OUT_ODB)
