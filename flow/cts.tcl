# Parakeet clock tree and hold repair
source flow/common.tcl
source flow/tree.tcl
read_views
read_corners
read_db $::env(IN_ODB)
read_constraints $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

set_repair_cells

# Detach the SRAM clock pins
# The tree builder would put the macros on a tree of their own. They are hung on the
# register tree once it is built, ahead of the registers that drive their inputs.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $inst $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins detached"

# Build the trunk
# The clock enters at the north centre. One buffer beside the pin drives the trunk down
# the vertical channel to a second buffer at the centre of the core, which roots the tree.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set units [$block getDbUnitsPerMicron]
set north_y [expr {[$core yMax] - 4 * $units}]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]

# Insert one trunk buffer on a net, which hands all its loads to the buffer's output net
proc insert_trunk_buffer {net name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  set core [$block getCoreArea]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {$x - [$::trunk_master getWidth] / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]

  # Take the row's orientation, because the legalizer skips a firm cell and a flipped one
  # would put its supply pins on the opposite rails. The orientation is set first, since
  # setOrient turns the cell about its origin and setLocation then puts the box in the row.
  set orient {}
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      set orient [$candidate getOrient]
    }
  }
  if {$orient eq {}} {
    error "clock tree: no row at y = $y for $name"
  }
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts "clock tree: $name drives [llength [$output getITerms]] pins"
  return $output
}
set trunk [insert_trunk_buffer [$block findNet clk] clk_trunk_north $centre_x $north_y]
insert_trunk_buffer $trunk clk_trunk_centre $centre_x $centre_y
global_connect

# Build the tree below the trunk
# This tool version steers round the macros and balances levels unasked: it reports
# -obstruction_aware and -balance_levels as obsolete (CTS-0128, CTS-0132).
clock_tree_synthesis \
  -root_buf $::env(CLOCK_TRUNK_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move stray registers and size the clock gates
move_stray_registers
estimate_parasitics -placement
size_clock_gates
estimate_parasitics -placement

# Find the flops behind a net, through buffers and inverters
proc driving_flops {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFFH)} $master]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm A] getNet]
      }
    }
  }
  return $flops
}

# Read the slow corner's late clock arrival at a pin
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# List the clock nets from a leaf net up to the root, each with whether a clock gate lies above it
proc clock_path_up {net} {
  set nets {}
  set last_gate -1
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set last_gate [expr {[llength $nets] - 1}]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  set path {}
  foreach net $nets {
    lappend path [list $net [expr {[llength $path] <= $last_gate}]]
  }
  return $path
}

# Read the late clock arrival at a net's driver, zero at the port
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# Pick the net of a {net arrival ...} list whose arrival lies closest to a target
proc closest_tap {candidates target} {
  set best ""
  foreach {net arrival} $candidates {
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Tap each SRAM clock pin ahead of its input registers
# Each macro gets a clock buffer of its own beside its clock pins, fed from the clock net
# above the registers' leaf net, and above any clock gate, whose arrival lies closest to
# the registers' mean arrival less the lead and less the delay from the tap to the pin.
set lead $::env(SRAM_CLOCK_LEAD)
set sram_plan [dict create]
foreach entry $sram_clocks {
  lassign $entry inst iterm original
  set macro [$inst getName]
  if {[dict exists $sram_plan $macro]} continue
  set flops {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend flops {*}[driving_flops [$input getNet]]
  }
  set flops [lsort -unique $flops]
  if {![llength $flops]} {
    error "no registers drive the inputs of $macro"
  }
  set total 0.0
  set leaves [dict create]
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set mean [expr {$total / [llength $flops]}]
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set candidates {}
  foreach step [clock_path_up [$block findNet $leaf]] {
    lassign $step net gated
    if {!$gated} {
      lappend candidates $net [net_arrival $net]
    }
  }
  if {![llength $candidates]} {
    error "no ungated clock net above the registers of $macro"
  }
  dict set sram_plan $macro [dict create inst $inst iterm $iterm mean $mean count [llength $flops] \
    flops $flops candidates $candidates tap [closest_tap $candidates [expr {$mean - $lead}]]]
}

# Place each macro's clock buffer in the row beside its clock pin
set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
dict for {macro plan} $sram_plan {
  set inst [dict get $plan inst]
  set pin_box [[dict get $plan iterm] getBBox]
  set macro_box [$inst getBBox]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 2 * $halo - [$sram_buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $halo}]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
  set y [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row * $row}]
  set name [string map {. _ [ _ ] _ \\ {}} $macro]_clock
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [dict get $plan tap]
  [$buffer findITerm Y] connect $net
  foreach entry $sram_clocks {
    if {[lindex $entry 0] eq $inst} {
      [lindex $entry 1] connect $net
    }
  }
  dict set sram_plan $macro buffer $buffer
}
global_connect
estimate_parasitics -placement

