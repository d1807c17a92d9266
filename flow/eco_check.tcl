# Parakeet ECO check: the detailed router's own rule check on the whole merged layout
#
# The ECO's route holds every unchanged net as special wiring, and the router checks no
# corner spacing against special wiring (run 27), so its own report misses the corner-spacing
# pairs between a new wire and a held one. This session reads the merged layout, in which every
# signal net is a regular routed net again, and runs drt::check_drc over the die in vertical
# strips, so that one strip's checker state at a time is in memory (the whole die at once
# peaked at 31.9 GB on run 28's layout). The strips' reports are written one after the other
# into CHECK_RPT, in the router's report format that flow/eco_release.py reads; a marker on a
# strip's edge can appear twice, and the release takes each net once.
#
# Inputs (environment): MERGED_DEF, CHECK_RPT, ECO_CHECK_STRIPS (the strip count) and the
# views of flow/config.mk.
source flow/common.tcl
read_views
read_def $::env(MERGED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# The checker works on the global-routing cell grid; the DEF brings the global router's fine
# grid (0.57 um), on which the checker's state for a strip grows several times larger. A grid
# of 1.871 um (52 M2 tracks) gives the same markers on a 12 um window of run 27's layout.
set step 1871
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

set strips $::env(ECO_CHECK_STRIPS)
set width [expr {([$die dx] + $strips - 1) / $strips}]
set out [open $::env(CHECK_RPT) w]
set total 0
for {set i 0} {$i < $strips} {incr i} {
  set x0 [expr {[$die xMin] + $i * $width}]
  set x1 [expr {min([$die xMax], $x0 + $width)}]
  set part $::env(CHECK_RPT).strip$i
  file delete $part
  drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $part
  if {![file exists $part]} { error "eco check: strip $i wrote no report" }
  set handle [open $part]
  set text [read $handle]
  close $handle
  file delete $part
  set count [regexp -all -line {^violation type:} $text]
  puts "eco check: strip $i ([expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um): $count markers"
  incr total $count
  puts -nonewline $out $text
}
close $out
puts "eco check: $total markers in $strips strips, written to $::env(CHECK_RPT)"
