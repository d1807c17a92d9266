# Parakeet B0 ECO
source flow/common.tcl
source flow/tree.tcl
source flow/eco_procs.tcl
read_views
read_corners
read_db $::env(IN_ODB)
# The layout as read, from which flow/eco_restore.py gives back the wiring that repair takes
# from nets it leaves unchanged
write_def $::env(BEFORE_DEF)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_repair_cells
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Print slack at both corners and the pins over their slew limit
proc report_corners {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "b0 eco %s, %s: worst setup slack %.1f ps, setup TNS %.1f ps, worst hold slack %.1f ps" \
      $stage $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  puts "b0 eco $stage: [regexp -all -line {VIOLATED} [sta::redirect_string_end]] pins over their slew limit"
}

# Time A0's routed layout on its extracted parasitics
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
read_tree_constraints $::env(SDC)
report_corners "before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

# Record every instance, its master and its place
# Fill and tap cells carry no logic, so they stay out of the record and of the count below.
set physical {CORE_SPACER CORE_WELLTAP}
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in $physical} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hold the clock tree
# Repair leaves clock nets alone already. Marking the tree's nets and drivers also keeps its
# buffers and gates from being resized.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend held $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend held [$iterm getInst]
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "b0 eco: [llength $held] clock nets and drivers held"

# Take out the fillers and open the global routes
remove_fillers
global_route -start_incremental

# Repair slew, capacitance and fanout first
# repair_design reads only the design's slew limit and not the SDC's -data_path one, so the
# data limit is set on the whole design here. Clock nets are held, and from here on this
# session's slew reports hold their pins to the data limit too.
# After hold repair had split nets, repair_design stopped on a net that the global routes no
# longer reached (RSZ-0074), so it runs while every net still has its routes.
# The HB delay cells and BUFx2 and BUFx3 stay out of it, as in flow/eco.tcl, since they drove
# routed nets far over the limit there.
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
set wire_buffer_bars [get_lib_cells {*/HB* */BUFx2_* */BUFx3_*}]
set_dont_use $wire_buffer_bars
repair_design
unset_dont_use $wire_buffer_bars
set_repair_cells

# Split each net that stays over the slew target on A0's extracted parasitics
# repair_design judges a net by its placement estimate, and a B0 trial on run 29's layout left
# 165 data pins between 100 and 124.4 ps, most on routed nets from a driver to a wire buffer of
# A0's flow. repair_design runs without a margin, because with A0's 10% it added 4,249
# buffers and put the ECO at 4.31% of A0's instances, over the 3% cap.
proc changed_cell {inst} {
  global before
  set name [$inst getName]
  return [expr {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne \
    [list [[$inst getMaster] getName] [$inst getLocation]]}]
}
set slew_target [expr {$::env(DATA_SLEW_LIMIT) * (100 - $::env(B0_SLEW_MARGIN)) / 100.0}]
split_slow_nets $slew_target $::env(DATA_SLEW_LIMIT) $reports/slew_split.rpt $::env(ECO_SPLIT_BUFFER) changed_cell "b0 eco"

# Repair setup by threshold swaps first, then by sizing and swaps
# A changed net loses its extracted parasitics, and the session holds no global routes to
# estimate it from. New buffers therefore come only from slew and hold repair, beside their
# loads, where the old parasitics of the net that they split err by little. A threshold swap
# keeps the cell's layout and pins, so its nets keep their wiring.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal

# Repair hold with B0's margin on top of the SDC's uncertainty
# A0's margin of 10 ps gave 1,726 hold buffers here. The flow's timing at FF on its own
# extraction equals sign-off's (run 29, +7.1 ps in both), so B0 keeps 5 ps for the new wiring.
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -setup_margin 0 -skip_buffer_removal
foreach object $held {
  $object setDoNotTouch 0
}

# Lock the cells that repair left alone, and legalize the new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_corners "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_after.rpt

# Count added and moved instances against the cap
# A0's count is every instance but fill and tap cells. An instance is added when its name is
# new, and moved when its origin or orientation changed. A resize in place is neither.
set added 0
set moved 0
set resized 0
set kept [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in $physical} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $before] - [dict size $kept]}]
set cap [expr {int($::env(ECO_CAP_PCT) * [dict size $before] / 100.0)}]
puts [format "b0 eco: %d added, %d moved, %d resized, %d removed of A0's %d instances" \
  $added $moved $resized $removed [dict size $before]]
puts [format "b0 eco: added and moved %d (%.2f%%) against the cap of %d (%s%%)" \
  [expr {$added + $moved}] [expr {100.0 * ($added + $moved) / [dict size $before]}] $cap $::env(ECO_CAP_PCT)]

# Stop ahead of the route when the ECO is over the cap
if {$added + $moved > $cap} {
  error "b0 eco: added and moved [expr {$added + $moved}] instances, over the cap of $cap"
}

# Destroy the wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
set rerouted [destroy_wires_of $changed]
puts "b0 eco: [llength $changed] cells added, resized or moved, $rerouted nets to route again"

# Write the repaired layout
# flow/eco_restore.py gives back the wiring of the nets whose cells kept their layout, those
# of threshold swaps included, and flow/eco_route.py routes the rest with all other wiring
# held fixed.
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
