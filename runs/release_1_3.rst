Release 1.3
===========

Release 1.3 is commit 04200f5. It adds the compact die (``l2_slice_compact``), Rev C's RTL on an outline of 79,990 um2, and keeps the five configurations of release 1.2 as they were. That commit was cloned into an empty folder with ``build/`` an empty link, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran there on 8 of the machine's 15 cores (``taskset -c 0-7``) for 221 minutes (3 h 40 min 51 s). For each of the two dies in turn it built Rev A from synthesis to GDS, applied that die's Rev B ECO to its routed layout, synthesized the Rev B RTL with the die's constraints, and ran the sign-off of both configurations under the release bars with the own checks of each; then it built Rev C from its patched RTL to GDS and ran its sign-off, its own checks and the proof of its RTL against the Rev B RTL with the proof's self-test; last it built the compact die from the same patched RTL to GDS (with 4 threads, as its level pins) and ran its sign-off, its own checks and the check that its sources are Rev C's with that check's self-test. The target ended without a failure.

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
``l2_slice_compact``     SIGNOFF PASS, 29 checks, record 17 of 17, goals 4 of 4          all pass, set-state loop 52.7 ps (a setup
                                                                                         path, limit 0), sources equal Rev C's
======================== =============================================================== =============================================

A first start of the same command, in a clean clone that had no copy of the locked files beside it, printed ``N/A lock`` for the first configuration, since there was nothing to compare the project's locked files with. It was stopped during the first configuration's own checks and started again from an empty build link in a folder that has the locked files beside it, so that every configuration's ``lock`` item compares them; the figures above are from that second start. Before it was stopped, the first start's synthesized netlist and Rev A DEF file of the 1.06 GHz die, the only files of it that were compared, had release 1.2's digests too.

Release 1.2's five layouts
--------------------------

The release run's files equal release 1.2's release run byte for byte (SHA-256, first 16 digits):

===================================================================== ================== ===========
File                                                                  SHA-256            Release 1.2
===================================================================== ================== ===========
``l2_slice/synth/l2_slice.v``, synthesized netlist, 1.06 GHz die      f5868254a3bff48a   equal
``l2_slice/final/l2_slice.v``, final netlist, Rev A                   99624e787492584f   equal
``l2_slice/final/l2_slice.def``, DEF, Rev A                           e6f780194fe0335f   equal
``l2_slice_revb/final/l2_slice.v``, final netlist, Rev B              e568cf60954c5c7d   equal
``l2_slice_revb/final/l2_slice.def``, DEF, Rev B                      b01327d186b2bba5   equal
``l2_slice_fast/synth/l2_slice.v``, synthesized netlist, 1.15 GHz die 4a264b70fc7fc327   equal
``l2_slice_fast/final/l2_slice.v``, final netlist, Rev A              99862f9cb0a9f5f1   equal
``l2_slice_fast/final/l2_slice.def``, DEF, Rev A                      9137e0caf8276f0c   equal
``l2_slice_fast_revb/final/l2_slice.v``, final netlist, Rev B         b44b8dee0ae9c6d3   equal
``l2_slice_fast_revb/final/l2_slice.def``, DEF, Rev B                 75ec201102f14cc1   equal
``l2_slice_revc/synth/l2_slice.v``, synthesized netlist, Rev C        024a4d62c7c5fd01   equal
``l2_slice_revc/final/l2_slice.v``, final netlist, Rev C              cdc21a3166f40bde   equal
``l2_slice_revc/final/l2_slice.def``, DEF, Rev C                      9979c3e3a45427e6   equal
===================================================================== ================== ===========

Release 1.2's record gives the whole digests of all these files except the final netlists of the four Rev A and Rev B layouts, which were compared with the files of release 1.2's release run, kept from that run.

The whole digests of the release run's files of the four Rev A and Rev B layouts, for a later comparison (Rev C's are in release 1.2's record):

