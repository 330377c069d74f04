L2 cache slice interface
========================

The slice has five interfaces: crossbar request and response on the west edge, miss and fill to the miss controller on the two edges of the notch, and a 32-bit AXI4-Lite control port on the south edge. All but the control port are valid/ready channels, on which a transfer takes place at a rising edge of ``clk`` where valid and ready are both high. Once valid is high, it stays high and the payload stays unchanged until the transfer, unless the sender's domain is reset. Ready may depend on nothing but state.

Clocks, resets and test
-----------------------

===================== ===== =============================================================================================================================
Port                  Dir   Function
===================== ===== =============================================================================================================================
clk                   in    Core clock: 1.06 GHz in function mode, 10 ns in shift mode
ctl_clk               in    Control clock: in function mode ``clk`` divided by two outside, rising edges aligned; in shift mode the same clock as ``clk``
rst_n                 in    Core domain reset, active low, asynchronous assertion
ctl_rst_n             in    Control domain reset, active low, asynchronous assertion
scan_mode             in    Test mode: bypasses the reset synchronizers and enables ``scan_out``
scan_en               in    Scan shift enable, also the test enable of every clock gate
scan_in[7:0]          in    Scan chain inputs
scan_out[7:0]         out   Scan chain outputs, low when ``scan_mode`` is low
===================== ===== =============================================================================================================================

Each reset must be held low for at least four ``ctl_clk`` cycles. What each reset does alone is given in the specification (``doc/specification.rst``, Clocks and resets). While a domain's reset is asserted, and for two edges of its clock after release, every valid and ready output of that domain is low. ``xbar_req_ready`` and ``mc_fill_ready`` then stay low for the 64-cycle clearing walk, so the first request and the first fill can be accepted at the 68th rising edge of ``clk`` after ``rst_n`` rises.

Crossbar request
----------------

===================== ===== ===================================================
Port                  Dir   Function
===================== ===== ===================================================
xbar_req_valid        in    Request valid
xbar_req_ready        out   Request accepted at this edge when valid is high
xbar_req_write        in    1 for a write, 0 for a read
xbar_req_addr[39:0]   in    Byte address; bits 4:0 are ignored
xbar_req_data[255:0]  in    Write data, byte b in bits 8b+7:8b
xbar_req_mask[31:0]   in    Byte mask of a write; all ones is a full-sector write
xbar_req_id[7:0]      in    Request identifier, returned with the response
===================== ===== ===================================================

Crossbar response
-----------------

===================== ===== =====================================================================
Port                  Dir   Function
===================== ===== =====================================================================
xbar_rsp_valid        out   Response valid
xbar_rsp_ready        in    Response taken
xbar_rsp_data[255:0]  out   Read data; zero in the response to a write
xbar_rsp_id[7:0]      out   Identifier of the request answered
xbar_rsp_err[1:0]     out   Bit 0: a single-bit error was corrected. Bit 1: uncorrectable data
===================== ===== =====================================================================

Every accepted request gets exactly one response. Responses of hits leave in acceptance order, except that a request sent to the replay buffer (see Colliding requests) answers after its reissue, and the response of a miss leaves when its fill has passed the pipeline, so responses to different sectors may overtake each other. The crossbar must not reuse an identifier while it is outstanding if it needs to tell responses apart. An uncontended read hit is answered at the sixth edge after its acceptance. With ``xbar_rsp_ready`` high and every request a read or full-sector write hit, one request is accepted on every cycle.

Miss and evict
--------------

===================== ===== ============================================================================
Port                  Dir   Function
===================== ===== ============================================================================
mc_miss_valid         out   Entry valid
mc_miss_ready         in    Entry taken
mc_miss_kind[1:0]     out   0 read miss, 1 write miss, 2 evict
mc_miss_addr[39:5]    out   Sector address (tag, set, sector)
mc_miss_way[2:0]      out   Way allocated (misses) or way evicted (evicts)
mc_miss_id[7:0]       out   Identifier of the missing request; 0 for an evict
mc_miss_data[255:0]   out   Write data (write miss) or the evicted sector (evict); zero for a read miss
mc_miss_mask[31:0]    out   Byte mask (write miss); all ones for an evict; zero for a read miss
mc_miss_err           out   The evicted sector holds an uncorrectable word; 0 on a miss entry
===================== ===== ============================================================================

Entries leave in the order the pipeline wrote them. A victim's evict entries leave in increasing sector order. The evict entries of a line precede the miss that replaced it and any later miss for that line. For each miss the miss controller must return exactly one fill with the same set, way, sector and identifier. For a write miss it merges the data under the mask into the sector and returns the result with ``dirty`` set. For an evict it writes the sector to memory and returns nothing. It must take miss entries without waiting for a fill to be accepted.

Fill
----

===================== ===== ==========================================================================
Port                  Dir   Function
===================== ===== ==========================================================================
mc_fill_valid         in    Fill valid
mc_fill_ready         out   Fill accepted
mc_fill_set[5:0]      in    Set of the miss
mc_fill_way[2:0]      in    Way of the miss
mc_fill_sector[1:0]   in    Sector of the miss
mc_fill_id[7:0]       in    Identifier of the miss
mc_fill_data[255:0]   in    Sector data
mc_fill_dirty         in    The fill answers a write miss: stored dirty, response without data
mc_fill_err           in    The data is uncorrectable: stored with the poison code, response ``err[1]``
===================== ===== ==========================================================================

Fills may return in any order. The two-entry fill buffer takes a fill whenever it has room, outside reset and the clearing walk, and a fill leaves it only when a response entry is free, so fills wait for ``xbar_rsp_ready`` but never for the miss port.

Control
-------

