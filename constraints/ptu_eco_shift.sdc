# PTU scan shift mode, ECO revision

source [file join [file dirname [file normalize [info script]]] ptu_shift.sdc]

# The second stepping doubles the hold uncertainty and tightens the
# transition limit. Everything else is the base revision's.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
