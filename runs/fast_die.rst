The 1.15 GHz die
================

The 1.15 GHz die (``l2_slice_fast``) was built from the RTL of release 1.0 with its own constraints at 870 ps, first by timing release 1.0's routed layout against them and then by four layout runs (f1 to f4) of ``make route revb LEVEL=l2_slice_fast THREADS=8``. Slack figures in this record are the flow's own timing on its extraction at SS, in function mode, unless they are called sign-off's. The endpoint classes come from ``flow/endpoint_classes.tcl`` and ``scripts/endpoint_classes.py``, and the mark bits' slack into the policy register file from a throw-away report of the same kind (not committed).

Release 1.0's layout at 870 ps
------------------------------

Release 1.0's routed Rev A, timed with ``flow/l2_slice_fast.func.sdc`` and its own parasitics, had 11 setup endpoints under +10 ps, five of them failing, and the set-state loop kept 88.7 ps:

::

  unit             register                                     ends   worst levels  slvt  wire  cells
  u_tag_pipe       u_tag_pipe.t_qualify                            1   -38.8     28   83%    2%  OA332x1 5, AO32x1 3, OA222x2 3
  u_data_path      u_data_path.u_wb_buffer.head_data[*]            2    -7.7     26   53%    3%  HB1xp67 6, INVx1 5, AO32x1 5
  u_victim_select  u_victim_select.count[*]                        4    -3.7     18   51%    3%  MAJx2 17, AO32x1 15, INVx1 8
  u_tag_pipe       u_tag_pipe.u_sector_state.u_macro               1    -3.3     16   24%    3%  INVx1 3, AO32x1 2, AND4x1 2
  u_tag_pipe       u_tag_pipe.u_evict.g_job[*].u_gate.u_cell       1     2.6     15   69%    3%  NOR2x1 2, SDFHx3 1, INVx1 1
  u_tag_pipe       u_tag_pipe.u_policy_state.u_macro               1     5.5     16   24%    2%  INVx1 3, AO32x1 2, AND4x1 2
  u_miss_buffer    u_miss_buffer.u_entries.credit[*]               1     9.4     19   80%    3%  AO32x1 2, OR3x2 2, SDFHx3 1

Every class is logic depth at stage T or C, with wires under 3% of the path. The qualify decision was already 83% SLVT, so neither threshold nor wire would close it. The netlist had been mapped for 943 ps, and synthesis at 870 ps was the first thing to try, since synthesis sets the clock on this block.

Runs
----

======= ============================================================= ========= ========= ============ ============ ========== ======
Run     Change                                                        Setup     Loop,     Loop,        Patch cost   SLVT       Spares
                                                                      (flow)    Rev A     Rev B
======= ============================================================= ========= ========= ============ ============ ========== ======
f1      synthesis and layout with the 870 ps constraints, 1.06 GHz    +49.3     129.3     ECO stopped  n/a          11.1%      3.16%
        spares and gate lists
f2      fast die's spare mix, SLVT spare gates, first fast gate list  +38.9     125.3     46.7         78.6         n/a        n/a
f3      second fast gate list (one level after ``policy_next``)       +29.4     139.0     101.6        37.4         15.0%      3.46%
f4      f3 with the 1.06 GHz die's core width                         +48.4     172.4     103.4        69.0         13.8%      3.49%
======= ============================================================= ========= ========= ============ ============ ========== ======

f1 closed every class of release 1.0's layout at its cause: the netlist mapped at 870 ps took the qualify decision from 28 to 22 levels, and its worst endpoints at the end were the miss buffer's entries (+50.3 ps on f4), with no endpoint under +50 ps. f4's classes under +60 ps:

::

  unit             register                                     ends   worst levels  slvt  wire  cells
  u_miss_buffer    u_miss_buffer.u_entries.out_entry[*]            6    50.3     18   45%    7%  XNOR2x1 17, AND2x2 13, HB1xp67 10
  u_req_queue      u_req_queue.head[*]                             1    52.0     10   64%    3%  BUFx3 2, HB3xp67 1, HB1xp67 1
  u_tag_pipe       u_tag_pipe.t_qualify                            1    55.8     22   96%    2%  OA332x1 5, AO32x1 2, AO221x1 2

