Release 1.2
===========

Release 1.2 is commit 92ae441. It adds Rev C (``l2_slice_revc``), the power stepping of the 1.06 GHz die, and keeps the four configurations of release 1.1 as they were. That commit was cloned into an empty folder with ``build/`` an empty link, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran there on 8 of the machine's 15 cores (``taskset -c 0-7``) for 210 minutes. For each die in turn it built Rev A from synthesis to GDS, applied that die's Rev B ECO to its routed layout, synthesized the Rev B RTL with the die's constraints, and ran the sign-off of both configurations under the release bars with the own checks of each; then it built Rev C from its patched RTL to GDS and ran its sign-off, its own checks, and the proof of its RTL against the Rev B RTL with the proof's self-test. The target ended without a failure.

======================== =============================================================== =============================================
Configuration            Sign-off                                                        Own checks
======================== =============================================================== =============================================
``l2_slice``             SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 161.7 ps (limit 120)
``l2_slice_revb``        SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8         all pass, LAYERS MATCH through M1, list
                                                                                         MATCHES (42 entries)
``l2_slice_fast``        SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 172.4 ps (limit 101)
``l2_slice_fast_revb``   SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8         all pass, LAYERS MATCH through M1, list
                                                                                         MATCHES (37 entries)
``l2_slice_revc``        SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 44.0 ps (a setup
                                                                                         path, limit 0), proof 4 units and self-test
======================== =============================================================== =============================================

Release 1.1's four layouts
--------------------------

To show that Rev C's level, its patch and the new flow settings left release 1.1's layouts as they were, release 1.1's commit (62ad47b) was cloned into another empty folder with an empty build link, and ``make route revb THREADS=8`` ran there for each die (6 minutes on 7 cores beside the release run). The release run's files equal that build's byte for byte (SHA-256, first 16 digits below; the whole digests of the release run's files follow):

======================================================== ================== ===========
File                                                     SHA-256            Release 1.1
======================================================== ================== ===========
``l2_slice/synth/l2_slice.v``, synthesized netlist       f5868254a3bff48a   equal
``l2_slice/final/l2_slice.def``, Rev A                   e6f780194fe0335f   equal
``l2_slice_revb/final/l2_slice.def``, Rev B              b01327d186b2bba5   equal
``l2_slice_fast/synth/l2_slice.v``, synthesized netlist  4a264b70fc7fc327   equal
``l2_slice_fast/final/l2_slice.def``, Rev A              9137e0caf8276f0c   equal
``l2_slice_fast_revb/final/l2_slice.def``, Rev B         75ec201102f14cc1   equal
======================================================== ================== ===========

The final netlists of all four layouts are equal too. The four GDS files have the same length as that build's and differ only in the time stamps of the library's header record and of each cell's header record (the records BGNLIB and BGNSTR, read record by record), which the merge writes at the time of writing.

::

  f5868254a3bff48a9179be39c7ce19656b2c02271503603a07523b52d2bf687c  l2_slice/synth/l2_slice.v
  e6f780194fe0335f03a90fba78b501a1a1cbdfa33f1f398686a9bbe3e836269f  l2_slice/final/l2_slice.def
  b01327d186b2bba54b2f1b4a618e21b30cdd2c1533a461d73e133d7e8a706a22  l2_slice_revb/final/l2_slice.def
  4a264b70fc7fc3271ca56fe664021b62b4187624c7b6a106f98d1bb3b0adff8d  l2_slice_fast/synth/l2_slice.v
  9137e0caf8276f0c1755e7e075f1dcd7c7add72aea6ba7f33789cba47d81acc2  l2_slice_fast/final/l2_slice.def
  75ec201102f14cc16a1f8f7e61c0ec0b372bc875e828ade85861c3b342bb19f3  l2_slice_fast_revb/final/l2_slice.def

Own checks
----------

The own checks of each configuration were those of ``make signoff``, and every one passed:

============================================= ===================== ===================== ===================== ===================== =====================
Check                                         1.06 GHz Rev A        1.06 GHz Rev B        1.15 GHz Rev A        1.15 GHz Rev B        Rev C
============================================= ===================== ===================== ===================== ===================== =====================
SLVT share (limit 28%)                        11.1%                 11.1%                 13.8%                 13.8%                 2.8%
Floorplan and scan chains                     0 faults, 8 x 1,729   0 faults              0 faults, 8 x 1,729   0 faults              0 faults, 8 x 1,730
                                              to 1,730                                    to 1,730                                                        to 1,731
Spare share (least 2%)                        3.16%                 3.16%                 3.49%                 3.49%                 3.42%
Scan shift through every chain                13,833 flops          13,833 flops          13,836 flops          13,836 flops          13,843 flops
Four-state reset of the RTL                   17 outputs known      17 outputs known      17 outputs known      17 outputs known      17 outputs known
Set-state loop and its self-test              161.7 ps              n/a                   172.4 ps              n/a                   44.0 ps (limit 0)
Layer comparison and its self-test            n/a                   LAYERS MATCH          n/a                   LAYERS MATCH          n/a
Frozen exception list and its self-test       n/a                   MATCHES               n/a                   MATCHES               n/a
Proof against the Rev B RTL and self-test     n/a                   n/a                   n/a                   n/a                   4 units PASS
                                                                                                                                                          and self-test PASS
============================================= ===================== ===================== ===================== ===================== =====================

Coverage was 100% of lines and branches on every configuration, and the mutation runs caught 30 of 30 mutants and 19 of 20 in control logic on each, the one survivor being the T data register's gate enable stuck at 1 (``tag_pipe.sv``, ``issue_access | fill_issue``), whose effect is power alone.

