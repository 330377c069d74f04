Runs
====

Each row is one run of the flow at SS in function mode, with ideal clocks before the clock tree. Slack figures are in ps. A dash means the stage was not reached. The records below the table explain the runs that decided something.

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

Records
-------

* ``trial_netlist.rst``: the trial netlist from first synthesis to placement (runs t1 to t4).
