Release 1.1
===========

Release 1.1 is commit 62ad47b. That commit was cloned into an empty folder with ``build/`` an empty link, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran there for 145 minutes. For each die in turn it built Rev A from synthesis to GDS, applied that die's Rev B ECO to its routed layout, synthesized the Rev B RTL with the die's constraints, and ran the sign-off of both configurations under the release bars with the own checks of each. The target ended without a failure.

======================== =============================================================== =========================================
Configuration            Sign-off                                                        Own checks
======================== =============================================================== =========================================
``l2_slice``             SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 161.7 ps (limit 120)
``l2_slice_revb``        SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8         all pass, LAYERS MATCH through M1
``l2_slice_fast``        SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 172.4 ps (limit 101)
``l2_slice_fast_revb``   SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8         all pass, LAYERS MATCH through M1
======================== =============================================================== =========================================

The 1.06 GHz die's synthesized netlist and the DEF files of both its revisions equal those of release 1.0's release run byte for byte, so the changes for the second die left release 1.0's layouts as they were, and Rev B's frozen exception list of 60 names still matches exactly (its ``listed`` item passes). The 1.15 GHz die's DEF files equal those of run f4 and its Rev B, on which the figures of ``fast_die.rst`` were taken.

The own checks of each configuration were those of ``make signoff``: SLVT share (11.1% on the 1.06 GHz die, 13.8% on the 1.15 GHz die), spare share (3.16% and 3.49%), the floorplan and scan check with 8 chains of 1,729 to 1,730, scan shift through every chain, the four-state reset of each revision's RTL, the set-state loop check with its self-test on each Rev A, and the layer comparison through M1 with its self-test on each Rev B. Every one passed.

``make handoff handoff-check THREADS=8`` then built and checked the views of all four revisions on that build:

::

  l2_slice: FF clock-to-output at most 334.74 ps, SS at least 504.03 ps
  l2_slice_revb: FF clock-to-output at most 334.74 ps, SS at least 504.32 ps
  l2_slice_fast minimum period 1: SS 813.16272 ps, FF 585.39630 ps
  l2_slice_fast: FF clock-to-output at most 355.38 ps, SS at least 473.64 ps
  l2_slice_fast_revb minimum period 1: SS 825.84668 ps, FF 593.69202 ps
  handoff check: PASS for l2_slice l2_slice_revb l2_slice_fast l2_slice_fast_revb

``.ci/run`` on the same commit, in a fresh clone with an empty home, passed its nine steps in 16 minutes while the release run's last sign-off ran beside it.

Sign-off with the new tests
---------------------------

The testbench then gained the scan chain probe, the two ``scan_en`` cases and a case for the write-back buffer's spare entry (``tb/README.rst``), the frozen exception lists came to be made from the layouts with their check in ``make signoff``, and the flow gained the power step. No file that the four layouts are built from changed. Commit 2270077, which holds all of these, was cloned into an empty folder with ``build/`` an empty link, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran there for 151 minutes, and ended without a failure.

======================== =============================================================== =========================================
Configuration            Sign-off                                                        Own checks
======================== =============================================================== =========================================
``l2_slice``             SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 161.7 ps
``l2_slice_revb``        SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8         all pass, list MATCHES (41 names)
``l2_slice_fast``        SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 172.4 ps
``l2_slice_fast_revb``   SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8         all pass, list MATCHES (36 names)
======================== =============================================================== =========================================

Coverage was 540 of 540 lines and 251 of 251 branches on every configuration, and the mutation runs caught 30 of 30 mutants and 19 of 20 in control logic on each, the one survivor being the T data register's gate enable stuck at 1. The gate-level runs passed on both netlists of each configuration from all four start states. On the synthesized netlists the probe found no chains and the two ``scan_en`` cases ran and passed, and on the final netlists it found the chains and the ``ecc`` run skipped those cases, as the testbench's README says. The function figures that the record holds (33.934 and 36.782 GB/s, 6 cycles) and ``power_mw`` did not move, so nothing was recorded anew. The synthesized netlist and the DEF files of all four layouts equal those of release 1.1's release run byte for byte. The Rev B checks of ``make signoff`` now include ``make frozen-except-check``, which made both lists from the layouts and found them equal to the configurations' (``FROZEN EXCEPT MATCHES``), and its self-test.

``.ci/run`` on commit a4b570f (records after 2270077), in a fresh clone with an empty home, passed its nine steps in 18 minutes 48 seconds while this run's sign-off of the 1.06 GHz die ran beside it, within the 20-minute aim but closer to it than before (16 minutes).