Rev C
-----

Rev C's sign-off in the release run found each of the 17 figures recorded from run c5 again (record 17 of 17), so its checks count 29 where c5's run, which made the record, counted 28. Excerpt of the release run's log:

::

  PASS  slack        42 of 42 items passed, 351 s
  PASS  rtl          7 of 7 items passed, 698 s
          note: not a full proof: 3 of 44696 compare points rest on 20000 random cycles (u_data_path.u_check_ram.u_macro/wd_in[2], ...)
  PASS  equiv        6 of 6 items passed, 864 s
  PASS  gatesim      24 of 24 items passed, 1212 s
  PASS  power        4 of 4 items passed, 1230 s
  PASS  ir           2 of 2 items passed, 1464 s
  PASS  drc          3 of 3 items passed, 2025 s
  PASS  mutants      2 of 2 items passed, 2034 s
          note: survivor 107 (control): .../revc/rtl/tag_pipe.sv:308: 'issue_access | fill_issue' stuck at 1, in the logic of u_tag_pipe.issue_data
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_hit_gbps=33.934 bench_read_hit_cycles=6 synth_cells=36752 die_area_um2=86822 ... power_mw=108.31
    period_ns=0.943 setup_slack_ns=0.038589 hold_slack_ns=0.006991
  SIGNOFF PASS l2_slice_revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run c5's build files were not kept, so Rev C's layout in the release run was compared with c5's by the record check alone (17 of 17 items within 2%, and each of the 15 figures that the run prints equal to the recorded one at the printed precision), not byte for byte. Its files, for a later comparison:

::

  024a4d62c7c5fd017812f70170ec8e08282de075e07c1ee2473fa64d61ceaad7  l2_slice_revc/synth/l2_slice.v
  9979c3e3a45427e6c88edb6bbdbaa9fa1ac7155bd0a8af5e9ce2d2e59720cf9e  l2_slice_revc/final/l2_slice.def
  cdc21a3166f40bde08ca5e68aaa1870305e1c9e3355c59ab407bd2a7180b5ed9  l2_slice_revc/final/l2_slice.v

The proof of Rev C's RTL against the Rev B RTL (``make revc-proof``) passed every unit by induction, and its self-test failed each of its two broken patches with a counterexample, as it must:

::

  revc proof: control PASS (induction, depth 6, 61 s)
  revc proof: data_path PASS (induction, depth 6, 221 s)
  revc proof: tag_pipe PASS (induction, depth 6, 568 s)
  revc proof: read_rule PASS (property, induction, depth 9, 39 s)
  revc proof: PASS, 4 units
  revc proof selftest: PASS, the control proof fails on tests/cases/revc_copy_reset_missing.patch with a counterexample
  revc proof selftest: PASS, the read_rule proof fails on tests/cases/revc_partial_write_no_read.patch with a counterexample

The units' times differ from those in the proof's record (38, 156, 445 and 32 s), which were taken in another run; the verdicts and depths are the same.

Written down from the release run: sign-off's check of the final netlist against the RTL rested 4 of 44,679 compare points on the 1.15 GHz die, 3 of 44,679 on its Rev B and 3 of 44,696 on Rev C, all write data bits of the check-bit macro, on 20,000 random cycles rather than a proof, and said so in a note; each of these checks passed, and each proof of a final netlist against its synthesized one (``equiv``) passed in full. The 1.06 GHz die's two configurations had no such note.

Hand-off
--------

``make handoff handoff-check THREADS=8`` then built and checked the views of all five revisions on the release run's build, in 1 min 55 s:

::

  l2_slice: FF clock-to-output at most 334.74 ps, SS at least 504.03 ps
  l2_slice_revb: FF clock-to-output at most 334.74 ps, SS at least 504.32 ps
  l2_slice_fast minimum period 1: SS 813.16272 ps, FF 585.39630 ps
  l2_slice_fast: FF clock-to-output at most 355.38 ps, SS at least 473.64 ps
  l2_slice_fast_revb minimum period 1: SS 825.84668 ps, FF 593.69202 ps
  l2_slice_fast_revb: FF clock-to-output at most 355.34 ps, SS at least 473.54 ps
  l2_slice_revc minimum period 1: SS 923.74561 ps, FF 643.45337 ps
  l2_slice_revc minimum period 2: SS 1210.65552 ps, FF 649.30554 ps
  l2_slice_revc: FF clock-to-output at most 430.14 ps, SS at least 493.95 ps
  handoff check: PASS for l2_slice l2_slice_revb l2_slice_fast l2_slice_fast_revb l2_slice_revc

Each line that release 1.1's record gives for the four released revisions reads the same here, and Rev C's arcs equal those that the integration notes give for the models of commit 088a756 (clock-to-output of ``xbar_rsp_valid`` 494.0 to 746.1 ps at SS and 280.1 to 430.1 ps at FF, setup of ``xbar_req_valid`` 45.0 and 4.4 ps). Each corner's model is written in a session of its own with only that corner's libraries, from constraints without ``set_driving_cell``. Rev C's abstract has the same size, pins, pin order and outline as Rev A's.

CI
--

``.ci/run`` on release 1.2's commit, on clean clones with an empty build link and an empty home folder, passed its 12 steps twice: in 22 min 22 s on 7 cores (``taskset -c 8-14``) while the release run's sign-offs held the other 8, and in 17 min 16 s with the machine to itself after the release run. Each step's time is in ``revc.rst``, section CI.
