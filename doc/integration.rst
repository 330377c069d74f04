Integration notes
=================

The slice is delivered as a hard block, ``l2_slice``, for placement beside its miss controller, which fills the notch at the north-east corner of the L. Its ports, registers and protocols are given in the interface specification (``doc/interface.rst``).

Clocks and resets
-----------------

In function mode ``ctl_clk`` must be ``clk`` divided by two with rising edges aligned at the block's pins, because paths between the two domains are timed as synchronous and carry no synchronizer. Sign-off times those paths with the constraints' clock uncertainty (8 ps for hold, 28 ps for setup) and no other allowance, so the skew between the ``clk`` and ``ctl_clk`` pins, jitter included, must stay within 8 ps at every corner. In shift mode both pins must carry the same 10 ns clock, so the chip bypasses its divider: chain 7 runs from the control flops through a lockup latch on ``ctl_clk`` into core flops, and a divider left in the path breaks that chain in every slice. Both clocks enter on the south edge. The control port's budgets count from ``ctl_clk``.

``rst_n`` must reset the whole core clock domain of the L2 partition, the crossbar port and the miss controller included, so that no transfer from before a core reset is answered after it. ``ctl_rst_n`` must reset the AXI4-Lite master's interface with the slice. Each reset must be held low for at least four ``ctl_clk`` cycles. Both are asserted asynchronously, and every valid and ready output of the reset domain falls as soon as its reset asserts.

The miss controller must take miss and evict entries without waiting for a fill to be accepted, and the crossbar must take responses without waiting for a new request to be accepted. Otherwise the two can deadlock.

Speed grades
------------

The block is built as two dies from the same RTL. ``l2_slice`` is the 1.06 GHz die of release 1.0, and ``l2_slice_fast`` is the 1.15 GHz die, a base-layer stepping with a layout of its own. Both dies have the same outline, pins and pin order and the same cycle behaviour, so one footprint and one top-level route serve either grade. They differ in their clocks, port budgets and SRAM power estimates.

================= ========= =========== ============= ==========================================================================
Die               Grade     ``clk``     ``ctl_clk``   Revisions
================= ========= =========== ============= ==========================================================================
``l2_slice``      1.06 GHz  943 ps      1,886 ps      ``l2_slice`` (Rev A), ``l2_slice_revb`` (Rev B), ``l2_slice_revc`` (Rev C)
``l2_slice_fast`` 1.15 GHz  870 ps      1,740 ps      ``l2_slice_fast`` (Rev A), ``l2_slice_fast_revb`` (Rev B)
================= ========= =========== ============= ==========================================================================

The views of a revision belong to its die only. The timing models, parasitics, netlist and layout of the two dies are not interchangeable, and a chip built for one grade must take every view from a revision of that grade's die.

Port budgets
------------

Each budget is the external delay of the interface's inputs and outputs. An interface keeps the same share of its clock's period on both dies.

========================== ========== ========== =============================================
Interface                  1.06 GHz   1.15 GHz   Reference
========================== ========== ========== =============================================
Crossbar (``xbar_*``)      425 ps     393 ps     mean arrival of ``clk`` at its registers
Miss controller (``mc_*``) 330 ps     305 ps     mean arrival of ``clk`` at its registers
AXI4-Lite (``axil_*``)     940 ps     868 ps     mean arrival of ``ctl_clk`` at its registers
Scan and test, shift mode  3 ns       3 ns       10 ns clocks on both dies
========================== ========== ========== =============================================

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with a 5 fF load.

SRAM power estimates
--------------------

The macro views carry no power figures, so static IR drop is analysed with these estimates, which the chip's power budget should also use. The 1.15 GHz die's figures are the 1.06 GHz die's scaled with the clock frequency and rounded up.

=================== ======== ============ ============ ============ ============
Macro               Count    Each (mW)    Total (mW)   Each (mW)    Total (mW)
                             1.06 GHz     1.06 GHz     1.15 GHz     1.15 GHz
=================== ======== ============ ============ ============ ============
fakeram7_256x256    8        5.0          40.0         5.42         43.36
fakeram7_2048x39    1        3.0          3.0          3.26         3.26
fakeram7_64x256     1        3.0          3.0          3.26         3.26
fakeregfile_64x64   2        1.0          2.0          1.09         2.18
Total               12                    48.0                      52.06
=================== ======== ============ ============ ============ ============

