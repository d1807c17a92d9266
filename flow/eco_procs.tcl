# Parakeet ECO helpers shared by flow/eco_clock.tcl, flow/eco.tcl and flow/b0_eco.tcl, on top of flow/tree.tcl

proc iterm_slew {iterm} {
  return [expr {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]}]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc um {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# Move each register whose clock slew is over the limit to the nearest leaf of its domain
# The leaf's driver is the reference point, as in the tree stage's move of stray registers.
proc move_far_registers {limit} {
  set leaves [index_leaves]
  set nets {}
  foreach net [leaf_nets] {
    set domain [clock_domain $net]
    foreach iterm [register_loads $net] {
      set slew [iterm_slew $iterm]
      if {$slew <= $limit} continue
      set point [centre [$iterm getInst]]
      set leaf [nearest_leaf $leaves $domain $point]
      if {$leaf eq $net} {
        puts "eco clock: [iterm_name $iterm] at [format %.1f $slew] ps, no nearer leaf in its domain"
        continue
      }
      set from [distance $point [centre [[$net getFirstOutput] getInst]]]
      set to [distance $point [centre [[$leaf getFirstOutput] getInst]]]
      $iterm disconnect
      $iterm connect $leaf
      puts "eco clock: [iterm_name $iterm] at [format %.1f $slew] ps moved from [$net getName] ([um $from] um) to [$leaf getName] ([um $to] um)"
      lappend nets $net $leaf
    }
  }
  return $nets
}

# Move the launch register of failing setup paths to an earlier leaf of its own domain
# Run 28's sign-off missed setup on 23 endpoints, all launched by u_walker.queue_busy, whose
# leaf on the register tree arrives 615 ps after the clock's source at SS, while the flops it
# reaches are clocked about 140 ps earlier; leaves of the same branch of the tree within 10 um
# of it arrive within 10 ps of its own, and one 22.8 um away 40 ps earlier. A register moves only where a leaf of its domain
# within reach arrives early enough to cover its worst miss and the margin, and where its own
# data inputs keep setup_margin ps of setup slack and the paths it launches keep hold_margin ps
# of hold slack after the move; of such leaves it takes the nearest. At most max_moves
# registers move. Returns the nets whose pins changed.
proc move_launch_registers {margin setup_margin hold_margin reach max_moves} {
  set block [ord::get_db_block]
  set leaves [index_leaves]
  set worst [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    dict incr count $name
  }
  set order [lsort -real -index 1 [lmap name [dict keys $worst] {list $name [dict get $worst $name]}]]
  set reach [ord::microns_to_dbu $reach]
  set nets {}
  set moved 0
  foreach entry $order {
    lassign $entry name slack
    set misses [dict get $count $name]
    if {$moved >= $max_moves} break
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    # The path's startpoint is the register's output pin; the move is of its clock pin
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [iterm_name $iterm]]
    set need [expr {$margin - $slack}]
    # Room on the register's own data inputs and on the hold of the paths it launches
    set input_slack 1e9
    foreach data [$inst getITerms] {
      if {![$data isInputSignal] || $data eq $iterm || [$data getNet] eq "NULL"} continue
      set value [get_property [get_pins [iterm_name $data]] slack_max]
      if {$value ne "INF" && $value < $input_slack} { set input_slack $value }
    }
    set hold_slack 1e9
    foreach path [find_timing_paths -from $pin -path_delay min -group_path_count 1] {
      set hold_slack [expr {min($hold_slack, [get_property $path slack])}]
    }
    set room [expr {min($input_slack - $setup_margin, $hold_slack - $hold_margin)}]
    set net [$iterm getNet]
    set arrival [iterm_arrival $iterm]
    set point [centre $inst]
    set domain [clock_domain $net]
    if {![dict exists $leaves $domain]} {
      puts [format "eco skew: %s launches %d misses, worst %.1f ps; its clock net %s is no leaf of the tree" \
        $name $misses $slack [$net getName]]
      continue
    }
    set best ""
    foreach candidate [dict get $leaves $domain] {
      lassign $candidate leaf location
      if {$leaf eq $net} continue
      set gap [distance $location $point]
      if {$gap > $reach} continue
      set loads [register_loads $leaf]
      set gain [expr {$arrival - [mean [lmap load $loads {iterm_arrival $load}]]}]
      if {$gain < $need || $gain > $room} continue
      if {$best eq "" || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
        set best_gain $gain
      }
    }
    if {$best eq ""} {
      puts [format "eco skew: %s launches %d misses, worst %.1f ps; no leaf within %s um gains %.1f to %.1f ps" \
        $name $misses $slack [um $reach] $need $room]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "eco skew: %s launches %d misses, worst %.1f ps; moved from %s to %s (%s um away), %.1f ps earlier (room %.1f ps)" \
      $name $misses $slack [$net getName] [$best getName] [um $best_gap] $best_gain $room]
    lappend nets $net $best
  }
  return $nets
}

