# Parakeet ECO on the routed database
source flow/common.tcl
source flow/tree.tcl
read_views
read_corners
read_db $::env(IN_ODB)
read_tree_constraints $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_repair_cells
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Time the routed layout on its parasitics, extracted by flow/extract.tcl
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

# Record every cell, its footprint and its place
# A threshold swap keeps the cell's layout and pins, so only the flavour suffix is dropped.
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# Take out the fillers and let the global router follow each net that repair changes
# The routed nets keep the guides of their first global route.
remove_fillers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair setup by sizing and threshold swaps alone, then hold
# A net keeps its extracted parasitics only while its pins stay as they were, and in a fresh
# session the global router holds no routes to estimate a changed net from. Setup is
# therefore repaired without new buffers, and only hold repair adds them, beside their
# loads, where the stale parasitics of the net they split err by little. Slew is left to the
# repairs before detailed routing, because repair_design here stops on the missing global
# routes (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -skip_buffer_removal
puts "eco: after repair, on the extracted parasitics of the nets left alone"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_after.rpt

# Lock the cells whose layout repair left alone, and legalize the new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Destroy the wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    lappend changed $inst
  }
}
set rerouted [destroy_wires_of $changed]
puts "eco: [llength $changed] cells added, resized or moved, $rerouted nets to route again"

# Write the patched layout
# The changed nets are routed by flow/eco_route.py with every other net held as fixed wiring,
# because the detailed router given the whole routed database grew past 40 GB before its
# first pass (run 16).
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