Power and routing
-----------------

Signals use M2 to M7. M8 and M9 carry power, and the M9 straps are the block's supply pins. The static IR-drop limit of 3% per rail is the block's share, measured from its M9 pins to its cells with every M9 strap held at the supply along its whole length. ASAP7 has only V9 and the pad layer above M9, so the chip feeds the straps at discrete landings. The drop from the bumps to the landings and along each strap between them counts in the chip's share, so the chip must land on every M9 strap of the block densely enough to keep that drop within what remains of the chip's budget.

Revisions
---------

Each die has a Rev A and a Rev B, and Rev B is a metal-only respin of the routed layout of its own die's Rev A. Placement, pins, pin order, outline, clocks, resets, port budgets and the SRAM power estimates are the same, and every layer through M1 is unchanged. The two differ in behaviour only:

=============================== ============================================= =============================================
Item                            Rev A                                         Rev B
=============================== ============================================= =============================================
Qualifying miss at the cap,     new line inserted unmarked                    lowest-numbered marked way demoted, new line
unmarked victim, a marked way                                                 inserted marked, count unchanged
STATUS bit 17                   reads 0                                       walk overlap flag, set by a walk request while
                                                                              a walk runs, write 1 to clear
=============================== ============================================= =============================================

Each revision has its own set of views below. The timing models of a die's two revisions differ in the set-state logic only.

Rev C of the 1.06 GHz die is a full-layer stepping with Rev B's behaviour at every port, a layout of its own and lower power. It drops in where ``l2_slice_revb`` sits: the outline, pins, pin order, clocks, resets, port budgets, function-mode and shift-mode constraints and SRAM power estimates are those of the 1.06 GHz die, and ``make handoff-check`` finds its abstract's face and pin order equal to Rev A's. Its sign-off (run c5, commit 088a756) reads 108.31 mW on the workload against 111.86 mW for Rev B, setup +38.6 ps at SS and hold +7.0 ps at FF, and release 1.2 (commit 92ae441), whose release run rebuilt its layout and models, found the same figures and the same arcs. Its timing models differ from Rev B's, so a chip that takes Rev C must take every view from ``build/l2_slice_revc/handoff/``:

========================================================= ============== ============== ==============
Arc (Rev C, models of commit 088a756)                     SS (ps)        FF (ps)        Rev B, SS / FF
========================================================= ============== ============== ==============
``clk`` to ``xbar_rsp_valid``, earliest and latest        494.0, 746.1   280.1, 430.1   504.3, 576.6 /
                                                                                        282.7, 334.7
``clk`` clock tree path, earliest and latest              241.0, 380.1   154.1, 233.2   256.2, 379.3 /
                                                                                        165.8, 231.6
``xbar_req_valid`` setup to ``clk``                       45.0           4.4            31.8 / -0.9
``xbar_req_valid`` hold to ``clk``                        279.1          172.7          282.6 / 172.9
Minimum period, ``clk`` and ``ctl_clk``                   923.7, 1210.7  643.5, 649.3   903.9, 1201.7 /
                                                                                        651.0, 645.7
========================================================= ============== ============== ==============

The latest clock-to-output of ``xbar_rsp_valid`` is 169 ps later at SS than Rev B's, and still within the port's budget, which sign-off checks with the same constraints.

Compact die
-----------

``l2_slice_compact`` is Rev C's RTL on a narrower outline for a chip that places its slices at a tighter pitch. Its behaviour at every port, its clocks, resets, port budgets, function-mode and shift-mode constraints, SRAM power estimates and pin order are Rev C's, so it behaves as ``l2_slice_revb`` does, and ``make handoff-check`` finds its pin order equal to Rev A's. Its outline and pin places are its own, and the check takes the compact die's own abstract and pin file as the reference of its outline:

=========================== ================================== ==================================
Figure                      1.06 GHz die and Rev C             Compact die
=========================== ================================== ==================================
Bounding box                307.422 x 282.420 um               283.230 x 282.420 um
Notch (north-east)          184.896 x 89.910 um from           184.896 x 89.910 um from
                            (122.526, 192.510)                 (98.334, 192.510)
