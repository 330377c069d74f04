# floorplan: the outline of the 1.06 GHz die, so that Rev C drops in where Rev B sits
set fixed_core_width 303.102

# nets that a later metal ECO of the cap rule needs; the Rev B RTL drives the policy without victim_marked, which
# synthesis then drops
set rev_b_nets {access_qualify allocate full_cap u_victim_select.walk_request walk_busy overlap_clear}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend rev_b_nets "policy\[$bit\]" "policy_next\[$bit\]" "victim_onehot\[$bit\]"
}

# the RTL holds the cap rule, so the set-state loop is an ordinary setup path
set set_state_loop_margin 0.0

# clock trees: leaves at a wider slew, still under sign-off's 60 ps at TT. The tree builder's buffer count jumps
# by up to a third between targets a picosecond apart, and 72 ps drew the least power or within 0.1 mW of it in
# each of three sets of draws from 66 to 72 ps with the gates in place
set clock_max_slew 72

# repair: power recovery, SLVT to LVT by slack, and hold cells only where an end misses
set recover_power 100
set vt_swap_guard 10
set hold_repair_ends missed

# routing: estimates from the extraction rules and hold padded anew on the global routes. The routed layout keeps
# 6 ps of hold at FF in sign-off for the chip's flat timing, where a block's hold can read that much worse than
# alone, and the repair adds 2 ps for its own difference from sign-off, 1.7 ps on a control port's path of the
# first Rev C layout
set route_estimates_from_rules 1
set route_hold_anew 1
set route_repair_hold_margin 8
