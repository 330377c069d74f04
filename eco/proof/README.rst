Rev C sequential proof
======================

The proof shows that the Rev C RTL (``build/revc/rtl``) behaves as the Rev B RTL (``build/revb/rtl``) at the ports of each unit that the power patch changes, in every cycle after a first reset, with both resets free after it. ``make revc-proof`` builds both copies by make, proves each unit in turn, prints one verdict line a unit and fails if any unit is not proved. ``make revc-proof-selftest`` applies ``tests/cases/revc_copy_reset_missing.patch`` to a copy of the Rev C RTL and fails unless the proof then fails by a counterexample.

Units
-----

Each unit is proved inside ``l2_slice`` itself, so the patch's wiring at the top is part of it. The slice's other units and every macro are cut at their pins: their inputs are compared as outputs, and their outputs are inputs that both revisions share.

==================== =================================== ============================== ==========
Unit                 Modules kept                        Method                         Time
==================== =================================== ============================== ==========
control              ``ctl_regs``, ``persist_policy``    bounded model check, depth 20  174 s
data_path            ``data_path``                       induction, depth 6             170 s
tag_pipe             ``tag_pipe``, ``victim_select``     induction, depth 6             352 s
==================== =================================== ============================== ==========

The window copies in ``persist_policy`` take their enable from ``ctl_regs``, so the two are proved together at their outer ports. ``victim_select`` closes a loop with ``tag_pipe`` inside T (``allocate``, the victim and the next marks are functions of ``tag_pipe``'s outputs in the same cycle), so it is proved with ``tag_pipe``. Cut apart, ``tag_pipe`` would see allocations with no access at T. Its clearing walk (``clearing``, ``clear_set``) is taken from free inputs, of which the 64 cycles of the walk after a core reset are one case, so the proof need not wait them out. Times were taken on this machine, one unit at a time, and the whole target took 11 min 37 s, the self-test 5 s.

Claim
-----

The proof runs on ``clk`` alone. ``ctl_clk`` is made from ``clk`` by a gate that opens every other cycle, which gives ``clk`` divided by two with rising edges aligned. Every clock gate of both revisions is replaced by its flops' enable, sampled at the edge, which is what the gate's latch holds there, and a gate on ``ctl_clk`` adds the phase to its enable.

* The synchronized resets as they reach the unit (``rst_sync_n``, ``ctl_rst_sync_n``, ``core_rst_ctl_sync_n``) are low for the first 4 cycles of ``clk`` (2 of ``ctl_clk``, half the specification's minimum) and free in every cycle after them.
* ``scan_en`` is held low, as in function mode.
* Every flop of Rev B powers up with the value of the Rev C flop of the same name, and Rev C's flops power up free. The claim is thus that each power-up of Rev C acts as one of Rev B. Rev C's five way-mux select flops, which Rev B lacks, power up as the selects that ``e_way`` makes, because otherwise the C read register would hold other garbage than Rev B's until the first read.
* From the end of the first reset, every output of the unit is compared in every cycle, and so is every flop of Rev B with its Rev C twin (the lemmas below), which makes the claim inductive.

A port that Rev C holds while its valid or enable is low is compared only while that qualifier, itself compared in every cycle, is high:

=============================================================== ============================ ===============================================================
Port                                                            Compared when                Reader
=============================================================== ============================ ===============================================================
``d_way``, ``d_set``, ``d_sector``, ``d_rsp_data``, ``d_id``,   ``d_valid``                  ``data_path`` takes them into E only by ``u_e_payload_gate``,
``d_fill_err``, ``d_evict_addr``, ``d_poison``                                               whose enable is ``d_valid``, and into the macros with ``access``
``d_miss_kind``, ``d_miss_addr``                                ``d_miss``                   the miss FIFO takes ``miss_kind`` and ``miss_addr`` only with
                                                                                             ``miss_push``, which ``c_miss`` sets for these fields
``waddr_in``, ``wdata_in`` of ``u_sector_state``,               ``wen_in``                   the register file writes only with ``wen_in``
``waddr_in`` of ``u_policy_state``
``wd_in`` of each data macro                                    ``ce_in & we_in``            the macro stores ``wd_in`` only when enabled for a write
=============================================================== ============================ ===============================================================

Lemmas
------

A flop that Rev C holds where Rev B loads is compared with its twin only while its readers' qualifier is set. All other flops are compared in every cycle after the first reset.

=================================================================== ====================================================================
Flops                                                               Compared when
=================================================================== ====================================================================
``t_write``, ``t_full``, ``t_addr``, ``t_compare_tag``,             an access or evict read is at T
``t_evict_tag``, ``t_last``, ``t_qualify``
``t_set``, ``t_sector``, ``t_sector_onehot``, ``t_way``, ``t_id``,  any operation is at T
``t_poison``, ``t_fill_dirty``, ``t_fill_err``
``forward_sector``, ``forward_policy``                              ``t_forward``
``forward_tag``                                                     ``t_tag_forward``
D fields                                                            as their ports above
=================================================================== ====================================================================

The window copies are compared in every cycle: after the first reset, which loads them twice, Rev C's copies equal Rev B's even in the cycle in which a load is pending.

Depths
------

An induction proof of depth 6 holds for any number of cycles. Its depth covers the first reset (4 cycles) and the two cycles that tie a D or T field to the operation that loaded it.

The control pair is checked to 20 cycles of ``clk`` (10 of ``ctl_clk``), because its induction did not end within 25 minutes in three tries. The depth comes from the longest chain that can make a flop of Rev C differ from its twin. The control registers and the read data load under the same conditions in both revisions, so a fault in them shows at the first write, read or reset edge after the first reset. A copy of Rev C can only differ after a change of its source that is not followed by a load, and every change is a write or a reset. The copies and ``window_copy_load`` depend on the last change alone, and the load does not depend on the values written, so two changes back to back are the most that interact:

=========================================== ================
Step                                        Control cycles
=========================================== ================
first reset                                 2
AXI4-Lite write handshake, first change     2
reset right behind it, second change        1
copy load that follows, compared            1
Total                                       6, 12 of ``clk``
=========================================== ================

The check goes to 20 cycles, 4 control cycles more. The self-test's fault shows at cycle 4.

Why not the team's equivalence checker
--------------------------------------

The team's equivalence checker (``tools/README.rst``) was tried first on each unit, with the same netlists and its one-way mode, in which each power-up of the candidate acts as one of the golden. It proved ``data_path`` while only the injection position was gated. It did not decide the control pair, ``tag_pipe`` or the final ``data_path``: it found no relation between the registers of the two revisions and offered to let unset registers take any value after the reset, which would also pass the self-test's fault. Its verdict lines are in ``tools/revc_proof_attempts.txt``.

Files
-----

``prepare.py``
    Reads one revision's RTL, cuts the other units and the macros, makes ``ctl_clk`` from ``clk``, masks the qualified ports and writes a gate-level netlist.

``miter.py``
    Joins the two netlists, turns clock gates into enables, holds the first reset, powers Rev B up as Rev C and adds the comparisons and lemmas.

``proof.sby``
    The job, filled in by ``eco/revc_proof.mk`` with the unit's method and depth.

The proof writes to ``build/revc/proof`` (``REVC_PROOF_DIR``), one folder a unit with its netlists, miter and log (``result.log``), where a counterexample's trace is kept.