West edge pins (607)        y 4.236 to 278.220 um              the same places
Notch floor pins (339,      x 126.780 to 303.180 um            x 102.588 to 278.988 um, the same
``mc_miss_*``)                                                 offsets from the notch's corner
Notch wall pins (279,       x 122.406 um, y 196.668 to         x 98.214 um, the same y
``mc_fill_*``)              278.268 um
South edge pins (128)       x 4.332 to 85.308 um               x 4.236 to 61.212 um, same order
=========================== ================================== ==================================

Its sign-off (run cz4, commit d990809) reads 108.26 mW on the workload, setup +15.1 ps at SS and hold +6.8 ps at FF, and release 1.3 (commit 04200f5), whose release run rebuilt its layout byte for byte and its views, found the same figures and the same arcs. Its timing models, from the views of that layout:

========================================================= ============== ==============
Arc (compact die)                                         SS (ps)        FF (ps)
========================================================= ============== ==============
``clk`` to ``xbar_rsp_valid``, earliest and latest        470.1, 703.6   266.6, 394.0
``clk`` clock tree path, earliest and latest              217.2, 361.3   140.6, 216.5
``xbar_req_valid`` setup to ``clk``                       48.9           6.4
``xbar_req_valid`` hold to ``clk``                        266.7          164.9
Minimum period, ``clk`` and ``ctl_clk``                   933.0, 1251.1  639.9, 674.4
========================================================= ============== ==============

A chip that takes the compact die must take every view from ``build/l2_slice_compact/handoff/``, its pin file included.

Hand-off views
--------------

The views of each revision are written by ``make handoff`` into ``build/<revision>/handoff/`` from the final database in ``build/<revision>/final/``, for each of the six revisions: the five in the table of speed grades and the compact die. The die of a revision is taken from its name, and every name that begins with ``l2_slice_fast`` is the 1.15 GHz die's. A revision whose final database is not there yet is skipped with a message. Each view is made again only when the content of its inputs changes. ``make handoff`` takes the final database as it stands, so ``make route`` (or the Rev B stage) must have run first.

==================== =================================== ==========================================================================
View                 File                                How it is made
==================== =================================== ==========================================================================
Layout               ``l2_slice.gds``                    Copy of the final GDS, with the cells' own layouts and the SRAM macros as
                                                         empty cells
Abstract             ``l2_slice.lef``                    ``write_abstract_lef -bloat_occupied_layers`` on the final database
Netlist              ``l2_slice.v``                      Copy of the final netlist, without tap, decap and filler cells
Timing, SS           ``l2_slice_SS.lib``                 ``write_timing_model`` in a session with the SS libraries only, the SS
                                                         SPEF and the function-mode SDC without ``set_driving_cell``, read with
                                                         ``clock_tree_built`` at 1, so the budgets count from the mean arrival
Timing, FF           ``l2_slice_FF.lib``                 As at SS, with the FF libraries and the FF SPEF
Parasitics           ``l2_slice_SS.spef``,               ``extract_parasitics`` with the platform's ``rcx_patterns.rules`` and
                     ``l2_slice_FF.spef``                ``setRC.tcl``, as in the final stage, one session a corner
Constraints          ``l2_slice.func.sdc``,              Copies of the die's function-mode constraints, ``flow/l2_slice.func.sdc``
                     ``l2_slice.shift.sdc``              or ``flow/l2_slice_fast.func.sdc``, and of ``flow/l2_slice.shift.sdc``,
                                                         which both dies share. Both source the sign-off command's port-budget
                                                         helper, ``/opt/signoff/sdc.tcl``, and stop at that line without it.
                                                         Every budget's reference comes from its ``at_mean_arrival``: the clock
                                                         pin of the register nearest the clock's mean arrival at its registers
                                                         (macros and clock gates left out) when the clocks are propagated, or
                                                         ``clock_tree_built`` is 1, as the file is read, and the clock's port
                                                         otherwise
Pin order            ``l2_slice.pins.csv``               ``scripts/pin_order.py`` on the final DEF
SRAM power           ``l2_slice.sram_power.csv``         ``scripts/sram_power.py``: the ``macro_mw`` table of the die's limits,
                                                         ``signoff/l2_slice.limits.toml`` or ``signoff/l2_slice_fast.limits.toml``,
                                                         with the macros counted in the final DEF
==================== =================================== ==========================================================================

