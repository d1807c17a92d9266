# Parakeet ECO: read the merged layout, fill the rows again and connect the supplies
source flow/common.tcl
read_views
read_def $::env(MERGED_DEF)

# Every net with two or more pins must have wiring
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
    if {$open <= 10} { puts "eco: net without wiring: [$net getName]" }
  }
}
if {$open} {
  error "eco: $open nets have no wiring after the merge"
}

# Fill and connect the supplies
# A database read from DEF has no global connection rules, so they are set again as the grid
# stage sets them.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_placement -verbose
write_db $::env(OUT_ODB)
