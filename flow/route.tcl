# Parakeet global routing and repair
source flow/common.tcl
source flow/tree.tcl
read_views
read_corners
read_db $::env(IN_ODB)
read_tree_constraints $::env(SDC)
set_wire_parasitics
set_repair_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route globally
# Lower layers keep a larger share of their tracks back for pin access.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(REPORT_DIR)
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics
global_route -start_incremental
estimate_parasitics -global_routing
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
repair_design
# Global-route parasitics read pessimistic against extraction, and a full repair on them
# takes hours at this size, so only the worst share of the failing endpoints is repaired.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
check_supplies
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Check antennas
# The technology LEF of this kit states no antenna rules, so the check is expected to be empty.
repair_antennas
check_antennas

check_placement -verbose
write_db $::env(OUT_ODB)
