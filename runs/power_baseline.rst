Power baseline
==============

This record sets out where the power of the 1.06 GHz die goes, as the base for a full-layer stepping that recovers power. It holds the flow's power step and its calibration against sign-off, the breakdown of both dies' Rev B by class, and the yield of each lever tried alone on scratch builds. Nothing here changes a released result, and the trials are not a closure.

Power step
----------

``make power`` writes the netlist of a database, runs one testbench run on it in the simulator with the kit's cell models and the macro models, and reads the activity of the whole run (SAIF) with the TT libraries of the threshold flavours in use, the wires (a SPEF, or wires estimated from the placement) and the function-mode constraints. It adds the fixed macro estimates of the level's limits. ``POWER_WINDOW_FIGURE=hit_gbps`` also reads the 3,000 cycles that end at the workload's FIGURE line from a dump of its own (VCD). The step fails on a missing database or SPEF, a run that does not end with BENCH PASS, activity on fewer than 95% of the pins, and a window that the run does not reach. Each was seen once. A run takes about 2.5 minutes, and a window about 3 more.

Calibration
-----------

Sign-off takes ``power_mw`` at the typical corner over the whole workload run with its own extracted wires. The step was run on the release layouts (release 1.1 build, whose 1.06 GHz layouts are byte for byte release 1.0's):

=============================================== ========== ========== ===================
Layout and wires                                Step (mW)  Sign-off   Difference
=============================================== ========== ========== ===================
1.06 GHz Rev B routed, the flow's SPEF          112.21     111.86     +0.35 mW (+0.32%)
1.06 GHz Rev B routed, sign-off's TT SPEF       111.86     111.86     0.00%
1.06 GHz Rev A routed, the flow's SPEF          112.21     111.86     +0.32%
1.06 GHz Rev A after the clock tree, estimated  111.66     111.86     -0.49% against the routed 112.21
1.15 GHz Rev B routed, the flow's SPEF          121.71     121.33     +0.32%
=============================================== ========== ========== ===================

The error is 0.32%, under the 3% bar. On Rev B internal power (50.96 against 50.97 mW) and leakage (1.68 mW) agree, and the whole difference is switching (11.57 against 11.21 mW): the flow's extraction holds 141.48 pF on 53,377 nets and sign-off's 133.11 pF on 53,365 nets, 6.3% less. On sign-off's own SPEF the step reads 111.856 mW, and its clock, sequential, combinational and macro groups are within 0.01 mW of sign-off's, so activity, clocks, libraries and macro estimates agree. The activity covers 219,565 of 219,570 pins; the five left out are output pins of ``mc_miss_addr``, whose cause was not looked into.

After the clock tree the step reads 0.55 mW under the routed layout, because the routed stage's hold cells (+0.34 mW), repair buffers (+0.23 mW) and logic (+0.22 mW) are not there yet and the estimated clock wires read 0.10 mW high. Trials are therefore compared with a baseline at the same stage.

Breakdown
---------

``scripts/power_classes.py`` classes sign-off's per-instance power of each Rev B (release 1.1 run) by the names that synthesis and the flow's scripts give, and fails on an instance that no class takes (seen once, on an added instance). Hold delay cells are classed by the endpoint at the end of their chain. The window column is the step's own power in the hit window, and its energy share is the window's part of the run's energy in that class.

.. list-table::
   :header-rows: 1
   :widths: 28 12 9 12 9 12 9 12 9

   * - Class
     - 1.06 GHz (mW)
     - share
     - window (mW)
     - energy
     - 1.15 GHz (mW)
     - share
     - window (mW)
     - energy
   * - Macro estimates of the limits
     - 48.000
     - 42.9%
     -
     -
     - 52.060
     - 42.9%
     -
     -
   * - Macros' own Liberty power
     - 41.655
     - 37.2%
     - 41.716
     - 49.1%
     - 45.092
     - 37.2%
     - 45.206
     - 49.2%
   * - Flops
     - 7.435
     - 6.6%
     - 7.422
     - 48.8%
     - 8.050
     - 6.6%
     - 8.047
     - 48.8%
   * - Repair buffers
     - 5.763
     - 5.2%
     - 5.387
     - 45.0%
     - 6.257
     - 5.2%
     - 6.026
     - 46.3%
   * - Logic
     - 4.420
     - 4.0%
     - 4.887
     - 52.8%
     - 4.561
     - 3.8%
     - 4.951
     - 51.8%
   * - Clock tree
     - 3.207
     - 2.9%
     - 3.212
     - 48.4%
     - 3.907
     - 3.2%
     - 3.881
     - 48.0%
   * - Port buffers
     - 0.544
     - 0.5%
     - 0.519
     - 45.8%
     - 0.583
     - 0.5%
     - 0.563
     - 46.3%
   * - Hold delay cells
     - 0.445
     - 0.4%
     - 0.466
     - 50.2%
     - 0.332
     - 0.3%
     - 0.287
     - 41.5%
   * - Port delay cells
     - 0.189
     - 0.2%
     - 0.250
     - 62.7%
     - 0.215
     - 0.2%
     - 0.284
     - 62.7%
   * - Spares
     - 0.115
     - 0.1%
     - 0.115
     - 49.1%
     - 0.165
     - 0.1%
     - 0.165
     - 49.1%
   * - Clock gates
     - 0.083
     - 0.1%
     - 0.071
     - 41.8%
     - 0.103
     - 0.1%
     - 0.093
     - 44.3%
   * - Scan cells, taps, decap, filler
     - 0.003
     - 0.0%
     -
     -
     - 0.003
     - 0.0%
     -
     -
   * - Total
     - 111.860
     -
     - 112.05 (step)
     - 48.99%
     - 121.328
     -
     - 121.57 (step)
     - 49.01%

The hit window is 49.07% of the workload run's time on both dies and draws the run's mean power within 0.2%, because the macros' Liberty power and the clock trees, over 40% of the total, run at the same rate in every phase of the run.

The largest finding is the second row. Besides the fixed estimates of the limits, sign-off counts the macros' own Liberty power, 41.7 mW, nearly all of it the internal power of their clock pins (1.345 pJ at each edge of a data macro's clock, whatever its enable). Each data macro reads about 3.0 mW, the check-bit and tag macros 3.0 mW each and each register file 5.8 mW. The cells, clock tree and wires of the design proper therefore draw 22.2 mW, not 63.9 mW, and a tenth of 63.9 mW would be 29% of them. The macros' clocks run ungated on the macro tree, so a gate on each macro's clock by its enable would remove most of that row by the same measure, since at most one data macro is accessed in a cycle. Whether the goal may count a saving in the macro views' clock-pin power, which the fixed estimates are meant to stand for, must be settled before the goal is set.

