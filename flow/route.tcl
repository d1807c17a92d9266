# Parakeet global routing
source flow/common.tcl
source flow/tree.tcl
read_views
read_corners
read_db $::env(IN_ODB)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_repair_cells

# Route globally
# Lower layers keep a larger share of their tracks back for pin access.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(REPORT_DIR)
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Time on global-route parasitics
# The constraints are read once the routes are in, because the port budgets start at the
# register whose clock arrives at the mean on the timing at hand.
estimate_parasitics -global_routing
read_tree_constraints $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew, capacitance and fanout on global-route parasitics
# The placement estimate missed the routed wires by over 100 ps at the slow corner, so the
# last repair before detailed routing works on the global routes.
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
repair_design_with_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Report what setup repair starts from, since run 32's setup repair ran for over two and a
# half hours on this stage with no report of what it was given.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
  > $reports/setup_after_design.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 2 > $reports/setup_path_after_design.rpt

# Repair setup, then hold with a margin at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0

# Report setup after hold repair, ahead of legalization and the incremental route, since runs
# 34 and 36 lost 50 to 67 ps between setup repair and the stage's end with nothing between.
report_worst_slack -max -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 2 > $reports/setup_path_after_hold.rpt
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Report timing after repair
estimate_parasitics -global_routing
report_checks -path_delay max -fields {slew cap fanout} -digits 2 > $reports/setup_path_final.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_supplies

# Check antennas
# The technology LEF of this kit states no antenna rules, so the check is expected to be empty.
repair_antennas
check_antennas

check_placement -verbose
write_db $::env(OUT_ODB)
