Rev C sequential proof
======================

The proof shows that the Rev C RTL (``build/revc/rtl``) behaves as the Rev B RTL (``build/revb/rtl``) at the ports of each unit that the power patch changes, in every cycle after a first reset, with both resets free after it. A fourth unit proves the rule on which the ``data_path`` unit relies, as a property of Rev C's own RTL. ``make revc-proof`` builds both copies by make, proves each unit in turn, prints one verdict line a unit and fails if any unit is not proved. ``make revc-proof-selftest`` applies a patch with a known fault to a copy of the Rev C RTL for two units, and fails unless each unit's proof then fails by a counterexample:

==================== ==============================================
Unit                 Patch
==================== ==============================================
control              ``tests/cases/revc_copy_reset_missing.patch``
read_rule            ``tests/cases/revc_partial_write_no_read.patch``
==================== ==============================================

Units
-----

Each unit is proved inside ``l2_slice`` itself, so the patch's wiring at the top is part of it. The slice's other units and every macro are cut at their pins: their inputs are compared as outputs, and their outputs are inputs that both revisions share.

==================== =================================== ============================== ==========
Unit                 Modules kept                        Method                         Time
==================== =================================== ============================== ==========
control              ``ctl_regs``, ``persist_policy``    induction, depth 6             38 s
data_path            ``data_path``                       induction, depth 6             156 s
tag_pipe             ``tag_pipe``, ``victim_select``     induction, depth 6             445 s
read_rule            ``tag_pipe``, ``victim_select``,    property, induction, depth 9   32 s
                     ``req_queue``
==================== =================================== ============================== ==========

