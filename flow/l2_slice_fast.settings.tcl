# floorplan: the outline of the 1.06 GHz die, whose core width its own cell area gave
set fixed_core_width 303.102

# spares: the fast die's own Rev B gate lists, and SLVT gates, since the cap rule's cells sit in the set-state loop
set spare_gate_vt SL
set spare_gates {OR2x2 16 AND3x1 1 NAND2x1 1 NOR2x2 1 AO22x2 8 AOI21x1 1 INVx2 2 AO21x1 1}

# Rev B gate lists of the fast die. Each way's next mark passes one AO22 after Rev A's policy_next, which is its
# only new load, and the marks below a way are ORed in a chain, so that each read mark takes one load. The early
# terms (qualify, cap and any mark) are formed apart, and victim_marked passes two levels before the AO22.
set revb_cap_rule {
  {OR2x2 revb_below_2 {A policy[0] B policy[1]}}
  {OR2x2 revb_below_3 {A revb_below_2 B policy[2]}}
  {OR2x2 revb_below_4 {A revb_below_3 B policy[3]}}
  {OR2x2 revb_below_5 {A revb_below_4 B policy[4]}}
  {OR2x2 revb_below_6 {A revb_below_5 B policy[5]}}
  {OR2x2 revb_below_7 {A revb_below_6 B policy[6]}}
  {OR2x2 revb_any_marked {A revb_below_7 B policy[7]}}
  {AND3x1 revb_qualified {A access_qualify B full_cap C revb_any_marked}}
  {NAND2x1 revb_take_n {A allocate B revb_qualified}}
  {NOR2x2 revb_demote {A victim_marked B revb_take_n}}
  {OR2x2 revb_demote_n {A victim_marked B revb_take_n}}
  {AO22x2 revb_policy_next_0 {A1 policy_next[0] A2 revb_demote_n B1 victim_onehot[0] B2 revb_demote}
    {loads policy_next[0]}}
}
for {set way 1} {$way < 8} {incr way} {
  set below [expr {$way == 1 ? "policy\[0\]" : "revb_below_$way"}]
  lappend revb_cap_rule [list OR2x2 revb_keep_$way [list A revb_demote_n B $below]]
  lappend revb_cap_rule [list AO22x2 revb_policy_next_$way \
    [list A1 policy_next\[$way\] A2 revb_keep_$way B1 victim_onehot\[$way\] B2 revb_demote] \
    [list loads policy_next\[$way\]]]
}

# synthesis forms the overlap register's next state from its QN, so the set term is inverted into that pin
set revb_overlap_flag {
  {AOI21x1 revb_overlap_hold_n {A1 walk_request A2 walk_busy B overlap_q} {next_state overlap_q overlap_q/QN}}
}
