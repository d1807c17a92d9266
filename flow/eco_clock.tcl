# Parakeet clock ECO on the routed database
#
# Mends the clock nets whose loads see more than the data slew limit on the extracted
# parasitics, ahead of the timing ECO (flow/eco.tcl), which then times them on their own
# extracted parasitics once flow/eco_route.py has routed them on the upper layers. Run 24's
# sign-off found nine such nets at SS: the clock buffers of the four entry macros on one net of
# a clock-gate delay chain driven by a BUFx4 and spread from 47 to 208 um (326.7 ps against
# 150), and upper nets of the tree at 151 to 167 ps, routed mostly on M4 and M5.
#
# Inputs (environment): IN_ODB, SPEF (its extracted parasitics), SDC, BEFORE_DEF, OUT_ODB,
# OUT_DEF, REPORT_DIR and the settings of flow/config.mk. Writes REPORT_DIR/clock_nets.txt
# with the nets to route again, one a line, empty when nothing needed mending.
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

# Group pins into clusters whose members lie within a reach of the cluster's first pin
proc clusters_of {iterms reach} {
  set clusters {}
  foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}
  }}} $iterms] {
    set point [centre [$iterm getInst]]
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      set first [lindex $clusters $i 0]
      if {[distance $point [centre [$first getInst]]] <= $reach} {
        lset clusters $i [concat [lindex $clusters $i] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $iterm]
    }
  }
  return $clusters
}

# Worst slew at the loads of a net
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [iterm_slew $iterm])}]
    }
  }
  return $worst
}

# Mend each clock net whose loads see more than the limit
# A net over the limit by no more than the promotion ratio is only routed again on the upper
# layers, whose resistance per um is about 60% of M4's and M5's (the platform's RC file),
# which keeps the tree's shape and cells. Beyond that ratio the far loads get buffers of their
# own: loads within the reach of the driver stay on its net, since they are over the limit
# only through the far loads' wire; each cluster of far loads gets a buffer at the mean of its
# loads, with a repeater halfway where the cluster lies farther than the repeat distance from
# the driver (run 26's first clock pass read 200 ps at the far cluster buffer, 175 um from a
# BUFx12f), and one root buffer at the driver drives them, so that the long wire is driven by a
# strong cell and the loads hang on short ones; the loads that stay on the driver keep their
# arrival (keep_arrival). Every net named here is routed again
# on the upper layers. A net with a non-default rule is left as it is routed. The two such nets
# (trunk nets at double spacing, 153 and 165 ps) read worse on the upper layers: 189 and 211 ps
# with the rule in run 26's first clock pass, and up to 192 ps at the tag macros' clock
# buffers without it in run 27, whose port registers then spread 55.6 ps from their mean at
# SS (run 26: 46.3 ps). They need buffers of their own, which the tree stage is the place for.
proc mend_clock_slews {limit ratio reach repeat cluster_master root_master delay_masters tolerance} {
  set db [ord::get_db]
  set cluster_cell [$db findMaster $cluster_master]
  set root_cell [$db findMaster $root_master]
  if {$cluster_cell eq "NULL" || $root_cell eq "NULL"} {
    error "eco clock: no master $cluster_master or $root_master"
  }
  set nets {}
  set splits {}
  foreach net [clock_nets] {
    set before [worst_load_slew $net]
    if {$before <= $limit} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts [format "eco clock: %s at %.1f ps left as routed, since it has the non-default rule %s" \
        [$net getName] $before [[$net getNonDefaultRule] getName]]
      continue
    }
    set origin [centre [[$net getFirstOutput] getInst]]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[iterm_slew $iterm] <= $limit} continue
      if {[distance [centre [$iterm getInst]] $origin] <= $reach} continue
      lappend far $iterm
    }
    if {$before <= $limit * $ratio || ![llength $far]} {
      puts [format "eco clock: %s at %.1f ps, routed again on the upper layers" [$net getName] $before]
      lappend nets $net
      continue
    }
    lappend splits [list $net $before $far]
  }
  if {![llength $splits]} {
    return $nets
  }

  # A net keeps its extracted parasitics when its pins change, so from here on the arrivals
  # are estimated from placement, before and after each change alike.
  estimate_parasitics -placement
  foreach split $splits {
    lassign $split net before far
    set driver [$net getFirstOutput]
    set origin [centre [$driver getInst]]
    set staying {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $far $iterm] < 0} {
        lappend staying $iterm [load_arrival $iterm]
      }
    }
    set inputs {}
    foreach cluster [clusters_of $far $reach] {
      set xs [lmap iterm $cluster {lindex [centre [$iterm getInst]] 0}]
      set ys [lmap iterm $cluster {lindex [centre [$iterm getInst]] 1}]
      set point [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
      set buffer [insert_clock_buffer $cluster_cell $cluster $point eco_clock]
      lappend nets [[$buffer findITerm Y] getNet]
      puts "eco clock: [$buffer getName] at ([um [lindex $point 0]], [um [lindex $point 1]]) um for [join [lmap iterm $cluster {iterm_name $iterm}] {, }]"
      if {[distance $origin $point] > $repeat} {
        set middle [list [expr {([lindex $origin 0] + [lindex $point 0]) / 2}] [expr {([lindex $origin 1] + [lindex $point 1]) / 2}]]
        set buffer [insert_clock_buffer $cluster_cell [list [$buffer findITerm A]] $middle eco_clock_repeat]
        lappend nets [[$buffer findITerm Y] getNet]
        puts "eco clock: [$buffer getName] at ([um [lindex $middle 0]], [um [lindex $middle 1]]) um, halfway to it"
      }
      lappend inputs [$buffer findITerm A]
    }
    set root [insert_clock_buffer $root_cell $inputs $origin eco_clock_root]
    lappend nets $net [[$root findITerm Y] getNet]
    puts [format "eco clock: %s at the driver %s of %s (%.1f ps) for %d cluster buffers" \
      [$root getName] [iterm_name $driver] [$net getName] $before [llength $inputs]]
    estimate_parasitics -placement
    foreach {iterm arrival} $staying {
      lappend nets {*}[keep_arrival $iterm $arrival $delay_masters $tolerance]
    }
  }
  return $nets
}

