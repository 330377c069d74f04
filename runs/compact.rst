Compact die
===========

``l2_slice_compact`` builds Rev C's RTL on a core of 5,165 sites (278.910 um) with the notch and height of the 1.06 GHz die. Its RTL, synthesized netlist and constraints are Rev C's: synthesis of the compact level gave the netlist of release 1.2's Rev C byte for byte (SHA-256 024a4d62...). This record covers the study of Rev C's layout, the floorplan trials at global route, the routed runs cz1 to cz4 and the final layout's sign-off. Every trial ran ``make global_route`` and the power step after the tree (``make power POWER_DB=.../cts.odb``) with 4 threads from a settings file that sources the compact die's, each a single build, and ``make route-study`` on its global route. The compact die's layout is pinned at 4 threads in the Makefile, because the trials showed the placer and the tree builder reaching other results with another count, and the flow at commit b064ace reproduced trial cx21's placement and global route byte for byte.

Study of Rev C's layout
-----------------------

``make route-study`` on release 1.2's Rev C global route (rebuilt byte for byte in release 1.2's run) reads the router's capacity and usage of each gcell and the guides of each net. Its overflow sums to the router's 1,215 tracks on every layer. Usage counts the router's reserve, so an empty area reads about a third.

========================== ============== ====================== =========
Area                       Overflow H / V Usage H / V            Density
========================== ============== ====================== =========
West column (89.5 um)      55 / 3         50.0% / 47.7%          26.8%
Its 10 um at the check-bit 55 / 3         54.5% / 69.3%          23.5%
macro's west edge
West channel               1 / 0          53.3% / 51.1%          3.3%
East channel               0 / 0          49.2% / 46.6%          2.5%
Array, channels included   106 / 0        78.4% / 59.6%          2.9%
Gap under the notch        916 / 4        99.2% / 52.5%          32.7%
Miss strip                 1 / 0          73.4% / 44.9%          32.4%
Elbow                      0 / 0          61.8% / 52.1%          48.0%
Set-state cluster          0 / 0          55.6% / 47.3%          17.0%
Check-bit macro            90 / 0         95.0% / 65.6%          -
Above the check-bit macro  40 / 0         92.0% / 52.7%          35.0%
========================== ============== ====================== =========

The buses that take the most tracks across each area, in tracks side by side:

* Gap under the notch, horizontal (1,387 tracks, 1,376 used): the data path's buses into the miss buffer's entries 141 and their repair buffers 94, the miss buffer's own wires 97, ``mc_miss_data`` 69, and each channel's copy of the write data 60 and 59.
* The check-bit macro's west edge, horizontal: the write data of channel 0 208 and of channel 1 200, beside 211 of buffered buses into the write-back, miss and response buffers.
* West column, vertical (5,747 tracks, 914 wires): the data path's own wires 109, the response buffer 57 and ``xbar_rsp_data`` 43.
* Channels, vertical: each channel's write data (94 and 81) and the read data of its two lower macros (72 to 86).
* Elbow, vertical: ``mc_fill_data`` into the fill buffer 179, the tag pipe 94, ``xbar_req_data`` into the request queue 64.

Both channels' copies of the write data are made by 256 gates each, at x 80 to 87 um and y 146 to 168 um, so 15.7 um of the die's width holds both, and the same 256 nets feed both sets.

=============== ========== ============== ===== ========================= ===============================
Area            Width (um) Left for wires Wires Width needed, average     Width needed, busiest row (um)
                                                (um)
=============== ========== ============== ===== ========================= ===============================
West column     89.47      3,917          914   20.9                      40.1 (y 165.6)
West channel    30.01      1,312          363   8.3                       14.3 (y 85.2)
East channel    30.01      1,333          295   6.6                       12.5 (y 73.2)
=============== ========== ============== ===== ========================= ===============================

.. image:: ../doc/images/l2_slice_revc_congestion.png
   :alt: congestion map of Rev C at global route
   :width: 420

So the width is routing, not cells, and neither the column's nor the channels' vertical tracks bind it: the overflow lies where the east-west buses meet the array's top, in the gap, over and beside the check-bit macro. The outline therefore keeps the array, the channels and the check-bit macro and takes the width out of the west column and the arm, and the floorplan takes the write data off the array's top.

Floorplan trials at global route
--------------------------------

