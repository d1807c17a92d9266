# Parakeet global routing
source flow/common.tcl
read_views
read_db $::env(IN_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route globally
# Lower layers keep a larger share of their tracks back for pin access.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(REPORT_DIR)
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Timing repair is left to the clock tree stage and the ECO on the routed database.
# Each buffer that repair_design or repair_timing adds here is routed again at once, and at
# this size that took over 25 minutes for the slew repair alone.

# Check antennas
# The technology LEF of this kit states no antenna rules, so the check is expected to be empty.
repair_antennas
check_antennas

check_placement -verbose
write_db $::env(OUT_ODB)