The AXI4-Lite port runs on ``ctl_clk`` with a 12-bit byte address and 32-bit data, without protection signals. Address and write data are accepted together, when ``axil_awvalid`` and ``axil_wvalid`` are both high, and one transfer of each kind is open at a time. Every response is OKAY.

===================== ===== ================================
Port                  Dir   Function
===================== ===== ================================
axil_awvalid          in    Write address valid
axil_awready          out   Write address accepted
axil_awaddr[11:0]     in    Write byte address
axil_wvalid           in    Write data valid
axil_wready           out   Write data accepted
axil_wdata[31:0]      in    Write data
axil_wstrb[3:0]       in    Byte strobes
axil_bvalid           out   Write response valid
axil_bready           in    Write response taken
axil_bresp[1:0]       out   Always 0 (OKAY)
axil_arvalid          in    Read address valid
axil_arready          out   Read address accepted
axil_araddr[11:0]     in    Read byte address
axil_rvalid           out   Read data valid
axil_rready           in    Read data taken
axil_rdata[31:0]      out   Read data
axil_rresp[1:0]       out   Always 0 (OKAY)
===================== ===== ================================

The slave accepts nothing while either domain is in reset or the clearing walk runs. A write takes effect in the control domain at the edge where it is accepted and in the core domain at most four ``clk`` cycles later. Bytes whose strobe is low are not written. Addresses bits 1:0 are ignored. An address not in the table reads 0 and ignores writes.

Registers
~~~~~~~~~

========= ============= ====== ===========================================================================================
Address   Name          Reset  Fields
========= ============= ====== ===========================================================================================
0x000     STATUS        0      9:0 count (read only), 16 walk busy (read only), 17 walk overlap (Rev B, write 1 to clear; reads 0 in Rev A), 18 clearing walk (read only; reads 0, since no read is accepted during the walk)
0x004     CAP           0x200  9:0 cap. A write of a value below the count requests a demotion walk
0x008     COMMAND       0      Write 1 to bit 0 to request a demotion walk. Reads 0
0x00C     ECC_INJECT    0      6:0 first bit, 7 first enable, 14:8 second bit, 15 second enable, 17:16 word, 31 armed
0x010     WIN0_BASE     0      27:0 base page, ``addr[39:12]``
0x014     WIN0_SIZE     0      27:0 size in 4 KB pages
0x018     WIN0_CTRL     0      7:0 ratio, 31 enable
0x020     WIN1_BASE     0      as window 0
0x024     WIN1_SIZE     0
0x028     WIN1_CTRL     0
0x030     WIN2_BASE     0
0x034     WIN2_SIZE     0
0x038     WIN2_CTRL     0
0x040     WIN3_BASE     0
0x044     WIN3_SIZE     0
0x048     WIN3_CTRL     0
========= ============= ====== ===========================================================================================

Bits outside the listed fields read 0 and ignore writes.

Writing ECC_INJECT with bit 31 set arms the injection. Bit 31 reads 1 until the next sector write (full write, write-back or fill) has taken it, then 0. A write with bit 31 clear cancels an armed injection. Bit positions 0 to 63 are data bits of the selected word and 64 to 71 are its check bits 0 to 7. Two enabled positions that are equal flip that bit once, and positions 72 to 127 flip nothing. An armed flip keeps the positions and word of the write that armed it: a later write whose byte-3 strobe is low changes only the fields that read back, and bit 31 still reads 1. STATUS bit 16 is high from the core-domain strobe of a walk request until the walk ends. STATUS returns the count as it stood in the core domain after the ``clk`` edge before the read's acceptance edge.

Colliding requests
------------------

The slice answers every request as if requests were served one at a time in acceptance order, with fills, evicts and control writes placed as below. Reads return the last data written to their sector.

=========================================================== ============================================================================================
Case                                                        Outcome
=========================================================== ============================================================================================
Same set, back to back                                      The second sees the first's state update by forwarding. Hit latency is unchanged.
Same sector, back to back                                   Served in acceptance order. A read behind a write returns the written data.
Request to a pending sector                                 Waits in the replay buffer, reissued after the fill. No second miss is sent.
Request behind a replayed request to the same sector        Joins the replay buffer behind it and keeps acceptance order.
Request to the old line of a dirty victim, right behind     Replayed, then misses normally after the last evict entry of the old line.
Request to a set whose ways all have a pending sector       Replayed until a fill of that set passes, then allocates.
Fill and replayed request to the same sector                The fill is served first. The replayed request then hits the filled sector.
Evict entries and a later miss of the same line             Every evict entry of the line leaves before the miss.
Partial write and later requests to its set                 Later requests to the set wait at issue until the merged sector is written.
Demotion walk request while a walk runs                     The walk restarts at set 0. Rev B also sets STATUS bit 17.
Cap write below the count while a walk runs                 As a walk request during a walk.
AXI4-Lite write during the clearing walk                    Not accepted until the walk ends.
Requests during a demotion walk                             Served, with the walker taking at most one issue slot in two. Lines inserted behind the walker keep their marks.
Two fills of one set back to back                           Both served, with the second seeing the first by forwarding.
Control write and request in the same cycle                 The order is free: the request is classified with the old or the new windows.
=========================================================== ============================================================================================

Integration requirements
------------------------

* ``rst_n`` resets the whole core clock domain of the L2 partition, and the crossbar port and the miss controller are reset with it.
* ``ctl_rst_n`` resets the AXI4-Lite master's interface with the slice.
* The miss controller takes miss entries without waiting for fills, and the crossbar takes responses without waiting for new requests to be accepted.
* In function mode ``ctl_clk`` is ``clk`` divided by two, with aligned rising edges. In shift mode it is the same 10 ns clock as ``clk``, so the chip bypasses its divider.
