Release 1.0
===========

Commit 479d4d2 was cloned into an empty folder with ``build/`` an empty link, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran there for 63 minutes. It rebuilt Rev A from synthesis to GDS, applied the Rev B ECO to Rev A's routed layout, synthesized the Rev B RTL, and ran the sign-off of both configurations under the release bars, then the own checks of both. The target ended without a failure.

::

  SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       8 of 8 items passed, 255 s
          note: layer/M1: frozen.except allows 60 changes
  SIGNOFF PASS l2_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Rev B's frozen check passed placement, base layers, pins, pin order, outline, V0 and M1 with no change outside the 60 excepted nets, and its item ``listed`` found no excepted name that matches no change. Both record checks passed 17 of 17 figures against ``runs/signoff.csv``: the release build equals the layouts of run r3 and of Rev B's recorded run, figure for figure (setup +45.5 ps at SS for both, hold +8.8 ps at FF, 36,198 and 36,229 synthesized cells, 8,949.4 um2 of cell area, 111.86 mW, 64 nets rerouted and no cell added in Rev B).

Own checks of the release run:

============================================= ====================================== ======================
Check                                         Rev A                                  Rev B
============================================= ====================================== ======================
SLVT share                                    11.1%, pass                            11.1%, pass
Floorplan and scan chains                     0 faults, 8 x 1,729 to 1,730           0 faults
Spare share                                   3.16%, pass                            3.16%, pass
Scan shift through every chain                pass, 13,833 flops                     pass, 13,833 flops
Four-state reset of the RTL                   pass, 17 outputs known                 pass, 17 outputs known
Set-state loop margin and its self-test       161.7 ps, pass                         not applicable
Layer comparison and its self-test            not applicable                         LAYERS MATCH, pass
============================================= ====================================== ======================

The README's table was written from the recorded runs, and these agree with it. While the Rev B part ran, the synthesis of the Rev B RTL printed make's warnings of overridden recipes for Rev B's final files (the sub-make runs with Rev B's build folder, where the Makefile's final rules and those of ``eco/layout.mk`` name the same files); they changed nothing that was built, and a later commit keeps the ECO's rules out of that sub-make.

First release run
-----------------

A first release run, on commit dc93e33 (71 minutes), gave SIGNOFF PASS for Rev A with the same figures, and SIGNOFF FAIL for Rev B on one item, the frozen check's layer M1, which then stood in ``signoff/pending`` as a tool row:

::

  SIGNOFF FAIL l2_slice_revb (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
          fail layer/M1: 60 changes: _03292_ (VIA12 new at 57.861 233.667), ... [open: tool: ...]

How that item was read again, and closed by an exception list with its reason, is in ``revb_eco.rst``. Its own checks were those above, without the reset check of the Rev B RTL, which the target did not yet run.

Hand-off views of the release build
-----------------------------------

In the same folder, after a pull to commit bd522dd (documents and make's Rev B rules only), ``make revb revb-synth`` found every stage up to date, and ``make handoff handoff-check THREADS=8`` built the views of both revisions in 33 seconds (each corner's parasitics and timing model in a session of its own) and passed its check: FF clock-to-output at most 334.74 ps and SS at least 504.03 ps (Rev A) and 504.32 ps (Rev B), minimum periods of ``clk`` 903.9 ps at SS in both, and 629.4 ps (Rev A) and 651.0 ps (Rev B) at FF, as the integration notes give, 1,353 signal pins in the pin order, 12 macros and 48.0 mW in the SRAM power estimates.
