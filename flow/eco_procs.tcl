# Parakeet ECO helpers shared by flow/eco_clock.tcl and flow/eco.tcl, on top of flow/tree.tcl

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
