# Parakeet session setup after the clock tree

# Keep repair off the platform's weak cells, but free the HB delay cells for hold
proc set_repair_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
  unset_dont_use [get_lib_cells */HB*]
}

# Read the constraints of a built clock tree
proc read_tree_constraints {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