::

  f5868254a3bff48a9179be39c7ce19656b2c02271503603a07523b52d2bf687c  l2_slice/synth/l2_slice.v
  99624e787492584f4f0a41712fd4ad068d144e5a1474e4c2d57954b6b5004c1e  l2_slice/final/l2_slice.v
  e6f780194fe0335f03a90fba78b501a1a1cbdfa33f1f398686a9bbe3e836269f  l2_slice/final/l2_slice.def
  e568cf60954c5c7d5287136e43d246888ffd5237773fd3562300d1d90ac0abfe  l2_slice_revb/final/l2_slice.v
  b01327d186b2bba54b2f1b4a618e21b30cdd2c1533a461d73e133d7e8a706a22  l2_slice_revb/final/l2_slice.def
  4a264b70fc7fc3271ca56fe664021b62b4187624c7b6a106f98d1bb3b0adff8d  l2_slice_fast/synth/l2_slice.v
  99862f9cb0a9f5f1b449332e054cd9fc8477c97d6cd2129d79637af087c0b248  l2_slice_fast/final/l2_slice.v
  9137e0caf8276f0c1755e7e075f1dcd7c7add72aea6ba7f33789cba47d81acc2  l2_slice_fast/final/l2_slice.def
  b44b8dee0ae9c6d3906042205ebbc20a2a8d06681fa2b89f66106ace69dc8420  l2_slice_fast_revb/final/l2_slice.v
  75ec201102f14cc16a1f8f7e61c0ec0b372bc875e828ade85861c3b342bb19f3  l2_slice_fast_revb/final/l2_slice.def

The GDS files of the five layouts have the same number of records as release 1.2's and differ only in the time stamps of the library's header record and of each cell's header record (BGNLIB and BGNSTR), which the merge writes at the time of writing; compared record by record, no other record differs.

The compact die
---------------

