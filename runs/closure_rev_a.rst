Closure of Rev A
================

Sign-off r2 failed on the slew of 26 scan-enable pins and on the static IR drop at the two register files, and left the set-state loop at 55.2 ps against the 120 ps that the Rev B cap rule needs. It also carried 9,957 hold delay cells. The trials t5 to t12 below took each of these to its cause. Every trial is a whole route from synthesis, on 8 threads, judged by the flow's own reports and by ``signoff run --only slack,electrical,ir`` where named. The loop figures come from ``make loop-check`` (propagated clocks, extracted wires, SS with the constraints' derates).

Set-state loop
--------------

The worst loop path of r2 started at ``t_addr``, whose tag bits drove the eight way comparators and about twenty other loads through a BUFx3 and an INVx1 (183 ps from the clock edge to the compare). The register files also captured their write data on the early macro branch, 143 ps ahead of the flops at SS (95 ps was planned from FF), so every flop-launched path into the write ports lost that lead.

::

  r2  u_tag_pipe.t_addr[20]/QN    fanout 18  rebuffer6066 (BUFx3)   47.9 ps
                                  fanout 16  rebuffer6307 (INVx1)   70.6 ps   slew 120.8 ps
      ... 14 levels ...           u_policy_state.u_macro/wdata_in[5]  slack 55.2 ps

Fixes, in the order tried:

* The register files' write clocks hang on the register tree and their read clocks stay on the early macro branch (``register_tree_macro_pins``). The read data still starts the loop early, and the write ports no longer lose the lead.
* The tag compare reads copies of the tag address of its own (RTL, four copies, one for each pair of ways). With one copy (t5 to t7) its x1 flops drove 11 to 14 fF and took 100 to 128 ps from the clock.
* The T-stage address, its copies and the forward selects are x3 scan flops (``strong_flops``).
* A lag of 65 ps on the write clocks behind the flops' mean (t7) was taken back: the hold repair then put 133 ps of delay cells on the write data, inside the loop, because the clearing walk drives the write data through one gate.

The loop moves by placement more than by any of these: trials of one flow gave 81 to 152 ps, and the first full build of the final flow kept 111.3 ps. The repairs after the tree and at global route therefore see the loop's ends with 120 ps more setup uncertainty (``flow/loop_margin.tcl``), and the stages' reports and sign-off time them as constrained. The final layout (r3) keeps 161.7 ps, and its setup slack elsewhere did not suffer (+45.5 ps at SS in sign-off).

The cap rule's gate list was rewritten to decide from ``full_cap``, a net that settles before the victim choice, and a trial ECO of the patch on t12 (``make revb``) left the loop at 78.5 ps, 64 ps below Rev A's 142.7 ps. The same patch on r2's layout lost 73 to 83 ps. The specification keeps its limit of 120 ps on that basis. ``full_cap`` lost its name in synthesis both as a kept wire and through the keep-nets setting, so it became a kept port of ``victim_select``, and every net of the patch is dont_touch from the floorplan on, since a repair at global placement had renamed ``victim_onehot[6]``.

Scan-enable slew
----------------

``scan_en`` is held at 0 by the function-mode constraints, and the repair leaves nets of ports under case analysis unbuffered (RSZ-9702), so the placer's own timing-driven buffers were all that drove its 13,700 loads. The miss buffer's flops sit in a region, and those buffers joined no group, so they stood outside the strip and reached in. r2's 26 failing pins were the far ends of such nets (0.356 ns against 0.32). The flow's estimate was not the cause: the net was never repaired.

``flow/scan_enable.tcl`` removes the placer's buffers at detailed placement and builds a tree of its own: a BUFx4f leaf for each run of up to 24 flops in a 24 um tile of one region, placed among them and added to their region's group, and a BUFx8 trunk over 96 um tiles. Trial t5 had 633 leaves and 60 trunk buffers, and sign-off's electrical check passed slew, capacitance and fanout in both modes from t5 on. The repair stage on the routed database (``flow/repair_route.tcl``) reads the extracted wires and repairs whatever remains, then reroutes only the nets whose pins changed; on t12 it changed 255 cells or fewer and rerouted under 510 nets with 0 violations.

Port buffers
------------

The timing-driven placement replaced some of ``buffer_ports``' input buffers by its own, and later repairs removed or inverted those (t5: 8 ports, t7: 2, t10: 1 met logic with no buffer). Port buffering now comes after the incremental placement, and the one buffer at each port is dont_touch.

Static IR drop
--------------

