Trial netlist
=============

The full RTL was taken through synthesis, floorplan, power grid, global and detailed placement at SS in function mode, with scan flops swapped in and eight chains stitched, and with ideal clocks. The set-state loop was measured at the register file write data and the forward registers.

Control-port readies (t1 to t2)
-------------------------------

Run t1 failed by 205 ps on three paths:

::

  u_core_reset.second_stage  axil_wready   -205.5 ps  4 levels
  u_core_reset.second_stage  axil_arready  -199.1 ps  4 levels
  u_core_reset.second_stage  axil_awready  -195.7 ps  4 levels

The AXI4-Lite readies were ANDed with the core domain's synchronized reset, a ``clk`` register. Launched at an odd ``clk`` edge, it had 943 - 940 = 3 ps before the control port's output budget. The core reset now reaches the control port through a third two-stage synchronizer on ``ctl_clk``, which asserts with ``rst_n`` as the others do, so no core-clock path reaches these outputs. Run t2 met timing everywhere with 62.4 ps.

Set-state loop (t2 to t3)
-------------------------

In t2 the loop had 82.7 ps into the policy register file, short of the 120 ps that the Rev B cap rule needs:

::

  rdata_out[25] (policy register file)   239.8
  forward mux, fanout buffer             288.7
  victim choice (4-bit key compares)     506.7
  victim fanout to 64 loads              555.8
  age update muxes                       744.0
  wdata_in[29]                           782.3   slack 82.7

The victim choice compared 4-bit keys (mark and age) between every pair of ways, and the age update needed the victim's age against every other way's. The use order is now kept as a matrix of 28 pair bits. The victim choice reads the pair bits directly, and the update of a pair is one gate after the one-hot. The register file word holds the marks and the matrix (36 bits) in place of ages and marks (32 bits). The behaviour is the same least-recently-used order, and every bench run passed unchanged.

============================== ======== ========
Endpoint                       t2 (ps)  t3 (ps)
============================== ======== ========
policy register file data      82.7     125.9
sector register file data      99.1     137.8
forward policy register        n/a      196.5
forward sector register        n/a      209.0
============================== ======== ========

Queue depth and cell count (t3 to t4)
-------------------------------------

With four queue entries synthesis gave 34,400 cells against the planned 48,000, and with eight 36,600, the nearest within the depth's range. ``QUEUE_DEPTH`` is therefore 8, and the planned size is corrected to 37,000 cells. The difference from the plan lies mostly in the data path, which was planned at 16,000 cells and came out at about 5,800, because the way mux and SEC-DED logic map to fewer ASAP7 complex gates than estimated.

========================= ======== ======== ======== ============
Unit                      Planned  Cells    Flops    Area (um2)
========================= ======== ======== ======== ============
``tag_pipe``              4,500    7,310    3,282    1,387
``miss_buffer``           5,000    7,390    2,712    1,323
``data_path``             16,000   5,780    1,682    928
``req_queue`` (depth 8)   4,000    4,459    2,676    992
``rsp_buffer``            5,500    3,844    2,143    827
``fill_buffer``           1,500    1,128    557      209
``ctl_regs``              2,500    1,066    334      174
``persist_policy``        1,500    560      228      111
``victim_select``         2,500    157      27       22
top, not assigned         n/a      4,552    0        419
Total                     43,000   36,255   13,647   6,394
========================= ======== ======== ======== ============

Synthesis optimizes across unit borders, so the split by unit is approximate. The victim selection logic is counted mostly in ``tag_pipe`` and the top.

Run t4 (commit 50670c1) at detailed placement:

========================================== ==========
Figure                                     Value
========================================== ==========
Worst setup slack, SS, function mode       55.9 ps
Total negative slack                       0
Set-state loop, policy register file data  142.6 ps
Set-state loop, sector register file data  144.7 ps
Utilization of the L's core                52.7%
SLVT share of cells                        4.7%
Scan chains                                7 x 1,869 core flops, 557 control flops
Equivalence of the placed netlist to RTL   equivalent
========================================== ==========

Placement choices
-----------------

The channel regions of the way mux were tried at placement in t1's netlist and cost about 400 ps on the way-mux select, because the select and the C-stage registers lie west of the array. They were left off for the trial. The full adder cell was barred, since its one weak size took 300 ps in the check-bit parity trees.

========================================================== =========== ==========
Variant (t1 netlist)                                       WNS (ps)    TNS (ns)
========================================================== =========== ==========
Every module kept with hard borders                        -649        -558
Modules optimized across borders, no channel regions       -183.5      -0.90
Same, with the channel regions on                          -591        -48.4
Same, with the full adder cell barred                      -205.5      -0.60
========================================================== =========== ==========

Not checked here
----------------

Clock trees, hold at FF, routing and the layout checks were not run. The figures come from ideal clocks and placement parasitics. Hold at SS (-6.8 ps) is left to the clock tree step, which repairs hold at FF.