Within the classes, on the 1.06 GHz die (the 1.15 GHz die's in brackets):

* Macros: 8 x fakeram7_256x256 23.98 mW (25.96 mW), 2 x fakeregfile_64x64 11.68 mW (12.63 mW), 3.00 mW each for the check-bit and tag macros.
* Flops by unit: ``u_tag_pipe`` 2.80 mW, ``u_data_path`` 1.39, ``u_req_queue`` 1.37, ``u_rsp_buffer`` 0.86, ``u_miss_buffer`` 0.46, each other under 0.23 mW. In the window ``u_fill_buffer`` and ``u_miss_buffer`` fall to 2% and 18% of their energy.
* Flops by clock gate: ungated ``clk`` 1.14 mW (712 flops), ``u_req_queue.u_head_gate`` 0.74, ``u_tag_pipe.u_data_gate`` 0.62, the entry gates of ``u_req_queue`` 0.62 (2,331 flops), ``u_tag_pipe.u_t_data_gate`` 0.56, ungated ``ctl_clk`` 0.38.
* Clock tree: ``clk`` 1.35 mW, behind clock gates 1.19, the macro tree 0.45, ``ctl_clk`` 0.22.
* Repair buffers by the unit they feed: ``u_data_path`` 3.97 mW (4.38 mW) of 5.76 mW (6.26 mW), then ``u_miss_buffer`` 0.90 mW. This is the largest class of the design proper.
* Logic by unit: ``u_data_path`` 1.86 mW, top level 0.75, ``u_miss_buffer`` 0.64, ``u_tag_pipe`` 0.63, ``u_rsp_buffer`` 0.36.
* Wires against pins: internal power 50.97 mW (55.39 mW), switching 11.21 mW (12.16 mW), leakage 1.68 mW (1.71 mW). Switching outweighs internal power in the repair buffers (4.97 against 0.77 mW), the clock tree (1.91 against 1.29) and the logic (2.81 against 1.57). The flops (6.62 against 0.78) and the macros are mostly internal power.

Hold delay cells by the endpoint of their chain, followed through hold, port and repair buffers to its end (cells and mW):

=========================== ================ ================
Endpoint                    1.06 GHz Rev B   1.15 GHz Rev B
=========================== ================ ================
Other units' flops          2,194  0.257     2,125  0.226
Fill buffer                 1,245  0.051     1,011  0.040
Request queue entries       437    0.065     199    0.034
Tag macro                   341    0.026     293    0.021
Other logic                 320    0.039     221    0.004
Scan inputs                 297    0.005     233    0.003
Other macros                2      0.001     5      0.004
Port delay cells            332    0.189     330    0.215
=========================== ================ ================

The chains' endpoints class the cells differently from the closure record, which classed them by the endpoint that the repair named. 44 chains end at more than one kind of endpoint, and each is put with the first that applies in this order: scan inputs, request queue, fill buffer, other units, tag macro, other macros, output ports, other logic. The release layout has 332 port delay cells, one more than the closure record's 331. All internal hold delay cells together draw 0.445 mW, 0.4% of the total, so the hold-cell lever can yield little however it is taken.

Lever trials
------------

Each lever was tried alone on scratch builds of the 1.06 GHz die, judged after the clock tree by the power step and, where it came to a route, on the routed layout with the flow's SPEF. The levers of the tree, sizing and hold cells start from the released Rev A (its scratch build reproduced the release's netlist and every DEF byte for byte). The two gating trials are patches on a copy of the Rev B RTL, compared with that RTL built the same way. Synthesis of the Rev B RTL drops ``u_victim_select.victim_marked``, a net that the floorplan's check requires for the metal ECO, so those builds used a scratch settings file without that one name. Setup is the flow's worst slack at SS in function mode and hold its worst slack at FF, both at the stage named. The set-state loop is ``make loop-check`` on the routed layout (limit 120 ps).

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 11 11 10 10 10

   * - Trial
     - After tree (mW)
     - change
     - Routed (mW)
     - change
     - Setup (ps)
     - Hold (ps)
     - Loop (ps)
   * - Released Rev A (base)
     - 111.662
     -
     - 112.212
     -
     - 34.2
     - 8.9
     - 161.7
   * - p1 Clock tree: clock slew target 70 ps at SS
     - 111.259
     - -0.40
     - 111.640
     - -0.57
     - 40.0
     - 9.5
     - 165.6
   * - p2 Recovery and threshold swap by slack
     - 111.407
     - -0.26
     - 111.756
     - -0.46
     - 21.0
     - 8.9
     - 147.1
   * - p3 Hold repair of missed ends only, extracted estimates at global route
     - 111.618
     - -0.04
     - 111.779
     - -0.43
     - 66.5
     - 4.7
     - 178.4
   * - p1, p2 and p3 together
     - 111.183
     - -0.48
     - 111.196
     - -1.02
     - 20.9
     - 5.3
     - 137.0
   * - Rev B RTL built the same way (base of p4 and p5)
     - 111.620
     -
     - 112.202
     -
     - 37.3
     - 9.1
     - 163.5
   * - p4 Gating of ungated registers (RTL patch)
     - 110.940
     - -0.68
     - 111.380
     - -0.82
     - 30.2
     - 9.0
     - 164.5
   * - p5 Gating of each macro's clock by its enable (RTL patch)
     - 89.340
     - -22.28
     - 89.779
     - -22.42
     - 24.5
     - 9.2
     - not run