The window copies in ``persist_policy`` take their enable from ``ctl_regs``, so the two are proved together at their outer ports. ``victim_select`` closes a loop with ``tag_pipe`` inside T (``allocate``, the victim and the next marks are functions of ``tag_pipe``'s outputs in the same cycle), so it is proved with ``tag_pipe``. Cut apart, ``tag_pipe`` would see allocations with no access at T. Its clearing walk (``clearing``, ``clear_set``) is taken from free inputs, of which the 64 cycles of the walk after a core reset are one case, so the proof need not wait them out. Times were taken on this machine by ``make revc-proof revc-proof-selftest``, one unit at a time on three cores while other jobs ran beside it. Both targets together took 11 min 58 s, of which the self-test took 46 s (control 9 s, read_rule 37 s).

Claim
-----

The proof runs on ``clk`` alone. ``ctl_clk`` is made from ``clk`` by a gate that opens every other cycle, which gives ``clk`` divided by two with rising edges aligned. Every clock gate of both revisions is replaced by its flops' enable, sampled at the edge, which is what the gate's latch holds there, and a gate on ``ctl_clk`` adds the phase to its enable.

* The synchronized resets as they reach the unit (``rst_sync_n``, ``ctl_rst_sync_n``, ``core_rst_ctl_sync_n``) are low for the first 4 cycles of ``clk`` (2 of ``ctl_clk``, half the specification's minimum) and free in every cycle after them.
* ``scan_en`` is held low, as in function mode.
* Every flop of Rev B powers up with the value of the Rev C flop of the same name, and Rev C's flops power up free. The claim is thus that each power-up of Rev C acts as one of Rev B. The flops that Rev B lacks (``window_copy_load`` and the five way-mux selects) power up free as well.
* In the ``data_path`` unit, an operation at D that takes the read data at C also reads the data macro at D (``d_access`` set, ``d_access_write`` clear). These operations are a partial write (``d_merge``), an evict entry (``d_evict``) and a response with data that is not a fill (``d_rsp`` and ``d_rsp_data`` without ``d_fill``). The specification defines those signals so (Issue to data path), and ``tag_pipe`` sets them so (``next_access``, ``next_access_write``). The ``data_path`` unit assumes the rule, and the ``read_rule`` unit proves it at ``tag_pipe``'s outputs (Read rule, below), so the claim rests on no unproved assumption.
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
``rsp_data`` of ``u_rsp_buffer``                                ``rsp_push``                 the response FIFO writes an entry only with ``rsp_push``
=============================================================== ============================ ===============================================================

Power-up of the way-mux selects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the five selects free at power-up, the proof fails at cycle 4 in the C read register (``c_read_data``). If ``e_read`` powers up high and a select powers up unlike ``e_way``, the first edge of the first reset loads ``c_read_data`` from another way in Rev C than in Rev B. Both values are garbage, because no read has been made, but they differ until the first read after the reset reaches C. That read reloads the register in both revisions from the same way, because Rev C's selects load with ``e_way`` for every read.

The difference can reach a port of the unit in two ways, and neither brings it to a port of ``l2_slice`` in a cycle in which that port carries data:

* ``rsp_data`` follows the corrected read data whenever ``c_rsp_data`` is set and ``c_fill`` is clear, and these payload flops have no reset. A counterexample shows it at cycle 4 with ``rsp_push`` low. The response FIFO ignores ``rsp_data`` then, so the port is compared only with ``rsp_push`` (table above).
* An operation at C that takes the read data without having read at D would pass the garbage on with its push. Without the rule, a counterexample shows it at cycle 6, as a response with data behind a write access. ``tag_pipe`` makes no such operation (Read rule, below), so the rule excludes it.

The C read register's own comparison is qualified by ``c_read`` (Lemmas, below).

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
``c_read_data``                                                     ``c_read``
=================================================================== ====================================================================

``c_read_data`` loads for a read in both revisions, and ``c_read`` is set in the cycle after that load. It is compared only then, because it holds power-up garbage of each revision until the first read (see Power-up of the way-mux selects). Every reader at C takes it only for an operation that read at D.

The window copies are compared in every cycle: after the first reset, which loads them twice, Rev C's copies equal Rev B's even in the cycle in which a load is pending. While ``window_copy_load`` is low, each copy of Rev C is also compared with what Rev B's copy loads at its next edge (``base`` with ``window_base``, ``limit`` with ``window_base`` plus ``window_size``). Every write of a window's base or size and every cycle of the control reset sets ``window_copy_load`` at the edge that changes the source, so a copy with no load pending is up to date.

Read rule
---------

The ``read_rule`` unit asserts the rule of the Claim on ``tag_pipe``'s D outputs, in every cycle after the first reset, from any power-up. The slice is prepared as for the other units, with ``tag_pipe``, ``victim_select`` and ``req_queue`` kept and the clearing walk taken from free inputs. ``req_queue`` is kept because it flags a partial write (``head_partial``) from the write's mask, and that flag decides whether the write hit reads at D. The first reset, the free resets after it and ``scan_en`` are those of the other units. The miter holds Rev C alone and its outputs are dropped, so only the cone of the assertions is left.

The rule is proved on Rev C only. The ``tag_pipe`` unit compares every D flag that the rule reads with Rev B's in every cycle, and ``d_rsp_data`` whenever ``d_valid`` is set, which is the only time the rule reads it. Rev B's ``tag_pipe`` therefore meets the rule whenever Rev C's does.

The rule and its lemmas are nets of checkers in ``read_rule.sv``, which is bound into ``tag_pipe``, ``req_queue`` and ``replay_buffer`` and read only for this unit. A partial write at T has ``t_full`` clear only if the entry it was issued from has a mask with a hole. The entries of the request queue and the replay buffer can wait there for any number of cycles, and their payload flops have no reset, so an induction step can start with a stale entry that is a partial write with a full mask. The lemmas state that no live entry is one:

====================================== ======================================================================
Lemma                                  States
====================================== ======================================================================
``u_req_queue`` pointers               both pointers lie below the store depth, ``stored`` does not exceed it,
                                       and the write pointer is ``stored`` places past the read pointer
``u_req_queue`` entries                the head (while ``head_valid``) and each live stored entry are no
                                       partial write with a full mask
``u_tag_pipe.u_replay`` head           ``head_onehot`` has exactly one bit set
``u_tag_pipe.u_replay`` entries        the head (while ``head_valid``) and each valid entry are no partial
                                       write with a full mask
====================================== ======================================================================

A stored entry of the queue is live when it lies fewer than ``stored`` places past the read pointer. The replay head is an OR of the entries that ``head_onehot`` selects, and two masks with holes can make a full one, hence the head lemma. Each lemma was left out in turn, and the induction of depth 9 then failed. Without the queue's pointer lemma it failed in the queue's entries, without the queue's entries in the replay entries, without the replay head in the replay entries, and without the replay entries in the rule itself. The rule alone also fails the induction. A bind cannot pass a type that is local to its target, so the checkers declare the entry layout again, and the entry lemmas compare it with the target's own ``head_partial`` and ``head_mask``. With ``mask`` and ``id`` swapped in the checkers' copy, the queue's entry lemma failed the base case at step 4.

Evict reads and responses with data need no lemma. The operations at T are exclusive, and ``allocate`` requires a miss, so an evict or a read hit never writes at D.

The depth of 9 lets the base case reach the first operation at D. The request queue can take its first request at step 5, the second cycle after the first reset, and that request reaches D at step 8. With ``tests/cases/revc_partial_write_no_read.patch``, which lets a partial write hit write the data macro at D without a read, the base case fails at step 8 as such a request, with ``d_merge`` and ``d_access_write`` both set. At depth 6 the same patch failed only the induction step, which gives no counterexample. The solver takes about 5 s of the unit's 32 s, and the netlist's preparation the rest.

Depths
------

An induction proof of depth 6 holds for any number of cycles. Its depth covers the first reset (4 cycles) and the two cycles that tie a D or T field to the operation that loaded it.

Without the copy lemma, the control pair's induction had not ended within 25 minutes at depth 20, an induction of depth 8 was still in its solver when stopped after 2 minutes, and ``abc pdr`` gave no verdict within 20 minutes. In the induction step every flop of Rev B is tied to its twin, but two things are free. ``window_copy_load`` has no twin, and nothing ties the copies to their sources. A state with no load pending and copies that differ from ``window_base`` and ``window_base`` plus ``window_size`` lets Rev B's copies reload at the next control edge while Rev C's hold, and an induction of depth 3 fails from exactly such a state. That state cannot be reached, but the solver has to show it by going back over two control edges through both revisions' adders. The copy lemma states the fact in one cycle, and the induction then ends in under a minute.

The induction of the control pair passes from depth 5 and fails at 4 and below. The proof's own counter of the first reset is also free in the induction step, so a window of 4 cycles can be a first reset that starts from unrelated states of the two revisions, with no comparison in it. The control reset, which the counter forces, does not clear the read data, so the two revisions then differ at the first compared cycle. Depth 6 is kept for every comparison unit.

The self-test's fault fails the base case at cycle 4, the first compared cycle, in the copy lemma and the comparison of the copies.

Why not the team's equivalence checker
--------------------------------------

The team's equivalence checker (``tools/README.rst``) was tried first on each unit, with the same netlists and its one-way mode, in which each power-up of the candidate acts as one of the golden. It proved ``data_path`` while only the injection position was gated. It did not decide the control pair, ``tag_pipe`` or the final ``data_path``: it found no relation between the registers of the two revisions and offered to let unset registers take any value after the reset, which would also pass the self-test's fault. Its verdict lines are in ``tools/revc_proof_attempts.txt``.

Files
-----

``prepare.py``
    Reads one revision's RTL, and for ``read_rule`` its checkers too, cuts the other units and the macros, makes ``ctl_clk`` from ``clk``, masks the qualified ports and writes a gate-level netlist.

``miter.py``
    Joins the two netlists, turns clock gates into enables, holds the first reset, powers Rev B up as Rev C, adds the data path's read rule and adds the comparisons and lemmas. With no Rev B netlist it asserts the checkers' rule and lemmas of a property unit instead.

``read_rule.sv``
    The checkers of the ``read_rule`` unit and their bind statements.

``proof.sby``
    The job, filled in by ``eco/revc_proof.mk`` with the unit's method and depth.

The proof writes to ``build/revc/proof`` (``REVC_PROOF_DIR``), one folder a unit with its netlists, miter and log (``result.log``), where a counterexample's trace is kept.
