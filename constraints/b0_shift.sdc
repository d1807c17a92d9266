# Parakeet B0 scan shift constraints (ps, fF)
source constraints/shift.sdc

# Aging margin on hold
set_clock_uncertainty -hold 10 [all_clocks]

# Data nets
# A -data_path limit on the clocks reaches only pins that those clocks time, so clock
# nets keep the 150 ps design limit of the base constraints.
set_max_transition 100 -data_path [all_clocks]
