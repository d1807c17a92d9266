# Parakeet repeaters on the rule trunk nets
#
# The two trunk nets of the tree that carry the double-spacing rule also drive the clock
# buffers of the tag and staging macros, up to 200 um from the trunk buffer. Run 29's sign-off
# read 152 to 171 ps at those buffers at SS against 150, while the trunk's own loads near the
# driver stay under 90 ps, so the slew comes from the long wire and not from the driver. Routing
# the nets again on the upper layers read worse (runs 26 and 27), so each such net gets one
# repeater halfway between its driver and the far loads, which then hang on the repeater's
# own net with the same rule. The loads within ECO_REPEAT_DISTANCE of the driver keep the net.
# The macros' inputs had 26.6 ps or more of hold at FF in run 29, so the few ps by which the
# macro clocks move leave them met.
#
# Inputs (environment): IN_ODB, SPEF (its extracted parasitics), SDC, BEFORE_DEF, OUT_DEF,
# REPORT_DIR and the settings of flow/config.mk. Writes REPORT_DIR/clock_nets.txt with the nets
# to route again, one a line, empty when no net qualifies.
source flow/common.tcl
source flow/tree.tcl
source flow/eco_procs.tcl
read_views
read_corners
read_db $::env(IN_ODB)
write_def $::env(BEFORE_DEF)
set_wire_parasitics
set block [ord::get_db_block]
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
read_tree_constraints $::env(SDC)
set reach [ord::microns_to_dbu $::env(ECO_REPEAT_DISTANCE)]
set master [[ord::get_db] findMaster $::env(ECO_REPEAT_BUFFER)]
if {$master eq "NULL"} {
  error "eco repeat: no master $::env(ECO_REPEAT_BUFFER)"
}

# Print the slew and arrival at each load of the chosen nets
proc report_loads {tag nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [iterm_name $iterm]]
      puts [format "eco repeat %s: %s on %s, slew %.1f ps, arrival %.1f ps at SS" $tag [iterm_name $iterm] \
        [$net getName] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
  }
}

# Late arrival at SS and early arrival at FF at the output of a load that passes the clock on
proc output_arrivals {iterm} {
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output $iterm
  }
  set pin [get_pins [iterm_name $output]]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Find the rule nets with loads beyond the reach
set splits {}
foreach net [clock_nets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set origin [centre [[$net getFirstOutput] getInst]]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance [centre [$iterm getInst]] $origin] > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    lappend splits [list $net $far]
  }
}
set nets [lmap split $splits {lindex $split 0}]
report_loads "before, extracted" $nets

# Compare before and after on placement estimates, since the new nets have no extraction
estimate_parasitics -placement
report_loads "before, estimated" $nets
set arrivals [dict create]
foreach split $splits {
  lassign $split net far
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $far $iterm] < 0} {
      dict set arrivals [iterm_name $iterm] [output_arrivals $iterm]
    }
  }
}

# Put a repeater halfway between each driver and its far loads
set before_names [dict create]
foreach inst [$block getInsts] {
  dict set before_names [$inst getName] 1
}
set changed {}
set repeaters {}
foreach split $splits {
  lassign $split net far
  set origin [centre [[$net getFirstOutput] getInst]]
  set xs [lmap iterm $far {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $far {lindex [centre [$iterm getInst]] 1}]
  set point [list [expr {([lindex $origin 0] + int([mean $xs])) / 2}] [expr {([lindex $origin 1] + int([mean $ys])) / 2}]]
  set buffer [insert_clock_buffer $master $far $point eco_repeat]
  set output [[$buffer findITerm Y] getNet]
  $output setNonDefaultRule [$net getNonDefaultRule]
  lappend changed $net $output
  lappend repeaters $buffer $point
  puts "eco repeat: [$buffer getName] at ([um [lindex $point 0]], [um [lindex $point 1]]) um on [$net getName] for [join [lmap iterm $far {iterm_name $iterm}] {, }]"
}

# Give the staying loads back their arrival
# With the far wire off the driver, the loads that stay see a lighter driver and a faster
# edge: in this stage's first trial the trunk buffers below the tag net came 17 ps early at
# SS, which moves their whole quadrant against the rest, and sizing the drivers down to
# compensate made the repeaters' own branches up to 40 ps late. So delay cells go ahead of
# each staying load that does not drive another repeated net (keep_arrival), as in the clock
# pass, and the repeated branches keep the driver's size.
if {[llength $changed]} {
  estimate_parasitics -placement
  report_loads "after, estimated" $changed
  set drivers [lmap split $splits {[[lindex $split 0] getFirstOutput] getInst}]
  foreach split $splits {
    set net [lindex $split 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $arrivals [iterm_name $iterm]]} continue
      if {[lsearch -exact $drivers [$iterm getInst]] >= 0} continue
      lappend changed {*}[keep_arrival $iterm [lindex [dict get $arrivals [iterm_name $iterm]] 0] \
        $::env(ECO_CLOCK_DELAY_CELLS) $::env(ECO_CLOCK_TOLERANCE)]
    }
  }
  set changed [lsort -unique $changed]
}

# Legalize the new cells with every other cell locked, and take the wires off the changed nets
if {[llength $changed]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {buffer point} $repeaters {
    puts "eco repeat: [$buffer getName] legalized [um [distance [centre $buffer] $point]] um from its point"
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  estimate_parasitics -placement
  report_loads "after the delay cells, estimated" $changed
  foreach name [dict keys $arrivals] {
    lassign [split $name /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [dict get $arrivals $name] late early
    lassign [output_arrivals $iterm] now_late now_early
    puts [format "eco repeat: %s output arrival SS %.1f -> %.1f ps, FF %.1f -> %.1f ps (estimated)" $name $late $now_late $early $now_early]
  }
}

puts "eco repeat: [expr {[llength $repeaters] / 2}] repeaters, [llength $changed] clock nets to route again"
set out [open $::env(REPORT_DIR)/clock_nets.txt w]
foreach net $changed {
  puts $out [$net getName]
}
close $out
write_def $::env(OUT_DEF)
