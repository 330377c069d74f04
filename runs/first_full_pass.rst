First full pass
===============

The RTL of commit 94d4484 was taken from synthesis to a routed GDS with the flow of commit 08ce6b4, and the sign-off was run on it (run r1). Every stage of the flow runs in a few minutes at 8 threads: synthesis about a minute, placement 30 s, clock trees 16 s, global route 16 s, detailed route 10 s. The layout then changed (scan order and spares, below), and the whole sign-off was run on the new one (run r2, commit c047593), which took 31 minutes.

Run r1
------

Run r1 was stopped after 25 minutes, once the layout was known to change, so its last four checks (sdc, constrained, exceptions and clocks) did not report. Lock, design, bench, coverage, mutants, size, structure, crossings, macros, placement, grid, routing, drc, lvs, equiv, rtl, gatesim, power, parasitics, corners and electrical passed. Two checks failed:

::

  FAIL  slack  hold/func/FF: -0.003445 ns, mc_fill_way[0] to u_fill_buffer.u_entries.spare_data[268]
  FAIL  ir     drop/VDD: 28.463 % (at most 3), 199 mV at u_tag_pipe.u_sector_state.u_macro
               drop/VSS: 40.752 % (at most 3), 285 mV at u_tag_pipe.u_sector_state.u_macro

The drop was computed with one feed point at the middle of each M9 strap. That puts the chip's share of the drop, along the block's own M9 straps, into the block's figure: the average drop was 84 mV at 113 mW. The block's share of the IR-drop limit is measured from its pins, so the feed points were removed and the pins are the sources, as the integration notes now state.

The single hold miss is an input port path that the flow's repair saw at +4.7 ps and sign-off at -3.4 ps.

Before r1, three runs of parts of the sign-off found what the configuration and the bench lacked:

* Every gate-level run stopped at time zero (``NBA region did not converge``). The same bench passed on the same netlist in the four-state simulator, so the netlist was sound. The simulator wakes every reader of an interface member on each write, and on the netlist the output logic rewrote the outputs within one time step without end. The bench now passes the outputs to its interface only when they change or at a clock edge, and all 22 gate-level runs pass. A trial that gave the clock gates a 20 ps delay in simulation failed instead, because data launched at the clock edge then reached the gated flops before their delayed edge.
* Crossings listed 2,954 paths between ``clk`` and ``ctl_clk`` and from the resets. The clocks are declared related (fixed phase), and the resets reach only their synchronizers.
* Structure listed the constant OKAY responses and 12 unread address and data bits, now allowed with their reasons.
* Electrical found the eight ``scan_out`` ports without a buffer, now added.

Clock trees
-----------

The macros' clock pins are taken off the clock before the tree is built and get their own early branch from a root beside the ``clk`` pin. The ``ctl_clk`` root is delayed so that both trees meet.

==================================== ============== ==============
Figure (final layout, r1)            SS             FF
==================================== ============== ==============
``clk`` insertion, mean              384.0 ps       240.2 ps
``clk`` skew                         34.1 ps        27.8 ps
``ctl_clk`` mean against ``clk``     +7.6 ps        -8.6 ps
Macro lead on the flops' mean        92.7 to 101 ps 54.5 to 62 ps
==================================== ============== ==============

Sign-off measured 45 ps of clock skew, 25.6 ps of skew at the port registers and 30 ps of clock slew, and passed ``clocks``.

Hold buffers and scan order
--------------------------------------

r1 carried 20,974 hold delay cells. About 17,000 of them sat on scan paths (Q to SI), because the chains were stitched by location alone and 10,586 of 13,761 hops crossed between flops behind different clock gates, whose clock paths share little and so get the full on-chip variation. The chains are now stitched by clock gate: the flops behind one gate follow each other in location order, and the groups follow each other by location. The control-domain flops lead chain 7, behind a lockup latch on ``ctl_clk``, and all eight chains are balanced.