The compact die's layout in the release run is run cz4's byte for byte: its synthesized netlist (equal to Rev C's, 024a4d62...), final netlist and DEF file have the digests of cz4's build, from which ``runs/compact.rst`` was written:

::

  024a4d62c7c5fd017812f70170ec8e08282de075e07c1ee2473fa64d61ceaad7  l2_slice_compact/synth/l2_slice.v
  e79aa4330be16a2d6d28ed7628cb3677c0ce32970042382f6ce7709bf1f7bc05  l2_slice_compact/final/l2_slice.v
  a06c981ca82b607071ac368168adfcafda608ee7db73160f5dfc92f94c4795f6  l2_slice_compact/final/l2_slice.def

Its GDS differs from cz4's only in the header records' time stamps, as above.

Its sign-off in the release run found each of the 17 figures recorded from cz4 (``--record``) again, so its checks count 29 where cz4's recording run counted 28, and its goals of 80,000 um2 and 108.6 mW held. Excerpt of the release run's log:

::

  signoff 1.6d: l2_slice_compact (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 320 s
  PASS  equiv        6 of 6 items passed, 342 s
  PASS  rtl          7 of 7 items passed, 598 s
          note: not a full proof: 4 of 44700 compare points rest on 20000 random cycles (u_data_path.u_check_ram.u_macro/wd_in[2], ...)
  PASS  power        4 of 4 items passed, 770 s
  PASS  routing      6 of 6 items passed, 807 s
  PASS  ir           2 of 2 items passed, 974 s
  PASS  gatesim      24 of 24 items passed, 1078 s
  PASS  drc          3 of 3 items passed, 1624 s
  PASS  mutants      2 of 2 items passed, 1643 s
          note: survivor 107 (control): .../revc/rtl/tag_pipe.sv:308: 'issue_access | fill_issue' stuck at 1, in the logic of u_tag_pipe.issue_data
  PASS  sdc          21 of 21 items passed, 1894 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_hit_gbps=33.934 bench_read_hit_cycles=6 synth_cells=36752 die_area_um2=79990 core_area_um2=77565
    cell_area_um2=8659.6 wire_length_um=8.7098e+05 power_mw=108.26 period_ns=0.943 setup_slack_ns=0.015088 hold_slack_ns=0.006818
  SIGNOFF PASS l2_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The own checks of each configuration were those of ``make signoff``, and every one passed:

====================================== =============== =============== =============== =============== =============== =================
Check                                  1.06 GHz        1.06 GHz        1.15 GHz        1.15 GHz        Rev C           Compact die
                                       Rev A           Rev B           Rev A           Rev B
====================================== =============== =============== =============== =============== =============== =================
SLVT share (limit 28%)                 11.1%           11.1%           13.8%           13.8%           2.8%            3.2%
Floorplan check, utilization           0 faults,       0 faults,       0 faults,       0 faults,       0 faults,       0 faults,
                                       54.2%           54.2%           54.3%           54.3%           53.8%           59.8%
Scan chains (8, balanced)              1,729 to        same            1,729 to        same            1,730 to        1,730 to
                                       1,730                           1,730                           1,731           1,731
Spare share (least 2%)                 3.16%           3.16%           3.49%           3.49%           3.42%           3.54%
Scan shift through every chain         13,833 flops    13,833 flops    13,836 flops    13,836 flops    13,843 flops    13,846 flops
Four-state reset of the RTL            17 outputs      17 outputs      17 outputs      17 outputs      17 outputs      17 outputs
                                       known           known           known           known           known           known
Set-state loop and its self-test       161.7 ps        n/a             172.4 ps        n/a             44.0 ps         52.7 ps
                                       (limit 120)                     (limit 101)                     (limit 0)       (limit 0)
Layer comparison and its self-test     n/a             LAYERS MATCH    n/a             LAYERS MATCH    n/a             n/a
Frozen list and its self-test          n/a             MATCHES, 42     n/a             MATCHES, 37     n/a             n/a
                                                       entries                         entries
Proof against Rev B's RTL, self-test   n/a             n/a             n/a             n/a             4 units PASS,   n/a
                                                                                                       self-test PASS
Sources equal Rev C's, self-test       n/a             n/a             n/a             n/a             n/a             37 files, 0
                                                                                                                       faults; self-test
                                                                                                                       fails a design
====================================== =============== =============== =============== =============== =============== =================

The utilization is that of the L's core by the floorplan check on the final layout; the released dies' band is 50 to 60% and the compact die's 56 to 66%.

Coverage was 100% of lines and branches on every configuration, and the mutation runs caught 30 of 30 mutants and 19 of 20 in control logic on each, the one survivor being the T data register's gate enable stuck at 1 (``tag_pipe.sv``, ``issue_access | fill_issue``), whose effect is power alone.

The proof of Rev C's RTL against the Rev B RTL (``make revc-proof``) passed every unit by induction, and its self-test failed each of its two broken patches with a counterexample, as it must:

::

  revc proof: control PASS (induction, depth 6, 59 s)
  revc proof: data_path PASS (induction, depth 6, 178 s)
  revc proof: tag_pipe PASS (induction, depth 6, 488 s)
  revc proof: read_rule PASS (property, induction, depth 9, 33 s)
  revc proof: PASS, 4 units
  revc proof selftest: PASS, the control proof fails on tests/cases/revc_copy_reset_missing.patch with a counterexample
  revc proof selftest: PASS, the read_rule proof fails on tests/cases/revc_partial_write_no_read.patch with a counterexample

Written down from the release run, as in release 1.2's: sign-off's check of the final netlist against the RTL rested 4 of 44,679 compare points on the 1.15 GHz die, 3 of 44,679 on its Rev B and 3 of 44,696 on Rev C, all write data bits of the check-bit macro, on 20,000 random cycles rather than a proof, and said so in a note; each of these checks passed, and each proof of a final netlist against its synthesized one (``equiv``) passed in full. The 1.06 GHz die's two configurations had no such note. The compact die's check rested 4 of 44,700 compare points, write data bits of the same macro, on random cycles too, as in cz4's run, and passed.

Hand-off
--------

``make handoff handoff-check THREADS=8`` then built and checked the views of all six revisions on the release run's build, in 2 min 4 s:

::

  handoff check: l2_slice is the reference of the full outline
  l2_slice: FF clock-to-output at most 334.74 ps, SS at least 504.03 ps
  l2_slice_revb: FF clock-to-output at most 334.74 ps, SS at least 504.32 ps
  l2_slice_fast minimum period 1: SS 813.16272 ps, FF 585.39630 ps
  l2_slice_fast: FF clock-to-output at most 355.38 ps, SS at least 473.64 ps
  l2_slice_fast_revb minimum period 1: SS 825.84668 ps, FF 593.69202 ps
  l2_slice_fast_revb: FF clock-to-output at most 355.34 ps, SS at least 473.54 ps
  l2_slice_revc minimum period 1: SS 923.74561 ps, FF 643.45337 ps
  l2_slice_revc minimum period 2: SS 1210.65552 ps, FF 649.30554 ps
  l2_slice_revc: FF clock-to-output at most 430.14 ps, SS at least 493.95 ps
  handoff check: l2_slice_compact is the reference of the compact outline
  l2_slice_compact minimum period 1: SS 933.01624 ps, FF 639.91882 ps
  l2_slice_compact minimum period 2: SS 1251.08191 ps, FF 674.38110 ps
  l2_slice_compact: FF clock-to-output at most 393.97 ps, SS at least 470.11 ps
  handoff check: PASS for l2_slice l2_slice_revb l2_slice_fast l2_slice_fast_revb l2_slice_revc l2_slice_compact

Each line that release 1.2's record gives for its five revisions reads the same here, and the compact die's arcs equal those that the integration notes give for the views of cz4's layout (clock-to-output of ``xbar_rsp_valid`` 470.1 to 703.6 ps at SS and 266.6 to 394.0 ps at FF, setup of ``xbar_req_valid`` 48.9 and 6.4 ps, minimum periods as above). The check took the compact die's own abstract and pin file as the reference of its outline and the 1.06 GHz die's pin order for its pins.

CI
--

``.ci/run`` on commit 04200f5 ran twice, each time on a clean clone with an empty build link and ``env -i`` with an empty home folder, and passed its 14 steps both times: in 15 min 39 s (939 s) with the machine to itself, after the release run and the hand-off, and in 22 min 41 s (1,361 s) on 7 of the machine's 15 cores (``taskset -c 8-14``) beside the first start of the release run, which held the other 8 with the first configuration's sign-off. So CI keeps its 20-minute aim on a machine of its own; beside a release run's sign-off it took 22 min 41 s, as release 1.2's CI took 22 min 22 s beside its release run. Each step's time, in s:

=================================== ========== ================
Step                                Alone, s   Beside, s
=================================== ========== ================
ci-function (1.06 GHz die)          265        378
ci-reset (1.06 GHz die)             2          2
ci-synth-early (1.06 GHz die)       60         89
ci-synth-early (1.15 GHz die)       68         85
ci-function (Rev C)                 268        436
ci-reset (Rev C)                    2          2
ci-synth-early (Rev C)              56         79
ci-proof (Rev C)                    36         52
ci-sources (compact die)            0          1
ci-flow (compact die)               32         45
ci-equivalence (compact die)        9          13
ci-early (compact die)              132        166
ci-floorplan (compact die)          4          4
ci-scan (compact die)               5          8
=================================== ========== ================

The two function steps take 281 of the 422 s between the two runs; why they slow more than the other steps beside a sign-off was not measured.

Not run or not checked
----------------------

* The GDS files were compared record by record with a short script outside the project (it counts the records that differ by type, and failed on a copy of a GDS with one coordinate changed and on two different layouts); they are not byte for byte equal, for the time stamps named above.
* Release 1.2's record gives no whole digest of the four Rev A and Rev B final netlists; they were compared with the files that release 1.2's release run left in its build folder.
* The testbench is locked as released and has no case of its own for the compact die; Rev C's two missing cases (``revc.rst``) apply to it alike, as ``compact.rst`` says.
* Rev C's own global-route overflow (1,215 tracks over the router's reserve, no edge short) is part of release 1.2's layout, which this release carries unchanged.
