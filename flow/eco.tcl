# Parakeet ECO on the routed database
source flow/common.tcl
source flow/tree.tcl
source flow/eco_procs.tcl
read_views
read_corners
read_db $::env(IN_ODB)
# The routed layout as read, from which flow/eco_restore.py gives back the wiring that repair
# takes from nets it leaves unchanged
write_def $::env(BEFORE_DEF)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_repair_cells
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Time the routed layout on its parasitics, extracted by flow/extract.tcl
# The parasitics are read ahead of the constraints, because the port budgets count from the
# register whose clock arrives at the mean, and the constraints pick it on the timing at hand.
# Read the other way round, the run 20 layout met its input budgets 9 ps better than sign-off.
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
read_tree_constraints $::env(SDC)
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

# Move each register whose clock pin sees more than the clock slew target to the nearest leaf
# of its own domain
# Run 24's sign-off found u_walker.fill_line[162] 48 um from the other 16 loads of its leaf
# (113.6 ps against 60 at TT); it stood there from placement on, and the tree stage moves only
# the registers that hang on upper nets of the tree.
set moved_nets [move_far_registers $::env(ECO_CLOCK_PIN_SLEW)]

# Clock the launch registers of the worst setup misses from an earlier leaf where their own
# inputs and the hold of their paths leave room (flow/eco_procs.tcl, run 29)
lappend moved_nets {*}[move_launch_registers $::env(ECO_SKEW_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) \
  $::env(ECO_SKEW_REACH) $::env(ECO_SKEW_MOVES)]

# Repair slew, capacitance and fanout on the extracted parasitics
# Run 24's routed layout had 168 pins over the 150 ps limit at SS, such as wire9504/A at
# 287.6 ps on a 58 um net from an INVx2, because the repairs before detailed routing saw
# global-route parasitics only. After hold repair has split nets, repair_design stops on a
# net that the global routes no longer reach (RSZ-0074, see flow/b0_eco.tcl), so it runs
# first, with a margin for the routes of the nets that it adds. The clock nets over the limit
# were mended by flow/eco_clock.tcl.
# The HB delay cells, which set_repair_cells frees for hold repair, stay out of it: run 26's
# repair took HB1xp67 for all 64 of its buffers, which then drove their routed nets at up to
# 478 ps at SS. So do BUFx2 and BUFx3: run 27's repair took them for 65 of its buffers, and
# its worst setup path ran through one (wire2, 111 ps at its output).
set_max_fanout $::env(MAX_FANOUT) [current_design]
set wire_buffer_bars [get_lib_cells {*/HB* */BUFx2_* */BUFx3_*}]
set_dont_use $wire_buffer_bars
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
unset_dont_use $wire_buffer_bars
set_repair_cells

# Split each long net that stays over the slew target on its extracted parasitics
# repair_design judges a net by its placement estimate. Run 26's sign-off found about 30 routed
# nets of 100 to 160 um behind the wire buffers of earlier stages still over the limit at SS
# (up to 255 ps at load_slew9102/A), because their routes ran longer than the estimate. A net
# that repair_design split or moved carries stale parasitics and is left to it, as is the
# scan-enable tree, which is sized below. A net whose driver was only resized keeps its wiring
# and is split. Run 35 left 17 pins over 150 ps (worst 180.6 ps at _176429_/A) on nets whose
# drivers repair_design had sized up without bringing them under the limit.
proc added_or_moved_cell {inst} {
  global before
  set name [$inst getName]
  return [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
}
set slew_target [expr {$::env(ECO_SLEW_LIMIT) * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
split_slow_nets $slew_target $::env(ECO_SLEW_LIMIT) $reports/slew_split.rpt $::env(ECO_SPLIT_BUFFER) added_or_moved_cell "eco"

# Repair setup by threshold swaps first, then by sizing and swaps, then hold
# A threshold swap keeps the cell's layout and pins, so its nets keep their wiring, while a
# resized cell's nets are routed again. On run 19's routed layout the swaps alone took the
# worst setup slack from -66.2 ps to +25.7 ps, with 68 cells sized up in their last pass,
# where run 21's ECO, which sized and swapped at once, changed the footprint of 983 cells.
# A net keeps its extracted parasitics only while its pins stay as they were, and in a fresh
# session the global router holds no routes to estimate a changed net from. Setup is
# therefore repaired without new buffers, and only slew and hold repair add them, beside
# their loads, where the stale parasitics of the net they split err by little.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -skip_buffer_removal

# Delay the data of each endpoint that hold repair left short
# repair_timing can stop with endpoints left (RSZ-0064). A delay cell at the endpoint's data
# pin adds delay to that endpoint alone, so it goes only where setup has room for it.
set inserted 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  for {set count 0} {$count < 3 && [get_property [get_pins $pin] slack_min] < $::env(HOLD_MARGIN)} {incr count} {
    if {[get_property [get_pins $pin] slack_max] < $::env(ECO_HOLD_SETUP_ROOM)} {
      puts "eco: no setup room for a delay cell at $pin"
      break
    }
    set name eco_hold_[incr inserted]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
  }
  puts [format "eco: %s hold slack %.1f ps, setup slack %.1f ps" $pin \
    [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
}

# Strengthen the scan-enable tree
# The functional constraints hold scan_en at 0, so no repair sees the slew of its tree. With
# the case analysis lifted, each of its buffers whose loads see more than the data slew
# limit takes the next larger size. The levels go from the root down, because a buffer's
# output slew follows its input's, and run 21 sized up 788 times when all levels went at once.
proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set worst [expr {max($worst, [get_property [get_pins $load] slew_max])}]
  }
  return $worst
}
unset_case_analysis [get_ports scan_en]
set enable_sizes $::env(SCAN_ENABLE_SIZES)
set levels [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_buffer_(\d+)_} [$inst getName] -> level]} {
    dict lappend levels $level $inst
  }
}
set resized 0
foreach level [lsort -integer -decreasing [dict keys $levels]] {
  for {set pass 0} {$pass < [llength $enable_sizes]} {incr pass} {
    set changed 0
    foreach inst [dict get $levels $level] {
      regexp {^(.*)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavour
      set next [lsearch $enable_sizes $size]
      if {$next < 0 || $next == [llength $enable_sizes] - 1} continue
      if {[worst_load_slew $inst] > $::env(DATA_SLEW_LIMIT)} {
        replace_cell [get_cells [$inst getName]] [lindex $enable_sizes [expr {$next + 1}]]$flavour
        incr changed
      }
    }
    incr resized $changed
    if {!$changed} break
  }
}
puts "eco: $resized resizes of scan-enable buffers"
set_case_analysis 0 [get_ports scan_en]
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
foreach net $moved_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] cells added, resized or moved, $rerouted nets to route again"

# Write the repaired layout
# repair_timing can take the wiring off the nets of cells whose threshold it swaps (2,176 nets
# in run 24); flow/eco_restore.py copies it back from the layout as read. flow/eco_route.py
# then gives guides to the changed nets alone, because the detailed router given guides for
# every net of the routed database grew past 40 GB before its first pass (run 16).
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
