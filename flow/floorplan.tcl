# Parakeet floorplan
source flow/common.tcl
read_views
read_corners
read_verilog $::env(SYNTH_DIR)/parakeet.v
link_design parakeet

# Size the core from the cells, counting each flop as its scan twin, and the macros
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_name [regsub {^DFFHQNx(\d)} [$master getName] {SDFHx\1}]
  if {$scan_name ne [$master getName]} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height]

# Keep the outline of the RTL freeze
# The outline was fixed when the RTL froze, and later register copies only raise the
# starting utilization a little. It must stay within one point of the target.
if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
  set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "floorplan: frozen core %.2f x %.2f um, %.2f%% utilization" $core_width $core_height $start]
  if {abs($start - 100.0 * $::env(CORE_UTILIZATION)) > 1.0} {
    error "the frozen core gives $start% utilization, more than one point from the target"
  }
}

# Snap the core to whole sites and rows
set margin $::env(CORE_MARGIN)
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.270) * 0.270}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(OUT_ODB)