The ECO with the 1.06 GHz gate lists stopped on f1: ``revb: no gate on the D pin of overlap_q takes u_ctl_regs._0217_``. Synthesis at 870 ps forms the overlap register's next state from its QN, through an OR3x1 and an inverter, so the flag's set term has to enter inverted at that OR3 (one AOI21x1, where the 1.06 GHz die has an AO21x1). The ECO stage now finds the next-state gate through inverters too, and takes a kept name ``REGISTER/QN`` for the net on a register's QN.

The first fast cap-rule list (f2) moved the early terms off the path of ``victim_marked`` but kept the 1.06 GHz die's AO222 way gates. The loop then lost 78.6 ps, and the worst path showed why: Rev A's own nets slowed under the patch's loads (the read mark ``policy[0]`` drove five more pins and went from 38 to 52 ps, ``policy_next`` two more pins), and the AO222x2 took 60 ps after a weak AO331x1. The second list (f3, in the specification's section Speed grade 1.15 GHz) gives each ``policy_next`` one new pin, an AO22x2, forms ``policy_next & (demote_n | below)`` with an OR2 per way off the late path, and ORs the marks in a chain so each read mark takes one load. Its cost fell to 37.4 ps.

f3's floorplan came out one site wider than the 1.06 GHz die (303.156 um against 303.102 um), because its cells take 7,438.4 um2 against 7,430.9 um2 and the width follows the cell area. The hand-off check found 714 of 1,353 pins at other positions. f4 fixes the core width at the 1.06 GHz die's, and its outline, pins and pin order equal release 1.0's. The same flow at four threads gave f4's netlist and DEF byte for byte, so thread count does not move this flow's result.

Set-state loop and the limit
----------------------------

The patch's cost is the loop's worst setup slack at SS in Rev A less that in Rev B, both by the ECO stage's extraction and the 870 ps constraints. With the same gate list it was 37.4 ps on f3 and 69.0 ps on f4, so the spread between layouts is 31.6 ps. f4's limit is 69.0 + 31.6 = 100.6 ps, written as 101 ps (``DIE_LOOP_LIMIT``). Rev A's loop keeps 172.4 ps against it, and the repairs still aim at 120 ps (``set_state_loop_margin``). On f4 the patch costs 63.8 to 80.7 ps into the eight mark bits of the policy register file, and the ECO report gives:

::

  cap_rule     revb_demote            NOR2x2   spare_66_gate_18      63.34   227.75     4.55
  overlap_flag revb_overlap_hold_n    AOI21x1  spare_38_gate_27      38.50   133.25     8.20
  nets rerouted 62, router violations 0, unrouted 0, edit and route 3 s
  other nets whose wires the router moved: 2 net5027 clknet_2_1__f_u_rsp_buffer_u_entries__1880_
  set-state loop at SS: worst setup slack 103.4 ps, u_tag_pipe.u_sector_state.u_macro/rdata_out[34] to u_tag_pipe.u_policy_state.u_macro/wdata_in[5]

Frozen exception list of the fast Rev B
---------------------------------------

``scripts/frozen_except.py`` makes the list from the routed DEF files of Rev A and Rev B (``make frozen-except LEVEL=l2_slice_fast``). It compares the two layouts net by net on V0 and M1, where a net has the V1 vias of its landings on cell pins, and lists a net when it has a via, wire or patch there that the other layout lacks on that layer. A via that passes to another net at the same place leaves the layer's shapes unchanged, so it is not listed, and the script names such nets on its error output. The new nets are covered by ``revb_*``. The script stops when the layouts differ in design name, units, die area or components, or when a net other than a ``revb_`` net is in one layout only. ``make frozen-except-check`` fails when the list differs from ``frozen.except``, and runs with the Rev B checks of ``make signoff``.

