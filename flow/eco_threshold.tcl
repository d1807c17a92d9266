# Parakeet threshold pass on the routed ECO layout
source flow/common.tcl
source flow/tree.tcl
read_views
read_corners
read_db $::env(IN_ODB)
# The layout as read, from which flow/eco_restore.py gives back any wiring that the swaps take
write_def $::env(BEFORE_DEF)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_repair_cells
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Time the routed layout on its own extraction
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
read_tree_constraints $::env(SDC)
puts "eco threshold: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Record each cell's master and count the nets with wiring
proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wired [wired_nets $block]

# Let the global router follow the swapped cells' nets
# repair_timing without it stopped on a segmentation fault in the global router's callback at
# the first swap. The callback can take the wiring off a swapped cell's nets (258 nets on run
# 27's layout), which flow/eco_restore.py gives back from the layout as read.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Swap thresholds on the failing setup paths
# The timing pass repairs the nets that it routes again on estimated parasitics, and their
# routes came out slower: run 27's layout read +12.6 ps before its route and -35.0 ps after.
# A threshold swap keeps the cell's layout and pins, so the routed wiring and its extraction
# stay valid, and nothing is routed again. On run 27's layout 97 swaps took setup from -35.0
# to -23.5 ps with hold unchanged.
repair_timing -setup -setup_margin $::env(ECO_THRESHOLD_MARGIN) -sequence vt_swap -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down -skip_last_gasp

# Give back the master of every cell that repair sized rather than swapped
# With the threshold swaps alone asked for, run 27's layout still had four cells sized up,
# such as _199217_ from BUFx3 to BUFx4f, whose pins move.
set swaps 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco threshold: the pass added $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $old {}] ne [regsub {_ASAP7_75t_(SL|L|R)$} $new {}]} {
    puts "eco threshold: $name back from $new to $old, whose layout it has"
    $inst swapMaster [[ord::get_db] findMaster $old]
    incr reverted
    continue
  }
  incr swaps
}
puts "eco threshold: $swaps threshold swaps, $reverted resizes given back, [expr {$wired - [wired_nets $block]}] nets without their wiring"

# Hold must not fall below the margin where it stood above it
puts "eco threshold: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_after < min($hold_before, $::env(HOLD_MARGIN))} {
  report_checks -path_delay min -digits 1 -format full_clock_expanded
  error [format "eco threshold: the swaps took hold from %.1f to %.1f ps" $hold_before $hold_after]
}
report_checks -path_delay max -digits 1 -group_path_count 5 -format end > $reports/setup_after.rpt
write_def $::env(OUT_DEF)
