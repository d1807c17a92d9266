# Parakeet global placement
source flow/common.tcl
read_views
read_corners
read_db $::env(IN_ODB)
read_constraints $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give every tied pin a tie cell of its own
# Synthesis leaves one tie cell for each constant, and one TIEHI held the write masks of all
# eight staging macros. Each new tie starts on its load's pin and global placement puts it
# beside the pin.
repair_tie_fanout [join $::env(TIE_HI) /]
repair_tie_fanout [join $::env(TIE_LO) /]

# Hold every net while placing
# Timing-driven placement rebuffers every driver before each reweighting, which would take
# hours on this netlist. With the nets held, the net weights come from the slack of the
# unrepaired wires, and the place stage does the repair.
set signal_nets [get_nets *]
set_dont_touch $signal_nets

# Place with timing and congestion weights
# The pins are fixed already, but -skip_io must stay off, because it silently turns off the
# timing-driven and routability-driven modes.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
unset_dont_touch $signal_nets
write_db $::env(OUT_ODB)
