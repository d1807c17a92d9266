# Parakeet LEF abstract
source flow/common.tcl
read_views
read_db $::env(IN_ODB)
set lef $::env(VIEWS_DIR)/parakeet.lef

# Cover every layer that the block uses
puts "views: LEF abstract"
write_abstract_lef -bloat_occupied_layers $lef

# Collect the grid's shapes above the signal layers
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_level} continue
      dict lappend shapes [[$box getTechLayer] getName] [format "     RECT  %.4f %.4f %.4f %.4f ;" \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
}

# Replace the cover on those layers with the grid's own shapes
# Only the grid is drawn there, so the top can route between the straps.
set file [open $lef]
set text [read $file]
close $file
dict for {layer rects} $shapes {
  set cover "(\n    LAYER $layer ;\n)     RECT \[^\n\]*;\n"
  if {![regsub $cover $text "\\1[join $rects \n]\n" text]} {
    error "the abstract has no cover on $layer"
  }
  puts "views: $layer opened between [llength $rects] grid shapes"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