The classes that the levers move, by ``scripts/power_classes.py`` on the step's per-instance power (mW). For p1 to p3 on the routed layouts:

=========================== ======== ======== ======== ======== =============
Class                       base     p1       p2       p3       p1, p2, p3
=========================== ======== ======== ======== ======== =============
Clock tree                  3.258    2.980    3.262    3.254    2.985
Hold delay cells            0.455    0.280    0.466    0.104    0.040
Logic                       10.975   10.853   10.509   10.899   10.641
Cell leakage                0.138    0.128    0.101    0.133    0.096
Hold delay cells (count)    4,836    3,654    4,994    1,351    885
SLVT cells (count)          5,789    4,831    1,836    5,508    1,498
=========================== ======== ======== ======== ======== =============

For p4 and p5 after the clock tree, as changes against the Rev B RTL's build:

=========================== ================= =================
Class                       p4                p5
=========================== ================= =================
Macros' Liberty power       +0.10             -21.96 (data macros -20.47)
Clock tree                  +0.37             -0.22
Clock gates                 +0.03 (11 gates)  +0.11 (14 gates)
Flops                       -0.90             not moved
Logic                       about -0.27       not moved
=========================== ================= =================

In p4 the flops' saving is ``u_tag_pipe`` 0.39, ``u_ctl_regs`` 0.21, ``u_persist_policy`` 0.15 and ``u_data_path`` 0.14 mW, and the logic change lies partly in units that the patch does not touch, so it is taken as the placement's and repair's spread.

Every routed trial has 0 router violations and clean electrical reports. Each figure is a single build, and a repair or tree drawn again moves the total by about 0.2 mW, so differences under that are not resolved.

