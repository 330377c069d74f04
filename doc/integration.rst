Integration notes
=================

The slice is delivered as a hard block, ``l2_slice``, for placement beside its miss controller, which fills the notch at the north-east corner of the L. Its ports, registers and protocols are given in the interface specification (``doc/interface.rst``).

Clocks and resets
-----------------

``ctl_clk`` must be ``clk`` divided by two with rising edges aligned at the block's pins, because paths between the two domains are timed as synchronous and carry no synchronizer. Both clocks enter on the south edge. The control port's budgets count from ``ctl_clk``.

``rst_n`` must reset the whole core clock domain of the L2 partition, the crossbar port and the miss controller included, so that no transfer from before a core reset is answered after it. ``ctl_rst_n`` must reset the AXI4-Lite master's interface with the slice. Each reset must be held low for at least four ``ctl_clk`` cycles. Both are asserted asynchronously, and every valid and ready output of the reset domain falls as soon as its reset asserts.

The miss controller must take miss and evict entries without waiting for a fill to be accepted, and the crossbar must take responses without waiting for a new request to be accepted. Otherwise the two can deadlock.

Port budgets
------------

========================== ================= =============================================
Interface                  External delay    Reference
========================== ================= =============================================
Crossbar (``xbar_*``)      425 ps in and out mean arrival of ``clk`` at the port registers
Miss controller (``mc_*``) 330 ps in and out mean arrival of ``clk`` at the port registers
AXI4-Lite (``axil_*``)     940 ps in and out mean arrival of ``ctl_clk`` at its registers
Scan and test, shift mode  3 ns              10 ns clocks
========================== ================= =============================================

Every input is timed with a BUFx4_ASAP7_75t_L driver and every output with a 5 fF load.

SRAM power estimates
--------------------

The macro views carry no power figures, so static IR drop is analysed with these estimates, which the chip's power budget should also use:

=================== ======== =============== ===========
Macro               Count    Each (mW)       Total (mW)
=================== ======== =============== ===========
fakeram7_256x256    8        5.0             40.0
fakeram7_2048x39    1        3.0             3.0
fakeram7_64x256     1        3.0             3.0
fakeregfile_64x64   2        1.0             2.0
Total               12                       48.0
=================== ======== =============== ===========

Power and routing
-----------------

Signals use M2 to M7. M8 and M9 carry power, and the M9 straps are the block's supply pins. The static IR-drop limit of 3% per rail is the block's share, measured from its M9 pins to its cells with the pins held at the supply. The chip's grid adds its own drop from the bumps to those pins, so the chip must land its upper grid on every M9 strap of the block and keep its own share within what remains of the chip's budget.

Views
-----

The hand-off holds the GDS, the netlist, the LEF abstract, Liberty views at the slow and fast corners, the SPEF of each corner and the SDC of each mode, each built by ``make`` from the committed sources. They are produced once the layout is routed and are not yet available.
