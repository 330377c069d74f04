Runs
====

Each row is one run of the flow. Setup slack is at SS and hold at FF (at SS for runs that stopped before the clock tree), in function mode, in ps: sign-off's figures where the run reached sign-off, else the flow's own with ideal clocks. Overflow counts global-route tracks over the router's 25% reserve. A dash means the stage was not reached. The records below the table explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold at SS
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - t1
     - first full RTL, queue depth 4
     - detailed placement
     - -205.5
     - -600
     - -6.8
     - -
     - -
     - 34,293
     - 5,939
   * - t2
     - control readies on a control-clock reset copy
     - detailed placement
     - 62.4
     - 0
     - -6.8
     - -
     - -
     - 34,407
     - 5,921
   * - t3
     - use order as a pair matrix
     - detailed placement
     - 61.5
     - 0
     - -6.8
     - -
     - -
     - not recorded
     - not recorded
   * - t4
     - queue depth 8 (commit 50670c1)
     - detailed placement, equivalence
     - 55.9
     - 0
     - -6.8
     - -
     - -
     - 36,255
     - 6,394
   * - r1
     - commit 94d4484, flow of 08ce6b4
     - routed GDS, sign-off stopped before its last four checks (FAIL: hold, IR)
     - not recorded
     - 0
     - -3.4
     - 221
     - 0
     - 70,427 placed
     - 10,015
   * - r2
     - commit c047593
     - routed GDS, whole sign-off (FAIL: slew, IR)
     - 27.4
     - 0
     - 9.7
     - 178
     - 0
     - 57,575 placed
     - 9,205

   * - t5 to t12
     - commits 10678f9 to 6f096b5, trials of the closure flow
     - routed GDS, sign-off's slack, electrical and IR checks on some
     - +19.4 to +45.7
     - 0
     - +8.6 to +9.3 (FF)
     - 107 to 289
     - 0
     - see closure_rev_a.rst
     - see closure_rev_a.rst
   * - r3
     - commit 871a673 (Rev A), whole sign-off with ``--record``
     - routed GDS, whole sign-off
     - see signoff.csv
     - 0
     - see signoff.csv
     - 107
     - 0
     - see signoff.csv
     - see signoff.csv
   * - f1
     - 1.15 GHz die: synthesis and layout at 870 ps, 1.06 GHz spares
     - routed GDS, trial ECO stopped
     - +49.3 (flow)
     - 0
     - +8.5 (FF, flow)
     - 57
     - 0
     - 52,167 placed
     - not recorded
   * - f2 to f3
     - 1.15 GHz die: its own spare mix and gate lists
     - routed GDS and trial ECO
     - +38.9, +29.4 (flow)
     - 0
     - +9.4, +8.6 (FF, flow)
     - not recorded, 150
     - 0
     - see fast_die.rst
     - see fast_die.rst
   * - f4
     - 1.15 GHz die: the 1.06 GHz outline (commit be8eb39), whole sign-off with ``--record``
     - routed GDS, trial ECO, whole sign-off
     - +51.4
     - 0
     - +8.4 (FF)
     - 112
     - 0
     - 52,401 placed
     - 9,001
   * - p1 to p5
     - power trials on scratch builds of the 1.06 GHz die: clock tree, sizing and threshold, hold repair, register gating and macro clock gating (the last two as patches on a copy of the Rev B RTL)
     - routed GDS, no sign-off
     - +20.9 to +66.5 (flow, routed)
     - not recorded
     - +4.7 to +9.5 (FF, flow)
     - not recorded
     - 0
     - see power_baseline.rst
     - not recorded
   * - c0
     - Rev C level from the Rev B RTL, no levers (base)
     - routed GDS, no sign-off
     - +29.6 (flow)
     - 0
     - +9.0 (FF, flow)
     - 115
     - 0
     - see revc.rst
     - not recorded
   * - c1 to c4
     - Rev C: flow levers with stand-in gating (c1), write data per channel (c2), way-mux selects (c3), the patch (c4); tree slew drawn from 66 to 72 ps
     - clock tree, two of c4 routed
     - +3.7 to +20.4 (flow, tree); +24.5, +16.0 (flow, routed)
     - 0
     - +7.0, +7.1 (FF, flow, routed)
     - not recorded
     - 0
     - see revc.rst
     - not recorded
   * - c5
     - Rev C at commit 088a756 (tree slew 72 ps, hold margin 8 ps), whole sign-off with ``--record``
     - routed GDS, whole sign-off
     - +38.6
     - 0
     - +7.0 (FF)
     - 1,215 (0 edges short)
     - 0
     - 47,754 placed
     - 8,669
   * - c6 to c10
     - Rev C with one lever taken out in turn (tree, sizing, hold, gating, data path)
     - routed GDS, no sign-off
     - not recorded
     - not recorded
     - not recorded
     - 121 to 1,750
     - 0
     - see revc.rst
     - not recorded
   * - o0 to o7
     - Rev C at commit 7bf4f05 with trial placement changes for the overflow (o0 none, o5 a soft blockage over the gap under the notch)
     - global route
     - +14.5 (o0), +12.0 (o5), -15.2 to +14.5 (flow)
     - not recorded
     - +3.1 (o0), +1.1 (o5) (FF, flow)
     - 1,215 (o0), 194 (o5), 191 to 276
     - -
     - see revc.rst
     - not recorded
   * - o5r
     - Rev C at commit 92ae441 with trial o5's blockage written into a scratch copy of the global placement script, routed, and a partial sign-off (slack, electrical, power, IR, DRC)
     - routed GDS, partial sign-off
     - +33.6
     - 0
     - +6.5 (FF)
     - 194 (0 edges short)
     - 0
     - not recorded
     - not recorded
   * - cx0 to cx23, cd45 to cd65, ew14, ew18
     - the compact die's floorplan trials, Rev C's RTL on cores of 271.836 and 278.910 um (commits 960d36d to b064ace with trial settings), 4 threads
     - global route, power after the tree
     - -7.3 to +15.2 (flow)
     - 0
     - +1.6 to +7.6 (FF)
     - 82 to 1,602 (0 edges short), 25 of 30 over the bar of 107
     - -
     - 36,752 synthesized
     - see compact.rst
   * - cz1
     - compact die, commit b064ace (trial cx21), whole sign-off
     - routed GDS, whole sign-off (FAIL: power goal 108.69 mW, record not yet written)
     - +25.5
     - 0
     - +5.0 (FF)
     - 82 (0 edges short)
     - 0
     - 36,752 synthesized
     - 8,670
   * - cz2
     - compact die, register files 14 um from the west edge (trial ew14), sign-off's power, slack and electrical checks
     - routed GDS, partial sign-off
     - +32.3
     - 0
     - +5.7 (FF)
     - 92 (0 edges short)
     - 0
     - 36,752 synthesized
     - not recorded
   * - cz3
     - compact die, commit edbaf47, the repair's hold margin 10 ps, whole sign-off
     - routed GDS, whole sign-off (PASS; hold under the 6 ps kept for the chip's flat timing)
     - +32.3
     - 0
     - +5.7 (FF)
     - 92 (0 edges short)
     - 0
     - 36,752 synthesized
     - 8,671
   * - cz4
     - compact die, commit d990809, whole sign-off with ``--record``
     - routed GDS, whole sign-off
     - see signoff.csv
     - 0
     - see signoff.csv
     - 92 (0 edges short)
     - 0
     - see signoff.csv
     - see signoff.csv

Records
-------

* ``trial_netlist.rst``: the trial netlist from first synthesis to placement (runs t1 to t4).
* ``first_full_pass.rst``: the first routed layouts and whole sign-off runs (r1 and r2).
* ``closure_rev_a.rst``: the trials that took Rev A to closure (t5 to t12) and the final layout's run (r3).
* ``r3_paths.rst``: the five worst setup and hold paths of the final Rev A layout.
* ``revb_eco.rst``: the Rev B ECO on the final layout and its sign-off.
* ``fast_die.rst``: the 1.15 GHz die, from release 1.0's layout timed at 870 ps to the final layout (f1 to f4), its gate lists, loop limit and frozen exception list.
* ``fast_paths.rst``: the five worst setup and hold paths of the 1.15 GHz die's final layout.
* ``power_baseline.rst``: the power step and its calibration, the breakdown of both dies' Rev B power, and the lever trials p1 to p5.
* ``revc.rst``: Rev C, the power stepping of the 1.06 GHz die: its base, the levers alone and in the combination, the data path's repair buffers, the tree draws, the final layout's sign-off and power by class, the proof against the Rev B RTL, and the overflow trials (o0 to o7).
* ``compact.rst``: the compact die, from the study of Rev C's layout and the floorplan trials at global route (cx0 to cx23, cd45 to cd65, ew14, ew18) to the routed runs cz1 to cz4 and the final layout's sign-off.
* ``release_1_0.rst``, ``release_1_1.rst``, ``release_1_2.rst`` and ``release_1_3.rst``: the release runs.

``signoff.csv`` holds the figures that run r3 (Rev A) and the Rev B run on its layout recorded, those of the 1.15 GHz die's sign-off runs on f4 and its Rev B, those of Rev C's run c5 and those of the compact die's run cz4, which later sign-off runs are compared with.
