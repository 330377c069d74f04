Release 1.1
===========

Release 1.1 is commit 62ad47b. That commit was cloned into an empty folder with ``build/`` an empty link, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran there for 145 minutes. For each die in turn it built Rev A from synthesis to GDS, applied that die's Rev B ECO to its routed layout, synthesized the Rev B RTL with the die's constraints, and ran the sign-off of both configurations under the release bars with the own checks of each. The target ended without a failure.

======================== =============================================================== =========================================
Configuration            Sign-off                                                        Own checks
======================== =============================================================== =========================================
``l2_slice``             SIGNOFF PASS, 29 checks, record 17 of 17                        all pass, set-state loop 161.7 ps (limit 120)
``l2_slice_revb``        SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8         all pass, LAYERS MATCH through M1
``l2_slice_fast``        SIGNOFF PASS, 29 checks, record 17 of 17                                                            all pass, set-state loop 172.4 ps (limit 101)
``l2_slice_fast_revb``   SIGNOFF PASS, 30 checks, record 17 of 17, frozen 8 of 8                                                            all pass, LAYERS MATCH through M1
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
