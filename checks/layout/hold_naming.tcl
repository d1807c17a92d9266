# Hold repair naming probe

# Read the fast corner and the probe netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(FF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_PROBE)
link_design layout_hold_probe

# Place the two flops a few microns apart
initialize_floorplan -site $::env(SITE) -die_area {0 0 20 20} -core_area {2.16 2.16 17.84 17.84}
set block [ord::get_db_block]
foreach {name x y} {launch 4 4 capture 12 12} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$x * 1000}] [expr {$y * 1000}]
  $inst setPlacementStatus PLACED
}

# Give the flop-to-flop path a hold miss
# The hold uncertainty is far above the path delay, so repair must insert buffers.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 100 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports d]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set before {}
foreach inst [$block getInsts] {
  lappend before [$inst getName]
}
repair_timing -hold

# Report how the new instances are named
set inserted {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $before} {
    lappend inserted "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "hold repair inserted [llength $inserted] instances: [join $inserted {, }]"
set odd [lsearch -all -inline -not -regexp $inserted {^hold\d+ }]
if {$inserted eq {} || $odd ne {}} {
  puts "FAIL hold/naming              this OpenROAD does not name its hold buffers hold<N>, so they can't be told apart"
  exit 1
}
puts "PASS hold/naming              [llength $inserted] buffers inserted by repair_timing -hold, every one named hold<N>"