r2 dropped 5.31% (VDD) and 4.99% (VSS) at the register files and 3.1% at the worst standard cell. A register file is 8.4 um wide, so one or two M5 straps crossed its 19 M4 supply pins, and the current then ran along M6 and up M7 segments up to 20 um long between M8 straps at a 40 um pitch. The grid now has M7 and M8 at 20 um and M5 straps at 1.08 um over each register file (``register_file_strap5``). Sign-off's IR check on t7 read 2.87% (VDD) and 2.16% (VSS), both at the policy register file, and 1.2% at the worst standard cell. The drop that remained was the register file's own connection from M6 to M7, so the register files' grid got M7 straps of its own between M6 and the M8 straps that cross it (``register_file_strap7``). Sign-off r3 reads 1.53% (VDD, at the sector register file) and 1.74% (VSS, at the policy register file). The maps below show the worst VDD drop in 2 um bins over the elbow (register files left, tag macro right, blank where no cell stands; blue 0%, red 5%), drawn by ``scripts/drop_map.py`` from sign-off's voltage files of r2 and r3:

.. image:: ../doc/images/ir_elbow_r2_vdd.png
   :alt: VDD drop over the elbow, run r2
   :width: 300

.. image:: ../doc/images/ir_elbow_r3_vdd.png
   :alt: VDD drop over the elbow, run r3
   :width: 300

Hold cells
----------

The hold buffers that the repair named, by the endpoint that each chain of them serves, in r2 and t11. They cover 9,685 of r2's 9,957 delay cells; the other 272 were not named as hold buffers and are not classed.

======================================== ======== ========
Endpoint class                           r2       t11
======================================== ======== ========
Flop data pins, request queue entries    1,584    262
Flop data pins, fill buffer              1,070    858
Flop data pins, other units              2,082    2,089
Scan inputs                              3,930    296
Macro input pins (tag macro)             275      448
Other logic pins                         744      779
Total                                    9,685    4,732
Port delay cells (one per input)         0        331
======================================== ======== ========

The final layout (r3) has 4,812 repair delay cells and 331 port delay cells, 5,143 in all against r2's 9,957.

The largest classes had two causes. The request queue's eight entries load each crossbar input straight, and the repair padded each entry's pin; one HB3 delay cell behind the input's port buffer now serves all eight. The scan inputs, and many data pins, were padded by the repair's 10 ps margin on top of the 8 ps uncertainty, although a flop's clock-to-output at FF (30 ps) covers a hop within one clock leaf: with margins of 5 ps after the tree and 8 ps at global route, and 4 ps on the extracted wires, hold at FF stayed met in both modes in sign-off.

Trials
------

======= ============================================= ========== ======== ========== =========
Trial   Change                                        Setup SS   Hold FF  Loop       Overflow
======= ============================================= ========== ======== ========== =========
t5      write clocks, scan-enable tree, port delays,  +32.7      +2.5     152.2      289
        hold margins, grid
t5r     and the repair stage on the routed layout     +26.8      +9.2     90.4       n/r
t6      x3 flops on the compare copy and forwards     +19.4      +8.8     81.3       n/r
t7      write clocks 65 ps late (taken back)          +30.5      +9.1     93.0       n/r
t8      four compare copies (RTL)                     +40.6      +8.6     132.4      n/r
t9      x3 flops on t_addr                            +23.9      +9.2     114.5      n/r
t10     port buffers after the incremental placement  +37.5      +9.0     97.2       164
t11     port buffers kept                             +34.4      +8.9     147.0      149
t12     full_cap as a port, patch nets dont_touch     +43.8      +9.3     142.7      n/r
r3      loop margin in the repairs, M7 over the       +34.2      +8.9     161.7      107
        register files (final, commit 871a673)
======= ============================================= ========== ======== ========== =========

Setup and hold are the flow's final reports (ps); n/r is not recorded. Sign-off read t5's setup at +45.7 ps and hold at +2.6 ps, t11's at +51.3 ps and +8.9 ps in a whole run that passed every check but the record, and r3's at +45.5 ps and +8.8 ps.

Final layout (r3)
-----------------

The whole sign-off of commit 871a673's layout, run with ``--record``, passed every check but two items that only named stale rows of ``signoff/pending`` (the slew and IR rows of r2, which nothing failed under any more; the file was corrected after the run started). Its figures are in ``runs/signoff.csv``, and its five worst paths of each kind in ``r3_paths.rst``.

================================ ================== ==================
Figure                           r2                 r3
================================ ================== ==================
Setup slack, SS, function mode   +27.4 ps           +45.5 ps
Hold slack, FF, both modes       +9.7 ps            +8.8 ps
Set-state loop, SS (own check)   55.2 ps            161.7 ps
Slew, capacitance, fanout        26 pins over       pass
Static IR drop, VDD / VSS        5.31% / 4.99%      1.53% / 1.74%
Global-route overflow            178                107
Hold and port delay cells        9,957              5,143
Placed cells / cell area         57,575 / 9,205     52,197 / 8,949 um2
Wire length                      832,448 um         816,001 um
Power on the workload            111.7 mW           111.9 mW
Clock skew                       43.5 ps            35.5 ps
================================ ================== ==================

Not checked here
----------------

The drop maps of the elbow above were drawn from sign-off's voltage files of r2 and r3, and no map of the whole die was drawn. The loop's spread between layouts of one flow was not reduced by bounding the set-state logic, which was not tried.