Overflow is in tracks over the router's reserve, by the route study's areas (the check-bit macro with the area above it), setup and hold are the flow's figures at SS and FF after the global route stage's repairs, and power is the power step's after the tree, with placement wires. cx0 to cx7 are on the aim's core (271.836 um), the rest on the goal's (278.910 um). No trial had an edge short of tracks.

===== ============================================ ======== ===== ===== ======= ========= ===== ====== ====== ========
Run   Change and reason                            Overflow Gap   Miss  West    Check-bit Array Setup  Hold   Power
                                                                  strip column  macro                  (FF)   (mW)
===== ============================================ ======== ===== ===== ======= ========= ===== ====== ====== ========
cx0   aim, register files at the arm's west side,  235      69    32    48      35        48    +7.3   +2.5   108.89
      each channel's copy gates in its channel
cx1   as cx0, the copy gates where the placer      1,585    1,072 1     118     220       147   -1.1   +6.1   108.50
      puts them (Rev C's)
cx2   the copy gates in a band along the check-bit 1,149    931   5     29      41        106   +10.7  +7.3   108.78
      macro's west edge
cx3   both channels' copy gates in the west        384      272   11    33      15        47    +3.9   +3.6   108.43
      channel
cx4   cx0 and the gap at most 20% full             218      125   36    7       3         44    +7.9   +6.7   109.31
cx5   cx3 and the gap at most 20% full             204      21    46    26      6         76    +5.7   +7.6   108.26
cx6   cx5, channel 1's copies low in the channel   308      6     0     15      3         282   +7.8   +5.9   109.06
cx7   cx5, blockage over two columns               1,335    558   232   171     62        189   -3.4   +5.3   109.22
cx8   cx5 on the goal's core                       182      21    19    52      28        30    +4.5   +5.0   108.27
cx9   cx8, density 55%                             117      12    6     26      24        22    +7.2   +4.8   108.95
cx10  cx8, gap at most 5% full                     221      17    69    55      17        33    -1.4   +4.1   108.92
cx11  cx9, gap at most 5% full                     187      15    43    37      12        47    +7.8   +1.9   109.17
cx12  cx9, 26 um channels                          242      10    125   11      12        52    +15.2  +7.5   108.57
cx14  cx9, 22 um channels                          1,417    104   733   12      34        178   -5.3   +1.6   108.38
cx15  cx9, routes filled to 90% at most            95       14    21    8       10        35    +4.4   +4.6   109.08
cx16  cx9, the miss region without the passage     1,602    376   640   89      90        320   +5.4   +5.6   108.57
cx17  cx8, routes filled to 90% at most            120      22    22    6       7         34    -3.9   +5.9   108.64
cx15a cx15, tree leaves within 60 um               109      16    26    8       16        34    +5.9   +3.8   108.41
cx18  cx15a, routes filled to 85% at most          105      8     11    12      19        29    +4.6   +7.0   109.50
cx21  cx18, tree leaves within 50 um (cz1)         82       3     9     9       16        24    +11.4  +5.0   108.92
cx22  cx18, tree leaves within 70 um               119      12    14    15      24        32    -7.3   +7.3   108.95
cx23  cx18, the tree builder's own leaves          109      9     11    13      19        35    +1.9   +6.8   109.02
ew18  cz1, register files 18 um from the edge      149      15    23    26      21        45    +12.8  +5.7   109.29
ew14  cz1, register files 14 um from the edge      92       9     21    4       7         42    +9.3   +6.0   108.61
===== ============================================ ======== ===== ===== ======= ========= ===== ====== ====== ========

cx19 and cx20 (cx15a and cx18 with 100 rounds of the router's congestion repair in place of 50) gave the same overflow as without them, 109 and 105, so the router was not short of rounds. cx15b and cx15c (leaves within 100 um, or 30 sinks a leaf) gave 123 and 172 tracks. cd45, cd55 and cd65 (cz1's settings with leaves within 45, 55 and 65 um) gave 128, 148 and 137 tracks and 108.57, 109.07 and 109.50 mW.

Causes and fixes, in the order found:

* **The copies side by side (cx1, cx2).** With the copy gates beside their source, as in Rev C, both copies of every bit run east over the array's top rows and through the gap, and the gap overflows by about a thousand tracks on the narrower die as on Rev C. A band along the check-bit macro's west edge (cx2) did not spread them down the macro: the gates stayed beside their source at the array's top.
* **The copies in the channels (cx0, cx3).** In its own channel each copy takes the gap's write data down to one wire a bit, and the overflow fell to 235. But the shared write data, which changes on every access, then runs on to the east channel: the power step read 0.8 mW more in the data path's gates and their buffers than cx1 (4.11 against 3.28 mW). With both channels' gates in the west channel (cx3), only channel 1's copy, which holds still but for a write to its ways, crosses to the east channel, and in cx8, with the gates there, the data path's gates and buffers came within 0.3 mW of cx1's and, routed, within 0.02 mW of Rev C's own (below). Run o1 put the gates there on Rev C's outline and missed setup by 5.3 ps at global route from ``u_data_path.armed_word[1]`` to the write data of the far macros. On the compact outline the source stands 24 um nearer the array, and every trial with the gates in the west channel met setup at global route (cx3 +3.9 ps, cx5 +5.7 ps). The same path is the worst into a data macro's write data in cz2's sign-off, at +49.0 ps (``armed_word[1]`` to ``u_data_ram_5`` ``wd_in[95]``).
* **The gap's own cells (cx4, cx5, cx10, cx11).** The miss buffer's cells filled the gap. At most 20% full it cleared (272 to 21 tracks from cx3 to cx5); at most 5% full the miss buffer's cells moved into the strip and the column beside it, and the overflow rose again (cx10, cx11). The blockage takes the gap's cells and leaves its tracks to the buses, while the copies' place takes away the cause that Rev C's gap overflow had.
* **The west column (cx8, cx9, cx15, cx18).** On the goal's core the column has 7 um more. Spreading its clusters (density 55%, cx9) and keeping the routes under 90% and then 85% of capacity where the placer swells cells (cx15, cx18) took the overflow from 182 to about 100.
* **Narrower channels (cx12, cx14).** The notch keeps its width from the east edge, so narrower channels move the array's west columns east under the notch's corner, and the gap moves over another part of the array: 242 and 1,417 tracks. The channels stay 30 um wide.
* **The miss buffer's passage (cx16).** Without the passage above the check-bit macro the miss buffer's cells crowded the strip (640 tracks there), as they had on the released die.
* **The clock tree (cx15a to cx23, cd45 to cd65).** Spread placement left the tree builder up to 172 leaves of ten sinks or fewer (32 on the denser cx8), 882 to 1,052 buffers against 532 to 792, and up to 0.7 mW more in the tree. Bounding a leaf's span changes the tree, and the tree's buffers change the global route: the overflow of one placement ran from 82 to 148 tracks over six leaf spans (45 to 70 um) and the tree builder's own. The tree builder's result is not a smooth function of its settings (Rev C's record found the same over its slew targets), so these are draws and are recorded as such. cx21 (leaves within 50 um) had the least overflow and the best setup.
* **The register files' place (ew14, ew18).** At 8 um from the west edge the register files, which block M1 to M4, leave the crossbar's request pins from 212 to 272 um only that much room to turn. ew14 and ew18 gave them 14 and 18 um. The request queue's repair buffers did not change (0.345 against 0.334 mW in sign-off), so that was not a cause, but ew14's tree came out 0.4 mW smaller in sign-off (2.82 against 3.21 mW), with 92 tracks of overflow.

Routed runs
-----------

Each routed run is ``make route LEVEL=l2_slice_compact`` (synthesis to GDS in 3 min 14 s to 3 min 55 s on 4 threads) with the flow of its commit. Every one routed with 0 violations in detailed routing and in the repair on the routed layout. cz2 to cz4 share one detailed route byte for byte and differ in the repair on the routed layout.

===== ============================================ ========== ============== ============== ==========
Run   Settings                                     Overflow   Sign-off setup Sign-off hold  Power
                                                   (tracks)   at SS (ps)     at FF (ps)     (mW)
===== ============================================ ========== ============== ============== ==========
cz1   cx21: register files at 8 um, leaves within  82         +25.5          +5.0           108.69
      50 um (commit b064ace)
cz2   ew14: register files at 14 um                92         +32.3          +5.7           108.26
cz3   cz2, the repair's hold margin 10 ps          92         +32.3          +5.7           108.27
      (commit edbaf47)
cz4   cz2, paths between the clocks padded by 8 ps 92         +15.1          +6.8           108.26
      more (commit d990809)
===== ============================================ ========== ============== ============== ==========

cz1's whole sign-off (27 min 51 s) failed only on the power goal (108.69 against 108.6 mW) and on the record, which the compact level had not written yet. cz2 was judged by ``signoff run --only power`` and ``--only slack,electrical`` on a scratch configuration that names its files: 108.26 mW, and a worst hold of 5.7 ps on one control path (``u_ctl_regs.window_enable[2]`` to ``u_tag_pipe.t_qualify``), under the 6 ps that Rev C's record keeps for the chip's flat timing; every other end kept 6.8 ps or more.

cz3 gave the repair a hold margin of 10 ps in place of Rev C's 8, on the reading that the repair's timing and sign-off's differ by the 2.4 ps between the repair's worst end and sign-off's. Its whole sign-off passed (``SIGNOFF PASS``, 28 checks) with the same 5.7 ps on the same path: the repair had added 265 hold cells in place of 69, none on that path. Timed alone at FF on the final database, as sign-off times it, the path read 11.9 ps in the flow: the launch on ``ctl_clk`` through its delay chain and gated tree, the capture on ``clk``, and 6.2 ps between the two timings on this crossing, where the repair's worst end within ``clk`` differed by 2.4 ps. cz4 keeps Rev C's margin of 8 ps and raises the hold uncertainty between ``ctl_clk`` and ``clk`` by 8 ps for the repair alone, so the repair pads the crossing paths: it added 70 hold cells, one on that path's end, where the flow now reads 22.0 ps. The cell costs the path's setup 12 ps: the latest path into ``t_qualify`` (from ``u_tag_pipe.u_evict.valid[1]``, 27 levels) keeps 5.2 ps in the flow's final timing, against 25.4 ps for the worst path before.

The final layout is cz4's.

Global route of the final layout
--------------------------------

The route study of cz4's global route against Rev C's (overflow in tracks, horizontal and vertical together; usage of horizontal tracks; placement density):

========================== ================ ================ ================ ================ ========= =========
Area                       Overflow, Rev C  Overflow, cz4    Usage H, Rev C   Usage H, cz4     Density,  Density,
                                                                                               Rev C     cz4
========================== ================ ================ ================ ================ ========= =========
West column                58               4                50.0%            53.6%            26.8%     37.0%
West channel               1                5                53.3%            54.0%            3.3%      4.5%
East channel               0                0                49.2%            47.7%            2.5%      2.5%
Array, channels included   106              42               78.4%            78.0%            2.9%      3.4%
Gap under the notch        920              9                99.2%            84.6%            32.7%     9.6%
Miss strip                 1                21               73.4%            74.9%            32.4%     35.9%
Elbow                      0                0                61.8%            58.9%            48.0%     45.3%
Set-state cluster          0                0                55.6%            61.5%            17.0%     28.9%
Check-bit macro            90               7                95.0%            93.2%            -         -
Above the check-bit macro  40               9                92.0%            87.2%            35.0%     38.3%
Die                        1,215            92               67.9%            70.5%            20.4%     24.3%
========================== ================ ================ ================ ================ ========= =========

No edge was short of tracks. Of the 92 tracks left, 54 are on M6, most at the top of the west channel's two edges (y 152 to 168 um) and some at the array's south end beside the check-bit macro, where the way mux's outputs run west, and 37 on M2 and M4 in the miss strip above the west channel and in the gap. Detailed routing cleared them.

.. image:: ../doc/images/l2_slice_compact_congestion.png
   :alt: congestion map of the compact die at global route
   :width: 420

Power by class
--------------

By ``scripts/power_classes.py`` on each run's sign-off instance file, in mW. Rev C is run c5 as release 1.2 rebuilt it.

======================================= ========= ========= =========
Class                                   Rev C, c5 cz1       cz4
======================================= ========= ========= =========
Clock tree                              2.798     3.213     2.816
  behind clock gates                    1.384     1.718     1.378
  from ``clk``                          0.954     1.052     0.990
  macro tree                            0.394     0.384     0.385
Clock gates                             0.118     0.128     0.142
Flops                                   6.960     6.900     6.874
Hold delay cells                        0.082     0.045     0.057
Port delay cells                        0.203     0.142     0.142
Port buffers                            0.542     0.482     0.482
Repair buffers                          3.713     3.326     3.358
  feeding the data path                 2.163     1.527     1.502
  feeding the miss buffer               0.708     0.810     0.784
  feeding the request queue             0.140     0.334     0.345
Logic                                   4.006     4.632     4.548
  of the data path                      1.565     2.231     2.246
Spares and scan cells                   0.122     0.117     0.126
Macros (views)                          41.762    41.707    41.716
Total with the fixed estimates          108.31    108.69    108.26
======================================= ========= ========= =========

The data path's gates and their repair buffers together take 3.73 mW in Rev C and 3.75 mW in cz4: the shared write data now runs to the west channel and its gates grew, while channel 1's copy and its buffers hold still over the longer way. The miss buffer's and the request queue's buffers take 0.28 mW more, the flops and port cells 0.15 mW less, and cz1's tree 0.42 mW more than Rev C's, where cz4's is within 0.02 mW of it. The shorter die took nothing off on balance: the west column lost width, not wire.

Sign-off of the final layout
----------------------------

``signoff run signoff/l2_slice_compact.toml --record`` on cz4's layout (36 min 57 s on 8 cores beside a CI run):

.. code-block:: text

   signoff 1.6d: l2_slice_compact (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  crossings    6 of 6 items passed, 130 s
   PASS  bench        16 of 16 items passed, 348 s
   PASS  macros       19 of 19 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  electrical   13 of 13 items passed, 365 s
   PASS  corners      11 of 11 items passed, 367 s
   PASS  slack        42 of 42 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  rtl          7 of 7 items passed, 549 s
   PASS  routing      6 of 6 items passed, 847 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  gatesim      24 of 24 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  exceptions   3 of 3 items passed, 2208 s
   PASS  constrained  19 of 19 items passed, 2209 s
   PASS  clocks       16 of 16 items passed, 2209 s
   PASS  sdc          21 of 21 items passed, 2210 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_hit_gbps=33.934 bench_read_hit_cycles=6 synth_cells=36752 die_area_um2=79990
     core_area_um2=77565 cell_area_um2=8659.6 wire_length_um=8.7098e+05 power_mw=108.26 period_ns=0.943
     setup_slack_ns=0.015088 hold_slack_ns=0.006818 timed_endpoints=61645 exceptions=10
     excepted_endpoints=1927 max_delays_ns=12.829
   SIGNOFF PASS l2_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff`` on the same layout:

=================================== ==========================================================
Check                               Result
=================================== ==========================================================
Floorplan and scan                  0 faults, utilization 59.8% of the L's core (band 56 to 66%), 8 chains of 1,730 to 1,731 flops
SLVT share                          3.2% of 48,264 cells (limit 28%)
Spares                              3.54% of the cell area in 91 clusters (least 2%)
Scan shift                          passes through 8 chains, 13,846 flops, 3,717 cycles
Four-state reset                    passes, 17 outputs known for 400 cycles (Rev C's RTL)
Set-state loop                      +52.7 ps at SS (a setup path, at least 0), and its self-test passes
Sources are Rev C's                 0 faults over 37 files, and its self-test fails a design
                                    file that names the unpatched data path, as it must
=================================== ==========================================================

The RTL and testbench files of the compact die are Rev C's: ``make same-sources`` prints the same SHA-256 digest for each of the 37 files that either design file names, and the two design files have the same entries. CI's function step of ``l2_slice_revc`` serves both, and each configuration's sign-off in ``make signoff`` runs the testbench, coverage and mutants on its own build: cz4's found coverage at 100% of lines and branches and 30 of 30 mutants and 19 of 20 control mutants caught, the survivor being the clock-gate enable of the T data register stuck at 1, as on every configuration.

Worst paths
-----------

The five worst setup paths at SS in function mode and hold paths at FF, from cz4's sign-off:

====== ========== ======================================================= ==================================================
Check  Slack (ps) Start                                                   End
====== ========== ======================================================= ==================================================
setup  +15.1      ``u_tag_pipe.u_evict.valid[1]``                         ``u_tag_pipe.t_qualify``
setup  +32.3      ``u_tag_pipe.t_forward[0]``                             ``u_victim_select.count[6]``
setup  +33.3      ``u_tag_pipe.t_forward[0]``                             ``u_victim_select.count[8]``
setup  +35.2      ``u_tag_pipe.t_forward[0]``                             enable of ``u_tag_pipe.u_evict.g_job[0].u_gate``
setup  +39.3      ``xbar_rsp_ready``                                      enable of ``u_rsp_buffer.u_entries.g_entry[0].u_gate``
hold   +6.8       ``u_tag_pipe.u_evict.g_job[0].stored[351]``             ``u_tag_pipe.t_evict_tag[32]``
hold   +7.3       ``u_tag_pipe.u_evict.g_job[1].stored[346]``             ``u_tag_pipe.t_evict_tag[27]``
hold   +7.5       ``u_fill_buffer.u_entries.head_data[262]``              ``u_tag_pipe.t_id[4]``
hold   +7.6       ``u_tag_pipe.u_evict.g_job[1].stored[349]``             ``u_tag_pipe.t_evict_tag[30]``
hold   +7.7       ``u_miss_buffer.u_entries.g_entry[4].stored[27]``       scan input of ``g_entry[4].stored[271]``
====== ========== ======================================================= ==================================================

The worst setup path ends at ``t_qualify``, behind the hold cell that cz4's repair put there for the crossing path from ``window_enable[2]``; the next are the forward register's paths into the victim count and an evict job's gate, as on Rev C. The set-state loop's own check reads +52.7 ps at SS, against Rev C's 44.0 ps.

Hand-off
--------

``make handoff handoff-check REVISIONS="l2_slice l2_slice_compact"`` on cz4's layout, with release 1.2's views of ``l2_slice`` beside it, passed: the compact die's pin order equals the 1.06 GHz die's, the compact die is the reference of its own outline, and its FF model is faster than its SS model. A copy of its pin file with two pins swapped failed the check (``pin order differs from l2_slice's``), as it must. The check had also passed on cz3's layout.

CI
--

``.ci/run`` on commit d990809 ran twice, each time on a clean clone with an empty build link and ``env -i`` with an empty home folder, and passed its 14 steps both times: in 16 min 28 s (988 s) with the machine to itself, and in 19 min 55 s (1,195 s) on 7 of its 15 cores (``taskset -c 8-14``) while cz4's sign-off held the other 8. So CI keeps its 20-minute aim on a machine of its own and, narrowly, beside a sign-off. The steps with the machine to itself, in s:

=================================== ===== ===================================== =====
Step                                Time  Step                                  Time
=================================== ===== ===================================== =====
ci-function (1.06 GHz die)          271   ci-proof (Rev C)                      39
ci-reset (1.06 GHz die)             2     ci-sources (compact die)              1
ci-synth-early (1.06 GHz die)       77    ci-flow (compact die)                 39
ci-synth-early (1.15 GHz die)       66    ci-equivalence (compact die)          12
ci-function (Rev C)                 270   ci-early (compact die)                138
ci-reset (Rev C)                    2     ci-floorplan (compact die)            4
ci-synth-early (Rev C)              60    ci-scan (compact die)                 6
=================================== ===== ===================================== =====

Rev C's layout steps (flow, equivalence, early sign-off, floorplan, scan) are cut, as the other released dies' were, and its synthesized netlist gets the early sign-off. The compact die's layout steps, synthesis to placement with its checks, take 3 min 20 s, because its layout runs in minutes.

Not run or not checked
----------------------

* Release 1.3 was run after this record was written (``release_1_3.rst``): on a clean checkout of commit 04200f5 it rebuilt the compact die's layout byte for byte as cz4's, found cz4's 17 recorded figures again (SIGNOFF PASS, 29 checks), and rebuilt release 1.2's five layouts byte for byte. Before it, the released layouts had been checked apart from it, in the session's build (not a clean checkout): ``make route THREADS=8`` for ``l2_slice``, ``l2_slice_fast`` and ``l2_slice_revc`` and ``make revb THREADS=8`` for both dies, with the flow of commit 190068d, gave synthesized netlists, final netlists and DEF files equal byte for byte to release 1.2's release run for all five layouts, and the floorplan check read those five final layouts with their own settings with 0 faults.
* The trials are single builds, and the tree builder's results move the power after the tree by up to 0.7 mW and the overflow by up to 66 tracks between settings a few microns apart, so cz4's figures are one draw of a chaotic step, recorded as such.
* The testbench is locked as released, so the compact die adds no case to it. It has no case that a layout could fail and Rev C's could not, and Rev C's two missing cases (a control reset alone after a window write, a read of a gated register while its gate is closed) apply to the compact die alike.
* The crossing paths between ``ctl_clk`` and ``clk`` read 6.2 ps more hold in the repair's timing than in sign-off on the path measured; the cause of that difference was not traced, and the repair pads those paths by 8 ps on the compact die alone.
* The aim's outline (271.836 um) was not routed: its best global route left 204 tracks.