Clock tree. Raising the tree's slew target from 55 to about 70 ps at SS cuts the leaf buffers, mostly in the ungated part of ``clk`` (1.42 to 1.22 mW), and routed it also removed 1,182 hold cells. The tree builder is not stable under this setting: one picosecond of target moves the buffer count by up to 30% and the power by 0.25 mW. Five draws at 68 to 72 ps averaged 111.32 mW after the tree, against 111.89 mW for four draws at 54 to 57 ps, and the released tree (824 buffers) is a good draw. The routed clock slew at TT was 40.7 ps against sign-off's 60 ps. Gates moved to the centre of their flops, the placer's alignment of registers by clock and smaller leaf buffers each gave nothing or cost power, and one placement cluster per gate halved the clock wire but added 5.9 mW of logic, because the entries' data buses then span the clusters.

Sizing and threshold. A swap of SLVT cells to LVT by slack (3,919 moved, 325 kept, none left under 20 ps) and the repair's power recovery together gave 0.26 mW after the tree and 0.46 mW routed, and took the routed loop from 161.7 to 147.1 ps. Only 11% of the cells are SLVT and the cells' leakage at TT and 25 C is 0.13 mW in all, so most of the yield is SLVT's higher internal power. Recovery's sizing moves were all taken back, and its removed buffers added 413 hold cells.

Hold delay cells. Two causes hold most of the internal cells. The repair pads every end below its margin far past it (255 ends took 2,765 cells in one round at global route, and the release layout's chains leave 20 to 40 ps of slack), and the wire estimate at global route reads 39.6 ps of skew where extraction reads 25.8 and a macro lead of 27 ps where extraction reads 45. Repairing only missed ends with the extraction rules read at global route took the routed hold cells from 4,836 to 1,351 and hold at FF from 8.9 to 4.7 ps, 0.7 ps over the repair's own margin. About 620 of the rest sit behind the fill and crossbar data inputs, whose minimum delay is 0 against late-derated capture clocks, 197 cover the tag macro's 50 ps hold against a 14 ps lead over its word register, and the rest cover about 40 ps of skew between gated groups. All hold cells together draw 0.455 mW, which bounds this lever.

Gating of ungated registers. Eleven new gates cover the control registers (the control reset is in the enable), the control read data, the window copies, the injection position, the T address and payload fields, the forward register, the D payload, evict and miss addresses, and the partial-write holds. The control-clock half saved 0.59 mW and the core-clock half 0.41 mW when each was built alone, but with both the tree builder chose a deeper tree with 482 more buffers (+0.37 mW). In the hit window the T and D fields save nothing, since every stage is valid there, and the forward register and the addresses of evicts and misses give the window's 0.77 mW. The testbench passed on the patched RTL, the mutation runs drew no mutant in new code, and a side-by-side run of the patched and unpatched RTL compared every output in 50 runs without a difference.

Gating of the macros' clocks. A gate on each macro clock (the read and write clocks of each register file apart), enabled by the macro's enable computed in the cycle before the edge, removes 20.5 mW from the eight data macros, since the workload accesses ways 0 to 3 only and at most one data macro a cycle. The check-bit, tag and register-file macros gain little (0.4 to 0.6 mW each), because they are accessed in nearly every cycle. The flow's clock-tree stage needed two changes in a scratch copy: a gate that drives only macro clock pins takes their place on the macro tree, and each gate is placed at its macro's clock pin before that tree is built (left where placement put them, up to 189 um away, the gates' clocks slewed 445 ps). The macro lead rose to 60.6 to 65.6 ps routed, and the tightest gate enable, the register files' read enable from the replay head, kept 41.7 ps. Nearly all of the yield is the clock-pin power of the kit's macro views, which sign-off counts beside the fixed estimates (see Breakdown).

On the bench's random-traffic run (``+test=random +seed=1``), by the same step after the clock tree, Rev B reads 109.98 mW, the register gating trial 109.10 mW and the macro clock gating trial 81.73 mW (routed, 110.85 and 109.71 mW for the first two). These are reported, not judged.

Sum and limits
--------------

The tree, sizing and hold-cell levers gave 1.45 mW routed one at a time and 1.02 mW together, because the tree change already removes hold cells and the swap finds less on the new tree. With the register gating, which was not combined with them, the levers of the plan come to about 1.8 mW, under a third of the 6.4 mW aimed at. The design proper draws 22.2 mW, and its largest parts are the flops' clock pins (7.6 mW) and the repair buffers on the data path (4.0 mW of 5.8 mW), which no lever tried here reaches. Gating the macros' clocks yields 22.4 mW routed, more than three times the aim, but it is taken from the macro views' clock-pin power, which the fixed estimates of the limits are meant to stand for. The goal on ``power_mw`` can therefore not be set from these trials until it is settled whether a saving in the macro views counts. Not run on any trial layout: sign-off, equivalence, gate-level runs, scan shift, IR drop and the 1.15 GHz die. The trials' patches, settings and scratch copies of stage scripts were kept outside the repository, so ``make`` does not rebuild them; a stepping that takes a lever up writes it into the flow and the RTL patch anew.
