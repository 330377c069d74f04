Rev C
=====

Rev C is the power stepping of the 1.06 GHz die (``LEVEL=l2_slice_revc``). Its RTL is the Rev B RTL with the power patch ``eco/revc_rtl.patch`` (``make revc-rtl``), and its layout is built by the flow with ``flow/l2_slice_revc.settings.tcl`` on the outline, pins and constraints of the 1.06 GHz die. This record holds the runs that built it (c0 to c5), the levers' yields alone and in the combination, and its sign-off. Power is the flow's power step (``make power``) on the workload run unless it says sign-off, after the clock tree with wires estimated from the placement or on the routed layout with the flow's SPEF. The step reads 0.32% over sign-off on release 1.0's routed Rev B (``power_baseline.rst``). Setup is the flow's worst slack at SS and hold its worst slack at FF, in function mode, unless it says sign-off.

Base
----

Run c0 builds the Rev B RTL unchanged as a level of its own, with the outline of the 1.06 GHz die and none of the levers (the flow's released settings), so that every lever is judged against a layout built the same way. Synthesis of the Rev B RTL drops ``u_victim_select.victim_marked``, which only Rev A's metal ECO uses, so Rev C's list of nets that a later metal ECO needs leaves it out.

======================================= ========== ========== ========== ==========
c0, Rev B RTL as a level of its own     After tree Routed     Setup      Hold
======================================= ========== ========== ========== ==========
Power (mW)                              111.62     112.11     +29.6 ps   +9.0 ps
======================================= ========== ========== ========== ==========

The figures are the same at 4 and 8 threads.

Levers
------

Each lever is written into the flow or the patch as the power baseline record measured it alone (trials p1 to p4), and the data path's repair buffers, which no trial reached, are taken at their cause.

============================================== ================================================================ =====================================
Lever                                          Where                                                            Alone (routed, mW)
============================================== ================================================================ =====================================
Clock tree's leaf slew target 55 to 72 ps      ``clock_max_slew`` in the Rev C settings                         -0.57 (p1, at 70 ps)
SLVT to LVT by slack, the repair's recovery    ``vt_swap_guard``, ``recover_power``, ``flow/vt_swap.tcl``       -0.46 (p2)
Hold repair of the ends that miss only,        ``hold_repair_ends``, ``route_estimates_from_rules``,            -0.43 (p3)
extraction rules at global route               ``route_hold_anew``
Gating of the registers without a gate         the patch (``ctl_regs``, ``persist_policy``, ``data_path``,      -0.82 (p4)
                                               ``tag_pipe``)
Write data held per channel                    the patch (``data_path``)                                        -1.07
Way-mux select loaded on reads only            the patch (``data_path``)                                        -0.95 (on top of the channel split)
============================================== ================================================================ =====================================

The flow's levers are settings that the released dies leave off, and with them in the scripts the 1.06 GHz die rebuilt its netlist and final DEF byte for byte. The hold repair's own option and the estimate hook stand in ``tools/``. The routed layout keeps 7 ps of hold at FF in place of the 4 ps margin of the released repair: a block's hold can read up to 6 ps worse in the chip's flat timing than alone, and the flow read hold 0.1 ps over sign-off on release 1.0 (8.9 against 8.8 ps), which is rounded up to 1 ps.

Data path
---------

The repair buffers that feed ``u_data_path`` draw 4.00 mW in the step on release 1.0's routed Rev B (3.97 mW in sign-off). Each buffer was followed upstream to the cell that drives its tree and downstream to the pins that the tree serves, with the toggle rate of the tree's root in the workload's activity and the wire capacitance of the flow's SPEF (a one-off script, not kept):

=========================================== ======== ====== ======= ====== ======== ==========
Group (driver to loads)                     mW       trees  buffers rate   fF/tree  ends/tree
=========================================== ======== ====== ======= ====== ======== ==========
A write data to the eight data macros       3.201    256    1,561   0.386  75.2     8
B way-mux select (``e_way``)                0.189    3      160     0.296  534      1,072
C way mux and read data to C                0.098    321    449     0.057  31.8     3.6
D ``d_data`` to ``e_data`` and encoders     0.106    85     167     0.387  9.8      9.3
E macro address and enables                 0.141    16     76      0.362  58.1     7.8
F merge, write-back and C-stage fan-out     0.174    99     236     0.253  32.1     19.9
G other data-path logic                     0.093    257    542     0.152  8.0      12.8
=========================================== ======== ====== ======= ====== ======== ==========

Group A is four fifths of the class. ``d_data`` loads on every access, reads included, and on a read it takes the request's data field, which the crossbar drives with data that the slice ignores, so the write data bus toggles 0.387 times a bit and cycle while writes take 47.5% of cycles, and 0.150 of those toggles fall in cycles without a write. Every write also reaches the four macros of the channel that is not written. The bus needs buffers for its span: its drivers sit west of the array, and each bit runs about 70 um to the west channel, 84 um along it to the second macro row and about 100 um over the macros to the east channel (1,359 of its 1,561 buffers stand in the west channel). The patch gives each channel of four macros its own copy of the write data, held at zero except in a write to that channel. A macro stores its write data only with its enable and write enable high, and in those cycles the copy equals the shared bus, so nothing at the ports changes.

Group B and C follow from ``e_way``, which the E payload register loads on every valid operation, while the way mux is read only through the C read register. The patch gives the mux a select of its own for each channel and a channel select, loaded only for a read of that channel's ways, so writes and reads of the other channel leave the select, the mux and the long wires to the C read register still.

========================================== ============= ============= ============= =========================
Data path change, on the Rev B RTL         After tree    Routed        Random test   Class, routed
========================================== ============= ============= ============= =========================
Write data per channel                     -1.38, -1.35  -1.07         -0.58         buffers feeding
                                                                                     ``u_data_path`` -1.56
Way-mux select on reads, on top            -0.85, -0.75  -0.95         -1.88         buffers -0.48, logic -0.11
========================================== ============= ============= ============= =========================

The two figures after the tree are two draws (slew targets 70 and 69 ps). Each change passed the locked testbench, and a side-by-side run of the changed and the Rev B RTL in 70 runs (ten tests and random seeds 1 to 60) compared all 23 outputs in 1,957,384 cycles without a difference, and found differences on deliberately broken copies (a channel bit inverted, a select loaded for the wrong channel, selects loaded on writes).

Clock tree draws
----------------

The tree builder's buffer count and power jump between slew targets a picosecond apart, so the target was drawn from 66 to 72 ps on three versions of the RTL, with the gates in place, each built to the clock tree at 8 threads and read by the step:

========================================= ======= ======= ======= ======= ======= ======= =======
Run, RTL (power after tree, mW)           66      67      68      69      70      71      72
========================================= ======= ======= ======= ======= ======= ======= =======
c2: trial gating, write data per channel  108.48  108.78  108.42  109.14  108.60  108.56  108.42
c3: c2 with the way-mux select            108.03          108.23          108.22          107.91
c4: the patch                             108.94  108.56  108.46          108.79  109.04  108.35
========================================= ======= ======= ======= ======= ======= ======= =======

At 72 ps the tree drew 567 to 590 buffers and 2.90 to 2.94 mW in all three, the least of each set, where other targets drew up to 1,099 buffers and 3.69 mW. The routed layouts of c4 at 68 and 72 ps read the same power (108.67 mW), and 72 ps kept more setup (+24.5 against +16.0 ps), so Rev C takes 72 ps. Runs c1 to c3 used the gating patch of trial p4 as a stand-in while the patch was written, and their layouts are not kept.

Levers in the combination
-------------------------

Each lever was taken out of the combination in turn (runs c6 to c10, routed, the first Rev C layout c5a as the combination), so that its yield is what it gives with the others in place. The data path's two changes were taken out together. Classes in mW by ``scripts/power_classes.py``:

=========================================== ======== ======== ======== ======== ======== ======== ==========
Class                                       c0 base  c5a all  no tree  no        no hold  no       no data
                                                                       sizing             gating   path
=========================================== ======== ======== ======== ======== ======== ======== ==========
Total (step, routed)                        112.109  108.666  108.928  108.705  108.811  109.323  110.691
Macros' Liberty power                       41.679   41.771   41.782   41.771   41.771   41.679   41.775
Clock tree                                  3.304    2.842    3.184    2.844    2.849    2.981    3.071
Clock gates                                 0.091    0.119    0.144    0.119    0.119    0.084    0.120
Flops                                       7.475    6.999    6.987    6.999    7.001    7.569    6.866
Hold delay cells                            0.379    0.080    0.089    0.083    0.345    0.092    0.089
Port delay cells and port buffers           0.767    0.764    0.768    0.763    0.753    0.782    0.770
Repair buffers                              5.762    3.828    3.743    3.853    3.847    3.675    5.618
of which feeding ``u_data_path``            3.964    2.203    2.190    2.222    2.250    2.097    4.067
Logic                                       4.531    4.140    4.108    4.152    4.003    4.343    4.259
Hold delay cells (count)                    4,254    1,077    1,152    1,108    4,411    1,160    1,223
Clock tree buffers (count)                  834      590      845      590      590      558      633
=========================================== ======== ======== ======== ======== ======== ======== ==========

====================================== ============ ================ ==================================================
Lever                                  Alone (mW)   In the           Where the combination takes it (mW)
                                                    combination (mW)
====================================== ============ ================ ==================================================
Clock tree slew target                 -0.57 (p1)   -0.26            clock tree -0.34, clock gates -0.03
SLVT to LVT and power recovery         -0.46 (p2)   -0.04            repair buffers -0.03, logic -0.01
Hold repair of missed ends             -0.43 (p3)   -0.15            hold delay cells -0.27, logic +0.14
Register gating                        -0.82 (p4)   -0.66            flops -0.57, clock tree -0.14, logic -0.20,
                                                                     repair buffers +0.15, macros +0.09
Data path (write data, way-mux select) -2.02        -2.03            repair buffers -1.79 (-1.86 feeding
                                       (one after                    ``u_data_path``), logic -0.12, clock tree -0.23,
                                       the other)                    flops +0.13
All, against c0                                     -3.44            repair buffers -1.93, flops -0.48,
                                                                     clock tree -0.46, logic -0.39, hold cells -0.30
====================================== ============ ================ ==================================================

The sizing lever gives little here. With the register gating and the data path changes, synthesis and repair leave few SLVT cells with slack (1,328 of 47,754 on the final layout, against 5,789 on release 1.0's), and the power recovery finds less to take. The hold lever's saving in cells is partly spent by the repair's logic, and the tree lever's saving is half of its yield alone, as expected where the new gates already take leaves off the ungated tree that p1 thinned. The gating's flops saving (0.57 mW) is close to p4's (0.90 mW after the tree, less the tree that p4 drew deeper), and the register gating moves the macros' input-pin power up by 0.09 mW, as p4 did (+0.10 mW), which was not traced. The data path changes hold their yield in the combination.

Final layout
------------

Run c5 is ``make route LEVEL=l2_slice_revc THREADS=8`` at commit 088a756, whose RTL and settings are run c4's at 72 ps with a hold margin of 8 ps on the routed layout. The first layout at that slew (c5a, margin 7 ps) passed every sign-off check but read hold 5.8 ps at FF, on the path from ``axil_wdata[19]`` to ``u_ctl_regs.window_size[103]``, where the flow read 7.5 ps: the flow's wires on that port path differ from sign-off's by 1.7 ps, against 0.1 ps on release 1.0's worst path. The repair's margin was raised to 8 ps (6 ps kept in sign-off for the chip's flat timing, 2 ps for the flow's difference), and c5 reads 7.0 ps in sign-off.

======================================== ============ ============ ==================================
Figure                                   c0 (Rev B    c5, Rev C    Limit
                                         RTL, base)
======================================== ============ ============ ==================================
Setup at SS, function mode               +29.6 (flow) +38.6        >= 0
Setup at SS, shift mode                  not run      +4.64 ns     >= 0
Hold at FF, both modes                   +9.0 (flow)  +7.0         >= 0
Set-state loop at SS (own check)         not run      44.0 ps      >= 0 (a setup path in Rev C)
Global-route overflow (tracks)           115          1,215        0 edges short of tracks
Router violations                        0            0            0
Hold delay cells, internal and port      4,254, 331   1,115, 331
Clock tree buffers                       834          590
SLVT share of cells                      not run      2.8%         <= 28%
Power, step routed (mW)                  112.11       108.67
Power, sign-off (mW)                     not run      108.31       goal <= 110.3, aim 109.6
======================================== ============ ============ ==================================

The step read 108.67 mW against sign-off's 108.31 mW (+0.33%), as on release 1.0's Rev B (+0.32%). After the clock tree it read 108.35 mW. In the workload's hit window the step reads 108.84 mW.

Sign-off of c5 (``signoff run signoff/l2_slice_revc.toml --record``, 33 minutes): SIGNOFF PASS with 28 checks. Its figures are recorded in ``signoff.csv``. Excerpt:

::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 107 (control): .../revc/rtl/tag_pipe.sv:308: 'issue_access | fill_issue' stuck at 1
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  figures: bench_hit_gbps=33.934 bench_read_hit_cycles=6 synth_cells=36752 die_area_um2=86822 power_mw=108.31
    setup_slack_ns=0.038589 hold_slack_ns=0.006991
  SIGNOFF PASS l2_slice_revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop is 1.53% on VDD and 1.72% on VSS. Coverage is 100% of lines and branches, and the mutants are caught 30 of 30 and 19 of 20 in control logic; the survivor is the released one, the T data register's gate enable stuck at 1, whose effect is power alone. Two mutants fell on lines that the patch adds (a T field register and a window copy, each counted at its new clocked block), and both were caught. No mutant was drawn in a new gate's enable, and the locked testbench has no case that tells a gated register's held value from a reloaded one, since no port reads it in those cycles, so a gate enable stuck at 1 would survive as the released one does. The own checks of ``make signoff`` passed on c5: SLVT share 2.8%, floorplan and scan (8 chains of 1,730 to 1,731 flops, 0 faults), spares 3.42% of cell area in the 1.06 GHz die's mix, scan shift through every chain, the four-state reset of Rev C's RTL, and the set-state loop check with its self-test.

The worst setup paths at SS and hold paths at FF in sign-off (ps):

===== ================================================ ===================================================
Slack End                                              Start
===== ================================================ ===================================================
38.6  ``u_miss_buffer.u_entries.credit[1]``            ``u_tag_pipe.u_sector_state.u_macro/rdata_out[59]``
39.7  ``u_victim_select.count[8]``                     ``u_tag_pipe.t_addr[6]``
41.0  ``u_victim_select.count[6]``                     ``u_tag_pipe.u_sector_state.u_macro/rdata_out[1]``
43.6  ``u_miss_buffer.u_entries.out_entry[228]``       ``u_data_path.c_read_data[234]``
44.4  ``u_tag_pipe.t_qualify``                         ``u_tag_pipe.u_replay.head_onehot[1]``
7.0   ``u_miss_buffer...g_entry[4].stored[97]/SI``     ``u_miss_buffer...g_entry[4].stored[138]`` (hold)
7.2   ``u_data_path.c_data[151]``                      ``u_data_path.e_data[151]`` (hold)
7.2   ``u_ctl_regs.event_copy[0]``                     ``u_ctl_regs.event_toggle[0]`` (hold)
===== ================================================ ===================================================

No new gate's enable is among them. The set-state loop (44.0 ps by the loop check) is the tag macro's read data into the victim count and the policy, as in Rev B.

The global routes overflow the router's reserve by 1,215 tracks, against 115 in c0, with no edge short of tracks. The congestion lies west of the array's top (x 120 to 137 um, y 173 to 192 um), where the two channels' copies of the write data leave their gates beside the miss buffer's data, and the run without the data path changes (c10) had 121. Detailed routing cleared it with no violation.

Macros and the design's own power
---------------------------------

The macros' clock pins draw 1.345 pJ at each edge of each of their 14 clock pins at 943 ps, 39.94 mW, and with their leakage (1.55 mW) 41.48 mW, the same in every run while the macro clocks stay ungated. The rest of the macros' row is their input pins and their read data wires, which move with the activity:

=============================== ============ ============ ============ =============
Run (step, routed, mW)          Macros' row  Clock pins   Input pins   Design's own
                                             and leakage  and wires
=============================== ============ ============ ============ =============
c0, Rev B RTL                   41.679       41.484       0.195        22.43
c5, Rev C                       41.771       41.484       0.287        18.90
=============================== ============ ============ ============ =============

The design's own power is the total less the fixed estimates of the limits (48 mW) and the macros' row, and Rev C takes 3.53 mW (15.7%) off it. The macros' input pins and wires rise by 0.09 mW, as in trial p4.

Random traffic
--------------

On the testbench's random-traffic run (``+test=random +seed=1 +revision=B``), by the step on the routed layouts, release 1.0's Rev B reads 110.95 mW and Rev C 106.42 mW (-4.53 mW). The figure is reported and not judged. The data path's changes yield more there than on the workload, because random traffic reads and writes all eight ways.

Proof against the Rev B RTL
---------------------------

``make revc-proof`` proves Rev C's RTL equal to the Rev B RTL at the ports of each unit that the patch changes, from a first reset of 4 cycles with both resets free after it (``eco/proof/README.rst``). Each unit is proved inside ``l2_slice``, with the other units and the macros cut at their pins. Data ports that Rev C holds in cycles that carry nothing are compared only under their qualifier (the D fields under ``d_valid`` or ``d_miss``, the register files' write address and data under their write enable, each data macro's write data under its enable and write enable). The equivalence checker was tried first and was inconclusive on three of the units (``tools/revc_proof_attempts.txt``), so the proof runs on the open formal tools.

============ ================================ ================================= ==========
Unit         Modules                          Method                            Verdict
============ ================================ ================================= ==========
control      ``ctl_regs``, ``persist_policy`` induction, depth 6                pass
data_path    ``data_path``                    induction, depth 6                pass
tag_pipe     ``tag_pipe``, ``victim_select``  induction, depth 6                pass
read_rule    ``tag_pipe``, ``victim_select``, property on Rev C, induction,     pass
             ``req_queue``                    depth 9
============ ================================ ================================= ==========

``make revc-proof-selftest`` applies ``tests/cases/revc_copy_reset_missing.patch``, which leaves the control reset out of the window copies' load, and the control proof fails on it with a counterexample at step 4.

The first form of the proof, at commit f598a55, decided the control pair only by a bounded check to 20 cycles, because its induction did not end within 25 minutes. In the induction step ``window_copy_load``, which has no twin in Rev B, and the copies' relation to their sources were free. A lemma now states that while no load is pending each copy of Rev C equals what its Rev B twin loads at the next edge, and with it the induction passes from depth 5. The lemma is an assertion of the proof, proved with the rest.

The first form also assumed that Rev C's five new way-mux select flops power up as ``e_way`` makes them. They now power up free. The C read register then holds other garbage than Rev B's until the first read, and it reaches ``rsp_data`` in cycles without ``rsp_push``, which the response buffer ignores, so that port is compared only with ``rsp_push``. The data path unit instead assumes that an operation at D which takes the read data at C (a partial write, an evict entry, a response with data that is not a fill) also reads the data macro at D, as the specification's section Issue to data path defines and the tag pipe sets. A fourth unit, ``read_rule``, proves that rule as a property of Rev C's tag pipe with ``req_queue`` kept, which makes a partial write's flag, by induction of depth 9 with four lemmas on the request queue and the replay buffer (no live entry is a partial write with a full mask). The tag pipe's unit compares every flag that the rule reads with Rev B's, so Rev B's tag pipe meets it too. A copy of the data path whose channel-1 select never loads still fails the proof with a counterexample at step 6, so the rule leaves the selects checked, and ``tests/cases/revc_partial_write_no_read.patch``, which lets a partial write hit write at D without a read, fails the ``read_rule`` unit at step 8 as a second self-test case.

``make revc-proof revc-proof-selftest`` with the final proof files took 11 min 58 s on seven cores beside a run of the release target on commit f598a55 (which a stop of the machine cut off after three configurations had passed; release 1.2 was run again on a later commit): control 38 s, data path 156 s, tag pipe 445 s, read rule 32 s, and the self-test's two cases 9 s and 37 s, each failing with a counterexample. ``make signoff`` runs both targets. CI runs only the self-test, to keep within its 20-minute aim.

Global-route overflow
---------------------

After commit f598a55, the overflow of run c5 was traced and a fix tried on scratch builds (runs o0 to o7, ``make global_route LEVEL=l2_slice_revc THREADS=4`` from commit 7bf4f05 with a changed copy of the flow, each a single build). o0, the unchanged flow, reproduced c5's global route exactly. Of its 1,215 tracks, 696 lie in the gap between the top of ``u_data_ram_2`` (y 170.7 um) and the notch (y 192.5 um), x 120 to 137 um, through which every route from the die's west side to the miss buffer and the notch's pins passes.

Synthesis makes the channel copies of the write data into 512 two-input gates. Global placement puts both channels' gates at x 74 to 90 um, beside their sources and west of the check-bit macro, because the regions of the way-mux channels and the miss buffer leave them no nearer room. Both copies of a bit then run east side by side, over the macros or through the gap, and add about 1,700 um of horizontal route there, where the released die's shared bus took 189 um. The gap also keeps the miss buffer's cells at the released density (36% of its area).

=============================================== ============= ==================== ==================
Figure at global route                          o0, as c5     o5, gap at 20%       o1, gates in the
                                                                                   west channel
=============================================== ============= ==================== ==================
Overflow over the reserve (tracks)              1,215         194                  268
Overflow in the gap (tracks)                    696           19                   not counted
Tightest area, share of what routing can fill   108% (gap)    103% (west channel)  108%
Setup at SS, function mode (ps)                 +14.5         +12.0                -5.3
Hold at FF (ps)                                 +3.1          +1.1                 +2.1
Power after the tree (mW)                       108.35        108.30               108.99
Clock tree cells                                590           800                  1,026
=============================================== ============= ==================== ==================

o5 keeps the gap (x 112 to 145 um, y 171 to 193 um) at most a fifth filled by a soft placement blockage through both global placements, and drops the blockage after them, because the open tools' DEF reader refuses a blockage that is both soft and partial, and a hard one failed the placement check on the fixed row-end and spare cells under it. The released dies rebuilt byte for byte up to global placement with the setting left empty. Moving the gates into the west channel (o1) took the copies out of the gap but missed setup from ``u_data_path.armed_word[1]`` to the write data of ``u_data_ram_4`` and ``u_data_ram_5``. The remaining 194 tracks lie in the west channel and along the check-bit macro's west edge, where the released die overflows by about 50.

The fix is not in the flow, and release 1.2 carries run c5's layout. After release 1.2's run had started, o5 was routed once (run o5r): a clean clone of commit 92ae441 with the same blockage written into a scratch copy of ``flow/global_place.tcl`` (created with ``odb::dbBlockage_create``, ``setSoft`` and ``setMaxDensity 20`` before the first global placement and destroyed after the second), ``make route LEVEL=l2_slice_revc THREADS=8``, then ``signoff run signoff/l2_slice_revc.toml --only slack,electrical,power,ir,drc``. Its global route reproduced o5's 194 tracks with no edge short of tracks, detailed routing and the repair stage ended with 0 violations, and the partial sign-off passed its five checks (``SIGNOFF PARTIAL``, the other checks not run):

=============================================== ============= =============
Figure in sign-off                              c5            o5r
=============================================== ============= =============
Global-route overflow (tracks)                  1,215         194
Setup at SS, function mode (ps)                 +38.6         +33.6
Hold at FF (ps)                                 +7.0          +6.5
Power on the workload (mW)                      108.31        108.14
Static IR drop, VDD and VSS                     1.53%, 1.72%  1.53%, 1.72%
Router violations                               0             0
=============================================== ============= =============

The blockage takes the overflow down by 84% at a cost of 5 ps of setup and 0.5 ps of hold, both still met, with hold above the 6 ps that the record derives for the chip's flat timing, and power within the 0.2 mW spread between builds. It was not taken into the flow, because that would change Rev C's layout after its sign-off and its release run; the function, equivalence, scan, LVS and other checks were not run on o5r. It is the first step for a later Rev C layout, with the check-bit macro's west edge next.

Not run or not checked
----------------------

* The testbench is locked as released, so Rev C adds no case to it. It has no case for a control reset alone after a window is set and enabled, which a window copy that misses the reset would fail (design review finding 29; the proof covers it by induction), and no case that reads a gated register in a cycle in which its gate was closed. The testbench's own list of what it does not check is locked with it, so these are listed here.
* The power figures of the levers alone come from single builds, and a tree or repair drawn again moves the total by up to 0.5 mW after the tree and about 0.2 mW routed. The levers in the combination were each taken out once.
* The congestion west of the array's top was not taken on the final layout, because detailed routing cleared it. Its cause and a fix are in Global-route overflow above; the fix was routed once with a partial sign-off (o5r) and is not in the flow.
* The macros' power is read from the kit's abstract views, which charge the clock pins at every edge, and the fixed estimates of the limits stand for the macros' own power.

CI
--

``.ci/run`` on release 1.2's commit (92ae441) ran twice, each time on a clean clone with an empty build link and ``env -i`` with an empty home folder, and passed its 12 steps both times: in 17 min 16 s with the machine to itself (after the release run), and in 22 min 22 s on 7 of its 15 cores (``taskset -c 8-14``, CI's own 8 threads) while the release run's sign-offs held the other 8. So CI keeps its 20-minute aim on a machine of its own, and misses it by 2 min 22 s beside a whole sign-off.

=================================== ============= ============== ==========
Step                                Alone (s)     Beside the     Verdict
                                                  release (s)
=================================== ============= ============== ==========
``ci-function`` (1.06 GHz die)      305           454            passed
``ci-reset`` (1.06 GHz die)         2             2              passed
``ci-synth-early`` (1.06 GHz die)   72            91             passed
``ci-synth-early`` (1.15 GHz die)   68            94             passed
``ci-function`` (Rev C)             304           416            passed
``ci-reset`` (Rev C)                2             3              passed
``ci-flow`` (Rev C)                 42            52             passed
``ci-equivalence`` (Rev C)          12            13             passed
``ci-early`` (Rev C)                164           156            passed
``ci-floorplan`` (Rev C)            4             4              passed
``ci-scan`` (Rev C)                 7             6              passed
``ci-proof`` (Rev C)                53            50             passed
Total                               1,035         1,341
=================================== ============= ============== ==========

Alone, Rev C's steps take 9 min 48 s of it and the two function steps 10 min 9 s. ``ci-proof`` now runs both self-test cases (about 50 s, against 10 s for the first case alone). The ``SCAN SHIFT FAIL`` and reset ``FAIL`` lines in the log are the self-tests' broken copies failing as they must.

Earlier runs: on a clean clone of commit f598a55, with an empty build link and an empty home folder, CI passed its 12 steps in 19 min 16 s on 7 of the machine's 15 cores while a run of the release target on that commit held the other 8:

=================================== ========== ==========
Step                                Time (s)   Verdict
=================================== ========== ==========
``ci-function`` (1.06 GHz die)      414        passed
``ci-reset`` (1.06 GHz die)         2          passed
``ci-synth-early`` (1.06 GHz die)   67         passed
``ci-synth-early`` (1.15 GHz die)   61         passed
``ci-function`` (Rev C)             397        passed
``ci-reset`` (Rev C)                1          passed
``ci-flow`` (Rev C)                 38         passed
``ci-equivalence`` (Rev C)          11         passed
``ci-early`` (Rev C)                144        passed
``ci-floorplan`` (Rev C)            4          passed
``ci-scan`` (Rev C)                 7          passed
``ci-proof`` (Rev C)                10         passed
=================================== ========== ==========

Rev C's steps take 10 min 12 s of it, and the two function steps 13 min 31 s. The ``SCAN SHIFT FAIL`` and reset ``FAIL`` lines in the log are the self-tests' broken copies failing as they must.

An earlier run, on a clean clone of commit a285693 with the machine nearly idle, took 15 min 58 s. Its ``ci-reset`` on Rev C failed, because the reset check's self-test replaced only ``rtl/reset_sync.sv`` with its broken copy and so ran the real synchronizer on Rev C's patched copy; the self-test now replaces the file in any folder (commit a586a0b). ``ci-proof`` had no target yet in that run.