# The arrival at the output of a load that passes the clock on, or at the load itself
proc load_arrival {iterm} {
  set output [[$iterm getInst] findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    return [iterm_arrival $output]
  }
  return [iterm_arrival $iterm]
}

# Give a load that stays on a mended net back the arrival that it had
# With the far loads' wire off the driver, the loads that stay see a faster edge and pass the
# clock on earlier: in run 26's first clock pass the clock gate behind clkdelay_121_net came
# 55 ps early, and hold at FF fell from -8.8 to -19.0 ps. Delay cells go ahead of such a load,
# one at a time, each the one that comes nearest the old arrival, while the load is early by
# more than the tolerance. Returns the nets to route.
proc keep_arrival {iterm arrival masters tolerance} {
  set db [ord::get_db]
  set nets {}
  for {set count 0} {$count < 3} {incr count} {
    set early [expr {$arrival - [load_arrival $iterm]}]
    if {$early <= $tolerance} break
    set best ""
    foreach name $masters {
      set cell [insert_clock_buffer [$db findMaster $name] [list $iterm] [centre [$iterm getInst]] eco_clock_delay]
      estimate_parasitics -placement
      set gap [expr {abs($arrival - [load_arrival $iterm])}]
      remove_clock_buffer $cell
      if {$best eq "" || $gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
    if {$best_gap >= abs($early)} break
    set cell [insert_clock_buffer [$db findMaster $best] [list $iterm] [centre [$iterm getInst]] eco_clock_delay]
    estimate_parasitics -placement
    lappend nets [[$cell findITerm Y] getNet]
    puts [format "eco clock: %s (%s) ahead of %s, which was %.1f ps early and is now %.1f ps off" \
      [$cell getName] $best [iterm_name $iterm] $early [expr {$arrival - [load_arrival $iterm]}]]
  }
  return $nets
}

# Split each net over the slew target on its extracted parasitics
# Each such net gets a buffer halfway between its driver and the mean of its loads that lie
# beyond half the farthest load's distance, and that buffer drives those loads. Clock nets, the
# scan-enable tree, nets of a held cell (B0 holds the clock gates) and nets with a cell for
# which the command prefix changed returns 1 are left out. The design's slew limit is set back to limit afterwards.
proc split_slow_nets {target limit report master_name changed tag} {
  set_max_transition $target [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]
  set split [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
      error "$tag: unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "$tag: $name over the slew target is a port, left as it is"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [string match scan_en_buffer_* [[$driver getInst] getName]]} {
      continue
    }
    set touched 0
    set held 0
    foreach iterm [$net getITerms] {
      if {[{*}$changed [$iterm getInst]]} {
        set touched 1
      }
      if {[[$iterm getInst] isDoNotTouch]} {
        set held 1
      }
    }
    if {$held} {
      puts "$tag: $name over the slew target is on a net of a held cell, left as it is"
    } elseif {!$touched} {
      dict set split [$net getName] $net
    }
  }
  close $handle

  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$tag: no master $master_name"
  }
  dict for {name net} $split {
    set driver [$net getFirstOutput]
    set origin [centre [$driver getInst]]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set reach [tcl::mathfunc::max {*}[lmap iterm $loads {distance $origin [centre [$iterm getInst]]}]]
    set far [lmap iterm $loads {expr {[distance $origin [centre [$iterm getInst]]] * 2 > $reach ? $iterm : [continue]}}]
    set xs [lmap iterm $far {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $far {lindex [centre [$iterm getInst]] 1}]
    set point [list [expr {int(([lindex $origin 0] + [mean $xs]) / 2)}] [expr {int(([lindex $origin 1] + [mean $ys]) / 2)}]]
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads {iterm_slew $iterm}]]
    set buffer [insert_clock_buffer $master $far $point eco_split]
    [[$buffer findITerm Y] getNet] setSigType SIGNAL
    puts [format "%s: %s at (%s, %s) um splits %s (%.1f ps at SS, loads up to %s um from %s), driving %d of its %d loads" \
      $tag [$buffer getName] [um [lindex $point 0]] [um [lindex $point 1]] $name $worst [um $reach] [iterm_name $driver] \
      [llength $far] [llength $loads]]
  }
  puts "$tag: [dict size $split] nets over $target ps split"
  return [dict size $split]
}
