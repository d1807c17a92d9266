# Parakeet ECO skew move on a merged ECO layout, ahead of a further route round
#
# The move of flow/eco_procs.tcl (move_launch_registers), which flow/eco.tcl makes before its
# repair, here on a layout read from DEF: the launch registers of the worst setup misses move
# to an earlier leaf of their domain, the wiring of the leaf nets whose pins changed is taken
# off, and the layout is written as DEF for flow/eco_release.py and flow/eco_route.py. Timing
# is read on the parasitics given, extracted from an earlier state of the same layout: the
# clock nets that the choice reads are the same, and the data nets' figures are estimates.
#
# Inputs (environment): MERGED_DEF, SPEF, SDC, OUT_DEF, REPORT_DIR and the ECO settings of
# flow/config.mk.
source flow/common.tcl
source flow/tree.tcl
source flow/eco_procs.tcl
read_views
read_corners
read_def $::env(MERGED_DEF)
set_wire_parasitics
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
read_tree_constraints $::env(SDC)
puts "eco skew: before the move"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set nets [move_launch_registers $::env(ECO_SKEW_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) \
  $::env(ECO_SKEW_REACH) $::env(ECO_SKEW_MOVES)]
puts "eco skew: after the move (the changed leaf nets on their old parasitics)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set released 0
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "eco skew: [expr {[llength $nets] / 2}] registers moved, wiring taken off $released leaf nets"
write_def $::env(OUT_DEF)
