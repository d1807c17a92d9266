# Parakeet repair and detailed placement
source flow/common.tcl
read_views
read_corners
read_db $::env(IN_ODB)
read_constraints $::env(SDC)
check_constrained
check_supplies
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every port at its pin
# The clock ports are left to the tree. Each buffer starts on its pin and is legalized beside it.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Move each port register beside its port buffer
# A register that only a port buffer feeds, or that alone drives one, sits on the port's path
# and nowhere else, so it is placed against the edge by its pin.
set block [ord::get_db_block]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffer {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq {}} continue
  if {[$port getIoType] eq "INPUT"} {
    set inner [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$inner getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
  } else {
    set inner [[$buffer findITerm A] getNet]
    set driver [$inner getFirstOutput]
    if {$driver eq "NULL" || [llength [$inner getITerms]] != 2} continue
    set register [$driver getInst]
  }
  if {![regexp {^(SDFH|DFFH)} [[$register getMaster] getName]] || [$register isFixed]} continue
  lassign [$buffer getLocation] x y
  $register setLocation $x $y
  incr moved
}
puts "place: $moved port registers moved beside their port buffers"
global_connect
detailed_placement

# Repair slew, capacitance and fanout on the stitched netlist
# The fanout limit is the flow's own. It makes repair build a tree for scan_en and the
# synchronized resets, because a Steiner tree over 10,000 pins stalls repair_design.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

# Legalize the repair buffers
global_connect
detailed_placement

# Repair setup
# Only the slow corner misses setup, so this repair acts there. Hold is left for the stage
# after the clock tree, because ideal clocks give no useful hold figures.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose

# Connect the new cells' supplies and legalize
global_connect
check_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUT_ODB)