=================================== ================== ================== ==================
Figure (flow's own report)          r1                 Trial              r2
=================================== ================== ================== ==================
Chains                              7 x 1,888, 557     8 x 1,722          8 x 1,716 to 1,717
Hops across clock sources           10,586             43                 not counted
Hold delay cells                    20,969             6,346              9,957
Setup WNS at SS                     +22.1 ps           +36.1 ps           +20.4 ps
Hold WNS at FF                      +4.7 ps            +11.9 ps           +9.4 ps
Global-route overflow (tracks)      221                79                 178
Detailed-route violations           0                  0                  0
Cells, no fill, tap or decap        68,274             54,167             57,575
=================================== ================== ================== ==================

The trial stitched by clock gate with the old spare mix. Run r2 has the new stitching and the spare clusters of the restated Rev B gate list, which are larger and took some of the gain. The overflow counts tracks over the router's 25% reserve, and no gcell edge was short of real tracks. Its worst area is the west end of the miss-buffer strip under the notch.

Run r2
------

Run r2 gave SIGNOFF FAIL with 26 checks passed and two failed, both listed in ``signoff/pending``:

::

  FAIL  electrical  slew/func/SS: 26 pins over; worst u_miss_buffer.u_entries.g_entry[0].stored[160]/SE
                    0.3556 ns (at most 0.32)
  FAIL  ir          drop/VDD: 5.3084 % (at most 3), 37.2 mV at u_tag_pipe.u_policy_state.u_macro
                    drop/VSS: 4.9891 % (at most 3), 34.9 mV at u_tag_pipe.u_policy_state.u_macro
  PASS  slack       42 of 42 items passed
  PASS  clocks      16 of 16 items passed

The hold miss of r1 is gone. The flow's repair reads the 26 scan-enable pins under the limit on estimated wires, while extraction puts them 11% over. A trial that repaired with a 15% slew margin and buffered the case-analysis ports (scan_en) left the same 26 pins over (0.370 ns) and lost a port buffer, so it was not kept. The pins need a repair on the routed database with extracted parasitics.

With the pins as sources, the drop is 0.9% at the median cell and 3.1% at the worst standard cell, beside the register files. The two register-file macros read 5.3% and 5.0%. Each is 8.4 um wide and takes 1 mW, which enters the grid through the one or two M5 straps that cross it. A finer M5 grid over the elbow macros is the planned fix.

========================================== ================
Figure (sign-off r2)                       Value
========================================== ================
Setup slack, SS, function / shift mode     +27.4 ps / +4.58 ns
Hold slack, FF, both modes                 +9.7 ps
Clock skew / port skew / clock slew        43.5 ps / 24.2 ps / 30.4 ps
Power on the workload                      111.7 mW
Placed cells / cell area                   57,575 / 9,205 um2
Wire length                                832,448 um
Router and DRC violations                  0 / 0
========================================== ================

Set-state loop on the routed layout
-----------------------------------

The loop was measured on r2's routed database with propagated clocks and its extracted parasitics. It keeps 55.2 ps into the policy register file's write data, against 142.6 ps at placement with ideal clocks and the 120 ps that the Rev B cap rule needs:

::

  u_tag_pipe.u_policy_state.u_macro/wdata_in   55.2 ps  from u_tag_pipe.t_addr[20]
  u_tag_pipe.u_sector_state.u_macro/wdata_in   67.1 ps  from u_tag_pipe.t_addr[20]
  u_tag_pipe.forward_policy                   231.1 ps
  u_tag_pipe.forward_sector                   235.0 ps

The register files sit on the early macro branch, so their write ports capture about 95 ps before the flops, and the path from the T-stage address through the tag compare loses that lead. Two trials moved the register files' clocks (not kept, since the loop stayed short of 120 ps and the layout would have needed a new sign-off):

================================================= ============= ============= ==============
Trial (flow's own report, routed)                 Policy write  Sector write  Setup WNS, SS
================================================= ============= ============= ==============
r2: both clocks of the register files early       55.2 ps       67.1 ps       +20.4 ps
Both clocks on the register tree                  6.0 ps        52.7 ps       +5.5 ps
Write clock on the register tree, read early      65.1 ps       108.5 ps      +37.2 ps
================================================= ============= ============= ==============

With both clocks late, the read data starts the loop 95 ps later and the loop from read to write shrinks. With only the write clocks late, the loop gains, but the path from the T-stage address through the tag compare still leaves 65 ps. Reaching 120 ps needs the tag compare shortened in the RTL, for instance by comparing against the address one stage earlier, which is a change after RTL freeze and needs this record as its reason.

Not checked here
----------------

The before-and-after table of the scan order comes from the flow's own reports of a trial layout with the old spare mix. The sign-off figures of r2 are in its own section and the run table. The set-state loop was last measured at placement (run t4).