``make handoff-check`` checks every revision whose final database is there and skips the others with a message. It fails when no revision has a final database, and when a checked revision has a missing or empty view or function-mode constraints other than its die's. Every checked revision must have the pin order of the first revision checked (``l2_slice`` in the default list), and the pin places and an abstract with the same size, pins and outline (the rectangles that its obstructions cover) as the first revision checked on its outline: the 1.06 GHz outline's, or the compact die's own. So the check also fails when a die's outline or a pin moves. Each timing model is read back in a fresh session a corner, with the LEF, in a wrapper clocked at the ``clk`` period of the revision's own function-mode constraints. The check fails unless the FF model is faster than the SS model.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own with only that corner's libraries loaded. With both corners loaded in one session, the FF model was given the SS minimum periods (919 ps for ``clk`` where FF gives 627 ps). The constraints of the models are the die's function-mode constraints without their ``set_driving_cell`` line, because ``write_timing_model`` counts an input's driving cell into every arc, the clock port's included, and the top times the block behind drivers of its own.

The models carry the block's clock tree delay as clock tree paths of ``clk`` and ``ctl_clk``, which the top's clock tree allows for. The arcs read back from the models of the 1.06 GHz die's layouts built at commit 871a673 (``make handoff-check``):

========================================================= ============== ============== ==============
Arc                                                       SS (ps)        FF (ps)        Rev B
========================================================= ============== ============== ==============
``clk`` to ``xbar_rsp_valid``, earliest and latest        504.0, 576.6   282.6, 334.7   as Rev A
``clk`` clock tree path, earliest and latest              256.0, 379.3   165.8, 231.6   as Rev A
``xbar_req_valid`` setup to ``clk``                       31.9           -0.9           as Rev A
``xbar_req_valid`` hold to ``clk``                        282.5          172.9          as Rev A
Minimum period, ``clk`` and ``ctl_clk``                   903.9, 1201.8  629.4, 645.8   FF ``clk`` 651.0
========================================================= ============== ============== ==============

Rev B's figures differ from Rev A's by under 0.3 ps except the FF minimum period of ``clk``, which the cap rule's gates set. The figures rest on the macros' typical-only views and are estimates where a path touches a macro.

Both SPEF files hold the same parasitics, because the platform's extraction rules have a single process model. The corners differ in their libraries only.

Abstract
~~~~~~~~

The LEF's size is the block's bounding rectangle, 307.422 um by 282.42 um, since the kit's technology LEF has no overlap layer. ``write_abstract_lef`` obstructs every layer over the whole rectangle, so ``scripts/lef_outline.py`` cuts each of those obstructions to the two rectangles of the L from the final DEF's outline, and the notch stays open for the miss controller and its wiring. The supply pins ``VDD`` and ``VSS`` are the M9 straps of each net.

Pin order
~~~~~~~~~

The pin order file lists every signal pin with these columns:

============= ===================================================================================
Column        Content
============= ===================================================================================
pin           Port name, with the bit in brackets
direction     ``INPUT`` or ``OUTPUT``
edge          ``N``, ``E``, ``S`` or ``W``, the side of the outline that the pin faces
order         Position along the edge, from 1, west to east on ``N`` and ``S``, south to north on
              ``E`` and ``W``
layer         Metal layer of the pin
x_um, y_um    Centre of the pin shape in um, from the block's lower-left corner
============= ===================================================================================

The notch's floor faces north and its wall faces east. Pins there end 0.078 um inside the outline, since the router takes the notch for an obstruction, and are listed on the edge that they face. The supply pins are not listed.

Layer comparison of Rev A and Rev B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev B must leave the base layers unchanged. ``make compare-layers A=build/l2_slice/handoff/l2_slice.gds B=build/l2_slice_revb/handoff/l2_slice.gds`` compares the two layouts flat by XOR, over the whole layout on every layer through M1 (wells, fins, gate, active, the selects, LIG, LISD, V0 and M1) and over the standard cells alone on their other layers (M2, V1, SDT, SLVT, LVT and the cell boundary). The 1.15 GHz die's two revisions are compared in the same way from ``build/l2_slice_fast/handoff/`` and ``build/l2_slice_fast_revb/handoff/``. The comparison prints the area of difference per layer and fails on any difference, on a missing file and on a layout with no shapes on the listed layers. ``make compare-layers-selftest`` must fail on a copy of the block with one cell moved by one site (0.054 um) and pass on the block against itself.
