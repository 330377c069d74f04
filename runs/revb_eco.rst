Rev B on Rev A's final layout
=============================

``make revb`` applied the two gate lists of the specification's Rev B section to the routed Rev A layout of commit 871a673 (run r3). The stage took each gate from the nearest free spare of its cell, rewired it, and rerouted only the touched nets. Its report, ``build/l2_slice_revb/revb.rpt``, gave:

===================== ======== ================= ========== ===========================
Change                Gates    Spare clusters    Limit      Spares' distance to nets
===================== ======== ================= ========== ===========================
Cap rule              18       spare_64, one of  30         2.1 to 8.9 um
                               spare_63
Walk overlap flag     1        spare_38          30         14.7 um
===================== ======== ================= ========== ===========================

::

  nets rerouted 53, router violations 0, unrouted 0, edit and route 3 s
  other nets whose wires the router moved: 11
  set-state loop at SS: worst setup slack 31.8 ps, u_ctl_regs.cap[2]$_DFFE_PP_/QN to u_tag_pipe.u_policy_state.u_macro/wdata_in[5]

The loop figure is the stage's own timing on its extraction. Rev A kept 161.7 ps there, so the patch took 130 ps: its latest input in this layout is ``full_cap``, the compare of the count against the control clock's cap register, which Rev A's repairs had no reason to hurry, and which now passes the AND5x1 of ``demote`` (fanout nine), the INVx1 of ``demote_n`` (fanout eight) and a way's AO222x2. The trial on t12 had lost 64 ps with ``victim_marked`` as the latest input. Sign-off times the patched loop at +52.2 ps at SS (from ``u_ctl_regs.cap[2]`` to the policy register file), and Rev B's worst setup path is Rev A's, +45.5 ps into ``t_qualify``.

Sign-off of Rev B
-----------------

``signoff run signoff/l2_slice_revb.toml --record`` ended SIGNOFF OPEN: 28 checks pass, among them the bench with the Rev B runs, coverage, mutants, gate-level simulation, equivalence of the patched netlist to the synthesized Rev B RTL, slack, electrical, IR, DRC and LVS. Its frozen check counts no cell added, removed, resized or moved and 64 nets rerouted, and passes placement, base layers, pins, pin order and outline. The one item that stays open is layer M1:

::

  OPEN  frozen       6 of 7 items passed, 281 s
          fail layer/M1: 60 changes: _03292_ (VIA12 new at 57.861 233.667), _04417_ (VIA12 new at 57.807 238.833),
          _04659_ (VIA12 new at 56.295 237.717), _05632_ (VIA12 new at 57.753 238.797), _07710_ (VIA12 gone from
          53.163 103.797) and 55 more

Each change is a V1 via (VIA12) added or removed where a rerouted net lands on a cell pin. The via's M1 pad lies inside the pin, so the drawn M1 is the same, which the layer comparison shows:

::

  make compare-layers A=build/l2_slice/final/l2_slice.gds B=build/l2_slice_revb/final/l2_slice.gds
  M1 19/0          layout      0.000000
  compared 14 layers through M1 and 7 cell layers in 61.9 s
  LAYERS MATCH

That run listed the item in ``signoff/pending`` as a tool row, with the layer comparison standing in for it.

The frozen M1 item, read again
------------------------------

Signoff 1.6d was run again on the same two layouts with ``--only frozen`` (commit 004ca20's configuration) and gave the same 60 changes. A count of the V1 vias of each net in the two DEF files (a throw-away script, not committed) found exactly 60 nets whose set of V1 via positions differs, and the five the check prints are the first five of them by name. So the check compares V1 landings net by net: a via that a net gains, loses, or moves to another access point of the same pin counts as a change of that net on M1.

The 60 nets fall into four groups:

============================================ ===== ==========================================================
Group                                        Nets  Why their V1 landings change
============================================ ===== ==========================================================
New nets of the patch (``revb_*``)           19    Each lands on its spare's output pin and on its loads
Kept nets that the patch reconnects          30    ``policy[0..7]``, ``victim_onehot[0..7]``,
                                                   ``policy_next[0..7]``, ``allocate``, ``access_qualify``,
                                                   ``full_cap``, ``walk_busy``, ``victim_marked``,
                                                   ``walk_request``: they gain landings on spare inputs
                                                   (``policy_next`` also hands its loads to the patch), and
                                                   the router redraws their other landings
Spare tie nets                               3     ``spare_38_low``, ``spare_63_low``, ``spare_64_low`` lose
                                                   the landings on the inputs that the patch takes
Old net of the overlap register's next state 1     ``_07710_`` loses the pin that ``revb_overlap_set`` takes
Nets that the router moved aside             7     ``_03292_``, ``_04417_``, ``_04659_``, ``_05632_`` and
                                                   three in ``u_tag_pipe``: the landing moved to another
                                                   access point of the same pin
============================================ ===== ==========================================================

ASAP7's cells have every pin on M1, so any connection that a metal ECO makes to a spare lands through a V1 via, and the first three groups cannot be avoided by any layout of Rev A: even a spare pin that carried a V1 via and an M2 stub beforehand changes its net in the patch. Each such via's M1 pad lies inside the pin, the ECO draws no M1 wire (its nets route on M2 to M7), and the layer comparison finds M1 and every layer below it unchanged.

The configuration of Rev B now lists these 60 nets under ``frozen.except``, with that reason (``signoff/l2_slice_revb.toml``), and the tool row is gone from ``signoff/pending``. Every other net's wires and vias on V0 and M1 stay under the check, as do placement, base layers, pins, pin order and outline; the layer comparison of the two GDS stays in ``make signoff`` beside it. ``signoff run signoff/l2_slice_revb.toml --only frozen`` then gave::

  PASS  frozen       8 of 8 items passed, 94 s
          note: layer/M1: frozen.except allows 60 changes

The exception is by name, so it holds only for this ECO on this layout: another run of the router that moved other nets aside would fail the check until the list was read again.

The frozen list made from the layouts
-------------------------------------

``make frozen-except`` compares the routed DEF files of Rev A and Rev B on V0 and M1 and prints the exception list, and ``make frozen-except-check`` compares it with ``frozen.except``. On the release 1.1 layouts the list equals the configuration's 41 names and ``revb_*``. The ECO report names four more nets that the router moved aside (``_01790_``, ``_04342_``, ``u_tag_pipe._03439_``, ``net5226``), whose wires moved above M1 only, so they are not listed. A via that passes between nets at the same place is no change to the layer, which made no difference on this die and removed two nets from the fast die's list.

=========================================== =============== ===============
Figure                                      1.06 GHz die    1.15 GHz die
=========================================== =============== ===============
Nets changed on V0 and M1                   60              63
of which new nets (``revb_*``)              19              27
Names listed                                41              36
Nets whose vias only passed between nets    0               2
Run time                                    10 s            15 s
List equals ``frozen.except``               yes             yes
=========================================== =============== ===============

The self-test (``make frozen-except-selftest``) runs the script on small layouts under ``tests/cases``: an ECO case that must give its own list, a list that differs from the configuration's, a layout of another design, a layout with a net removed, and a missing file. Each bad input fails with its own message. On the real layouts, Rev A of the 1.06 GHz die against the fast Rev B fails on 106,677 components found in one layout only, and a Rev B copy without ``_07710_`` fails on one net found in Rev A only.