proc report_clock_state {tag} {
  puts "eco clock: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set worst_data 0.0
  set worst_register 0.0
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [iterm_slew $iterm]
      if {[is_register [$iterm getInst]]} {
        set worst_register [expr {max($worst_register, $slew)}]
      } else {
        set worst_data [expr {max($worst_data, $slew)}]
      }
    }
  }
  puts [format "eco clock: worst slew at SS %.1f ps at register clock pins, %.1f ps at the tree's other pins" \
    $worst_register $worst_data]
}

report_clock_state "before"
set changed [mend_clock_slews $::env(ECO_SLEW_LIMIT) $::env(ECO_CLOCK_PROMOTE_RATIO) \
  [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)] [ord::microns_to_dbu $::env(ECO_CLOCK_REPEAT)] \
  $::env(ECO_CLOCK_CLUSTER_BUFFER) $::env(ECO_CLOCK_ROOT_BUFFER) $::env(ECO_CLOCK_DELAY_CELLS) $::env(ECO_CLOCK_TOLERANCE)]
set changed [lsort -unique [lmap net $changed {$net getName}]]

# Legalize the new buffers with every other cell locked, and take the wires off the changed
# nets. The timing shown here counts the new nets without wires; flow/eco.tcl times them on
# their extracted parasitics.
if {[llength $changed]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match eco_clock* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_clock_state "after, on placement estimates where a net was split, else on the extracted parasitics"
}
puts "eco clock: [llength $changed] clock nets to route again"
set out [open $::env(REPORT_DIR)/clock_nets.txt w]
foreach name $changed {
  puts $out $name
}
close $out
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
