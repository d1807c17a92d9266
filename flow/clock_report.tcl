# Parakeet clock arrival report
# One corner is loaded in each session, so that every arrival is that corner's alone.
source flow/common.tcl
read_views
set corner $::env(CORNER)
set libs [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Collect the clock arrivals at every register clock pin
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend values $arrival
    }
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the clock pins of the registers on port paths
set port_clock_pins [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set instance [get_full_name [get_cells -of_objects [$path_end pin]]]
  foreach pin [get_pins -quiet $instance/CLK] {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_clock]} {
    dict set port_clock_pins [get_full_name $start] 1
  }
}

# Report each clock's insertion delay, spread and port register arrivals
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [get_pins -of_objects [all_registers -clock $name -cells] -filter "is_clock"]
  set values [arrivals $pins]
  if {![llength $values]} {
    error "clock report: no arrivals found for clock $name"
  }
  set sorted [lsort -real $values]
  set average [mean $values]
  puts [format "clock %s %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $corner $name [llength $values] [lindex $sorted 0] $average [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

  set port_pins [lmap pin $pins { if {[dict exists $port_clock_pins [get_full_name $pin]]} { set pin } else { continue } }]
  set port_values [arrivals $port_pins]
  if {[llength $port_values]} {
    set port_mean [mean $port_values]
    set worst 0.0
    set over 0
    foreach value $port_values {
      set distance [expr {abs($value - $port_mean)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > 50.0} {
        incr over
      }
    }
    puts [format "clock %s %s: %d port registers, mean %.1f ps, farthest %.1f ps from it, %d over 50 ps" \
      $corner $name [llength $port_values] $port_mean $worst $over]
  }
}