# Move each tap once, allowing for the delay from the tap to the pin just measured
proc sram_pin_arrival {plan} {
  set iterm [dict get $plan iterm]
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
dict for {macro plan} $sram_plan {
  set delay [expr {[sram_pin_arrival $plan] - [net_arrival [dict get $plan tap]]}]
  set tap [closest_tap [dict get $plan candidates] [expr {[dict get $plan mean] - $lead - $delay}]]
  if {$tap ne [dict get $plan tap]} {
    set input [[dict get $plan buffer] findITerm A]
    $input disconnect
    $input connect $tap
    dict set sram_plan $macro tap $tap
  }
}
estimate_parasitics -placement

# Report the SRAM clock taps
dict for {macro plan} $sram_plan {
  set arrival [sram_pin_arrival $plan]
  set mean [dict get $plan mean]
  puts [format "clock tree: %s from %s, clock pin at %.1f ps, %d input registers at %.1f ps, lead %.1f ps" \
    $macro [[dict get $plan tap] getName] $arrival [dict get $plan count] $mean [expr {$mean - $arrival}]]
}

# Balance the gated branches and trim the port registers
# This follows the SRAM taps, because their wires load the upper nets of the tree.
balance_gates 4
report_gates
trim_port_registers
report_gates

# Choose the SRAM taps again on the balanced tree
# Balancing delays gated input registers, so the taps chosen before it can leave a macro
# clocked far ahead of its registers. Each macro tries the three ungated nets above its
# registers whose arrival lies closest to their mean less the lead and less the delay to the
# pin, delay chains of the gates included, and keeps the one whose pin arrival comes
# nearest the lead, because the delay to the pin changes with the tap's place.
proc sram_lead_error {plan mean lead} {
  return [expr {abs($mean - [sram_pin_arrival $plan] - $lead)}]
}
estimate_parasitics -placement
dict for {macro plan} $sram_plan {
  set flops [dict get $plan flops]
  set total 0.0
  set leaves [dict create]
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set mean [expr {$total / [llength $flops]}]
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set delay [expr {[sram_pin_arrival $plan] - [net_arrival [dict get $plan tap]]}]
  set target [expr {$mean - $lead - $delay}]
  set ranked {}
  foreach step [clock_path_up [$block findNet $leaf]] {
    lassign $step net gated
    if {!$gated && $net ne [dict get $plan tap]} {
      lappend ranked [list $net [expr {abs([net_arrival $net] - $target)}]]
    }
  }
  set best [dict get $plan tap]
  set best_error [sram_lead_error $plan $mean $lead]
  set input [[dict get $plan buffer] findITerm A]
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 2] {
    set net [lindex $candidate 0]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [sram_lead_error $plan $mean $lead]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  dict set sram_plan $macro tap $best
  dict set sram_plan $macro mean $mean
}
estimate_parasitics -placement

# Balance the gates again
# A tap on a gate's delay chain loads it and makes that gate's registers later, by up to
# 120 ps when three entry macros share one chain, so the chains are trimmed once more.
balance_gates 2
estimate_parasitics -placement
report_gates
dict for {macro plan} $sram_plan {
  set arrival [sram_pin_arrival $plan]
  set mean [expr {[mean [lmap flop [dict get $plan flops] {get_property [get_pins [$flop getName]/CLK] arrival_max_rise}]]}]
  puts [format "clock tree: %s from %s after balancing, clock pin at %.1f ps, input registers at %.1f ps, lead %.1f ps" \
    $macro [[[[dict get $plan buffer] findITerm A] getNet] getName] $arrival $mean [expr {$mean - $arrival}]]
}

# Repeat the taps that lie far from the macro clock buffers
# A tap on an upper net of the tree can lie across the die from its macro, and the macro's
# clock buffer then sees a slow edge. A tap on a gate's delay chain can give a slow edge at a
# shorter distance, because the chain's small buffers drive it. Each tap's buffers beyond the
# distance or the slew get one repeater halfway between the tap's driver and their mean here,
# before the tree is timed, so that the hold and setup repairs below see the new arrivals.
proc pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}
set repeat_reach [expr {round($::env(SRAM_CLOCK_REPEAT_DISTANCE) * $units)}]
set repeater_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_REPEATER)]
set far_buffers [dict create]
dict for {macro plan} $sram_plan {
  set input [[dict get $plan buffer] findITerm A]
  set driver [[$input getNet] getFirstOutput]
  set reach [distance [centre [$driver getInst]] [centre [dict get $plan buffer]]]
  puts [format "clock tree: %s clock buffer %.1f um from %s, %.1f ps at its input" $macro \
    [ord::dbu_to_microns $reach] [[$driver getInst] getName] [pin_slew $input]]
  if {$reach > $repeat_reach || [pin_slew $input] > $::env(SRAM_CLOCK_REPEAT_SLEW)} {
    dict lappend far_buffers [[$input getNet] getName] $input
  }
}
dict for {name inputs} $far_buffers {
  set driver [[$block findNet $name] getFirstOutput]
  set origin [centre [$driver getInst]]
  set xs [lmap iterm $inputs {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $inputs {lindex [centre [$iterm getInst]] 1}]
  set point [list [expr {int(([lindex $origin 0] + [mean $xs]) / 2)}] [expr {int(([lindex $origin 1] + [mean $ys]) / 2)}]]
  set repeater [insert_clock_buffer $repeater_master $inputs $point sram_clock_repeater]
  puts [format "clock tree: %s on %s drives %d macro clock buffers" [$repeater getName] $name [llength $inputs]]
}
estimate_parasitics -placement
dict for {macro plan} $sram_plan {
  set input [[dict get $plan buffer] findITerm A]
  set arrival [sram_pin_arrival $plan]
  set mean [expr {[mean [lmap flop [dict get $plan flops] {get_property [get_pins [$flop getName]/CLK] arrival_max_rise}]]}]
  puts [format "clock tree: %s after repeating, %.1f ps at its clock buffer, clock pin at %.1f ps, lead %.1f ps" \
    $macro [pin_slew $input] $arrival [expr {$mean - $arrival}]]
}

# Time the built tree
# Reading the constraints again moves the port budgets onto the mean register arrival.
estimate_parasitics -placement
read_tree_constraints $::env(SDC)
check_constrained
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew and capacitance, data nets to the flow's own tighter slew limit
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
estimate_parasitics -placement
repair_design_with_scan_enable
global_connect
detailed_placement

# Repair setup, then hold with a margin at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0

# Connect the new cells' supplies and legalize
global_connect
check_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUT_ODB)
