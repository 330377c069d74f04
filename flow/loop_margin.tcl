# the repairs see the set-state loop's ends with the margin that the Rev B patch needs on top of the
# constraints' setup uncertainty; sign-off and the stages' reports time them as constrained
set_clock_uncertainty -setup [expr {$setup_uncertainty + $set_state_loop_margin}] [get_pins $set_state_loop_clock_pins]