The first list of this die was made from the ECO report and then corrected by the frozen check's own findings, two names added and four dropped. The comparison of the release 1.1 layouts gives the same 36 names and ``revb_*`` (63 changes) without the check's findings, and shows the reason for each correction:

.. list-table::
   :header-rows: 1
   :widths: 26 22 40 12

   * - Net
     - Earlier source
     - V0 and M1 in the two layouts
     - Listed
   * - ``_03742_``, ``_05587_``
     - the check's findings
     - VIA12 moved 0.072 um along its pin
     - yes
   * - ``_05575_``
     - ECO report, moved aside
     - VIA12 moved 0.072 um along its pin
     - yes
   * - ``_05590_``, ``u_data_path._4333_``
     - dropped as unchanged
     - unchanged, wires moved above M1 only
     - no
   * - ``policy[2]``
     - dropped as unchanged
     - gains the VIA12 at (61.803, 227.691) that ``spare_66_low`` had
     - no
   * - ``policy_next[6]``
     - dropped as unchanged
     - hands its VIA12 at (54.135, 222.597) to ``revb_policy_next_6`` and takes the one at (66.339, 227.691) from ``spare_66_low``
     - no

The landings of ``policy[2]`` and ``policy_next[6]`` moved, but only to places where the other layout has the same via on another net, which the check's ``listed`` item had shown by failing on both names.

Release 1.0 rebuilt
-------------------

The shared scripts changed for the second die (settings by die, the spare gates' threshold, the fixed core width, the repairs' loop margin, the ECO's gate lists and next-state search, make's rules by level). A clean clone of commit be8eb39 then ran ``make route revb THREADS=8`` for the 1.06 GHz die (11 minutes). Its synthesized netlist and the DEF files of Rev A and Rev B equal release 1.0's byte for byte, and KLayout's layout comparison finds both GDS files identical to release 1.0's apart from their date stamps. The one new line in Rev B's ECO report lists the rerouted nets.

Sign-off of f4 and its Rev B
----------------------------

``signoff run signoff/l2_slice_fast.toml --record`` on f4 ended SIGNOFF PASS (28 checks pass, 34 minutes), and ``signoff run signoff/l2_slice_fast_revb.toml --record`` on its Rev B SIGNOFF PASS (29 checks pass, frozen 8 of 8 with 63 changes excepted). Both wrote their figures to ``runs/signoff.csv``.

========================================= =================================== ===================================
Figure                                    Rev A (f4)                          Rev B
========================================= =================================== ===================================
Setup at SS, function mode                +51.4 ps, crossbar input to queue   +50.5 ps, policy read to evict gate
Setup at SS, shift mode                   +4.64 ns                            +4.64 ns
Hold at FF                                +8.4 ps                             +8.6 ps
Hit throughput (workload run)             36.782 GB/s                         36.782 GB/s
IR drop, VDD and VSS                      1.66%, 1.87%                        1.66%, 1.87%
Power on the workload                     121.3 mW                            121.3 mW
Synthesized cells                         36,346                              36,467 (Rev B RTL)
========================================= =================================== ===================================

The own checks passed on both: SLVT share 13.8%, spares 3.49% in 87 clusters, floorplan with 8 chains of 1,729 to 1,730, scan shift through 13,836 flops, four-state reset of the RTL (Rev B's on the Rev B RTL), the loop check at 172.4 ps against 101 ps with its self-test, and on Rev B the layer comparison through M1 (LAYERS MATCH) with its self-test. ``make handoff handoff-check`` then built and checked the views of all four revisions (the fast die's FF minimum period of ``clk`` 585.4 ps in Rev A and 593.7 ps in Rev B).

``.ci/run`` on commit 8604096, in a fresh clone with an empty home, passed its nine steps in 21 minutes while the Rev B sign-off ran beside it. The two new steps run the function checks of the fast die (bench at 870 ps, coverage, mutants) and its flow to placement with the CI checks and the early sign-off.
