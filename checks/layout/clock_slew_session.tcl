# Clock-path slew at one corner and mode

set corner $::env(CORNER)
set mode $::env(MODE)

# Read the corner's Liberty, the layout and the mode's constraints
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
# Tell the port budget helper that the tree is built, so that it measures propagated latencies.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDCS) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Load the parasitics and list the drivers that the SPEF leaves out
set unannotated {}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      dict set unannotated $driver 1
    }
  }
} else {
  source flow/common.tcl
  set_wire_parasitics
  estimate_parasitics -placement
}

# Walk each clock from its sources through buffers, inverters, gates and muxes to its clock pins
# A pin joins the walk only where STA also sees the clock, so case analysis of the mode applies.
set failed 0
foreach {pattern limit} $::env(CLOCK_LIMITS) {
  set clocks [get_clocks -quiet $pattern]
  if {$clocks eq {}} {
    puts "FAIL clock_slew/$corner/$mode/$pattern no clock matches $pattern"
    set failed 1
    continue
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
      puts "  clock $name is virtual and has no tree"
      continue
    }
    puts "walking clock $name"
    set seen {}
    set sinks 0
    set queue [$clock sources]
    foreach source $queue {
      dict set seen [get_full_name $source] $source
    }
    set bare {}
    while {$queue ne {}} {
      set queue [lassign $queue driver]
      if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bare [get_full_name $driver]
      }
      set loads [$driver connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {![$load is_load] || ![$load is_leaf] || [dict exists $seen [get_full_name $load]]} continue
        if {![sta::is_clock $load]} continue
        dict set seen [get_full_name $load] $load
        set outputs 0
        set pins [[$load instance] pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          if {[$pin is_driver] && [sta::is_clock $pin] && ![dict exists $seen [get_full_name $pin]]} {
            dict set seen [get_full_name $pin] $pin
            lappend queue $pin
            incr outputs
          }
        }
        $pins finish
        if {!$outputs} { incr sinks }
      }
      $loads finish
    }

    # Make sure that the walk reached every register clock pin that STA gives the clock
    set problems {}
    set missed 0
    foreach pin [all_registers -clock_pins -clock $name] {
      if {![dict exists $seen [get_full_name $pin]]} {
        incr missed
      }
    }
    if {$missed} {
      lappend problems "the walk missed $missed register clock pins"
    }
    if {$sinks == 0} {
      lappend problems "the walk reached no clock pin"
    }
    if {$bare ne {}} {
      lappend problems "[llength $bare] clock nets have no parasitics, such as [lindex $bare 0]"
    }

    # Read the slew at every pin found
    set over {}
    set worst 0
    set worst_pin ""
    dict for {pin_name pin} $seen {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
      if {$slew > $limit} {
        lappend over [list $pin_name $slew]
      }
    }
    if {$over ne {}} {
      lappend problems "[llength $over] pins over the limit"
    }
    set detail [format "worst %.1f at %s (limit %s, %d pins, %d of them clock pins of flops, latches and macros)" \
      $worst $worst_pin $limit [dict size $seen] $sinks]
    if {$problems eq {}} {
      puts "PASS clock_slew/$corner/$mode/$name $detail"
      continue
    }
    puts "FAIL clock_slew/$corner/$mode/$name [join $problems {, }], $detail"
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
      puts [format "  %8.1f %s" [lindex $entry 1] [lindex $entry 0]]
    }
    set failed 1
  }
}
exit $failed
