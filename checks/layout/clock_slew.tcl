# Clock-path slew check

# Record set_max_transition as the constraint reader meets it
proc record_transition {mode sdc args} {
  global limits
  set flags {}
  set values {}
  foreach arg $args {
    if {$arg in {-clock_path -data_path -rise -fall}} {
      lappend flags $arg
    } elseif {[string match -* $arg] && ![string is double -strict $arg]} {
      error "set_max_transition $args: unknown option $arg"
    } else {
      lappend values $arg
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "set_max_transition $args: expected a value and an object list"
  }
  lassign $values value objects
  set clock_path [expr {"-clock_path" in $flags || "-data_path" ni $flags}]
  foreach object $objects {
    if {[regexp {^clock:(.+)$} $object -> pattern]} {
      if {$clock_path} {
        dict lappend limits $mode $pattern $value
        puts "  $sdc: clock $pattern, clock-path limit $value ([expr {$flags eq {} ? {clock and data paths} : [join $flags { }]}])"
      }
    } elseif {$object eq "design" && "-clock_path" in $flags} {
      # STA drops -clock_path on a design, but the limit is plainly meant for every clock.
      dict lappend limits $mode * $value
      puts "  $sdc: design, clock-path limit $value applied to every clock"
    } elseif {$object eq "design"} {
      puts "  $sdc: design-wide limit $value, which is not a clock-path limit"
    } elseif {$object ni {design object}} {
      error "set_max_transition $args: can't tell what $object is"
    }
  }
}

# Follow sourced files inside the checkout and skip tool helpers outside it
proc read_source {reader path} {
  set full [file normalize $path]
  if {[string first [pwd]/ $full] != 0} {
    puts "  not followed: $path, outside the checkout"
    return
  }
  $reader eval [list ::tcl_source $full]
}

# Read every mode's constraints with a stand-in for each command
# Only set_max_transition and the clock and design queries mean anything here. Every other
# command returns an empty string, and anything that still can't be evaluated fails the check.
set limits {}
set modes {}
foreach entry $::env(MODES) {
  if {![regexp {^([^=]+)=(.+)$} $entry -> mode files]} {
    puts "FAIL clock_slew/modes         can't read mode '$entry'"
    exit 1
  }
  set sdcs [split $files ,]
  dict set modes $mode $sdcs
  dict set limits $mode {}
  foreach sdc $sdcs {
    puts "reading $mode constraints $sdc"
    if {![file isfile $sdc]} {
      puts "FAIL clock_slew/read          $sdc does not exist"
      exit 1
    }
    set reader [interp create]
    $reader eval {
      rename source ::tcl_source
      proc unknown {args} { return "" }
      proc all_clocks {} { return [list clock:*] }
      proc current_design {args} { return design }
      foreach query {get_ports get_pins get_cells get_nets get_lib_cells get_lib_pins all_inputs all_outputs all_registers} {
        proc $query {args} { return object }
      }
      proc get_clocks {args} {
        set found {}
        foreach arg $args {
          if {$arg eq "-quiet"} continue
          if {[string match -* $arg]} { error "get_clocks $arg is not read by this check" }
          foreach name $arg { lappend found clock:$name }
        }
        return $found
      }
    }
    $reader alias set_max_transition record_transition $mode $sdc
    $reader alias source read_source $reader
    if {[catch {$reader eval [list ::tcl_source $sdc]} message]} {
      puts "FAIL clock_slew/read          $sdc: $message"
      exit 1
    }
    interp delete $reader
  }
}
if {![dict size $modes]} {
  puts "FAIL clock_slew/modes         no modes given"
  exit 1
}

# Pass as not applicable when no mode limits clock-path slew
set limited [dict keys [dict filter $limits value ?*]]
if {$limited eq {}} {
  puts "PASS clock_slew/limits        no SDC limits clock-path slew (set_max_transition -clock_path) in modes\
    [join [dict keys $modes] {, }], so the check does not apply"
  exit 0
}
foreach mode [dict keys $modes] {
  if {$mode ni $limited} {
    puts "  mode $mode sets no clock-path limit and is not measured"
  }
}

# Choose the parasitics
if {$::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  set parasitics "from $spef"
  if {![file isfile $spef]} {
    puts "FAIL clock_slew/parasitics    no SPEF at $spef"
    exit 1
  }
} elseif {$::env(PARASITICS) eq "placement"} {
  set spef ""
  set parasitics "estimated from placement"
} elseif {$::env(PARASITICS) ne "extract"} {
  puts "FAIL clock_slew/parasitics    unknown parasitics source '$::env(PARASITICS)'"
  exit 1
} else {
  file mkdir $::env(CHECKS_DIR)
  set spef $::env(CHECKS_DIR)/parakeet.spef
  set parasitics "extracted into $spef"
  set ::env(SPEF) $spef
  puts "extracting parasitics of $::env(FINAL_DB)"
  file delete $spef
  if {[catch {exec openroad -no_splash -threads $::env(LAYOUT_THREADS) -exit [file dirname [info script]]/extract_rc.tcl \
      >@ stdout 2>@ stderr} message] || ![file exists $spef] || [file size $spef] == 0} {
    puts "FAIL clock_slew/parasitics    extraction of $::env(FINAL_DB) gave no SPEF"
    exit 1
  }
}
puts "parasitics $parasitics"

# Measure each corner and mode in a session of its own
set failed 0
foreach corner {ss ff} {
  foreach mode $limited {
    puts "measuring corner $corner, mode $mode"
    set ::env(CORNER) $corner
    set ::env(CORNER_LIBS) $::env([string toupper $corner]_LIBS)
    set ::env(MODE) $mode
    set ::env(MODE_SDCS) [dict get $modes $mode]
    set ::env(CLOCK_LIMITS) [dict get $limits $mode]
    set ::env(SPEF) $spef
    if {[catch {exec openroad -no_splash -threads $::env(LAYOUT_THREADS) -exit [file dirname [info script]]/clock_slew_session.tcl \
        >@ stdout 2>@ stderr} message]} {
      puts "  corner $corner, mode $mode has failures"
      set failed 1
    }
  }
}
if {$failed} {
  puts "layout check: clock-path slew failed"
  exit 1
}
puts "layout check: every clock pin meets its clock-path limit"
