L2 cache slice specification
============================

The slice is one of 768 slices of a 48 MB GPU L2 cache. It holds 64 KB as 64 sets of 8 ways. Each 128-byte line has four 32-byte sectors with their own state. Requests arrive from the crossbar, misses and dirty victims leave for the neighbouring miss controller, which returns fills, and control registers are reached over AXI4-Lite. The block is one flat level, ``l2_slice``, implemented in ASAP7 and signed off at 943 ps (1.06 GHz) at SS, 0.63 V and 100 C, with hold also at FF.

A byte address splits as follows.

========== ======== ==========================
Field      Bits     Use
========== ======== ==========================
tag        39:13    27-bit tag
set        12:7     set index
sector     6:5      sector within the line
byte       4:0      byte within the sector
========== ======== ==========================

Every request covers one sector. A read returns 32 bytes. A write carries 32 bytes and a 32-bit byte mask, and is a full-sector write when every mask bit is set and a partial write otherwise. Ports, registers and the outcome of colliding requests are given in the interface specification (``doc/interface.rst``).

Units
-----

=================== ===================================================================================== ================
Unit (module)       Function                                                                              Planned cells
=================== ===================================================================================== ================
``req_queue``       Request FIFO of ``QUEUE_DEPTH`` entries (2 to 8)                                      4,000
``persist_policy``  Window and hash classification of a line address                                      1,500
``ctl_regs``        AXI4-Lite slave and control registers on ``ctl_clk``, strobes into the core domain     2,500
``tag_pipe``        Issue arbiter, tag compare, set-state read, update and forwarding, tag writes, replay  4,500
``victim_select``   Victim choice, persisting marks, count and cap, demotion and clearing walker          2,500
``data_path``       Data and check-bit macros, way mux, SEC-DED, byte merge, write-back buffer            16,000
``rsp_buffer``      Response FIFO with credits reserved at issue                                          5,500
``miss_buffer``     In-order miss and evict FIFO with entries reserved at issue                           5,000
``fill_buffer``     Two-entry skid buffer on the fill input                                               1,500
=================== ===================================================================================== ================

The planned total was 43,000 cells against the 48,000 of the requirements. The first synthesis gave 34,400 cells with four queue entries and 36,600 with eight, so ``QUEUE_DEPTH`` is 8, the nearest to 48,000 within its range, and the planned size is corrected to 37,000 cells. The run records give the count by unit.

SRAMs, clock gates and reset synchronizers stand behind wrappers: ``data_ram``, ``check_ram``, ``tag_ram``, ``state_ram``, ``clock_gate`` and ``reset_sync``.

Pipeline
--------

The pipeline never stalls after issue. An operation is issued only when every buffer entry it may need is free, and it reserves them at issue. Unused reservations are returned at T.

====== ============ =====================================================================================================
Stage  Edge         Work
====== ============ =====================================================================================================
A      0            Request written into ``req_queue``
I      1            Arbitration, tag macro and both state register files addressed, classification of the line address
T      2            Tag compare, sector state, hit or miss, victim choice, use order and mark update, state files written
D      3            One data macro and the check-bit macro capture address, enable and write data
E      4            Macro output through the way mux, with the check bits
C      5            SEC-DED decode and correction, byte merge, response and miss FIFO entries written
R      6            ``xbar_rsp_valid`` and data sampled by the crossbar; a miss entry written at C taken, at the earliest
====== ============ =====================================================================================================

An uncontended read hit is accepted at edge 0 and its response is sampled at edge 6, one edge inside the limit of 7 cycles. A fill accepted at edge 0 follows the same stages, with its response sampled at edge 6, when a response entry is free and no evict read is waiting. The queue does not bypass its storage, since the entry written at edge 0 is already at the head for the arbitration that ends at edge 1.

Operations and issue priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One operation is issued per cycle, in this order of priority:

1. Evict read, which reads one further dirty sector of a victim.
2. Fill, from the fill buffer.
3. Write-back, which writes a merged partial write.
4. Replay, the head of the replay buffer.
5. Walker slot, at most one cycle in two while a walk runs.
6. New request, the head of ``req_queue``.

Requests and replays read the tag macro at I. Fills, requests, replays and walker slots read both state register files at I. Evict reads and write-backs use neither. The table gives what each operation reserves at issue.

============== ================ ==================== ============= ==================
Operation      Response entry   Miss FIFO entries    Replay entry  Write-back entry
============== ================ ==================== ============= ==================
New request    1                2                    1             1 if partial
Replay         held             2                    held          1 if partial
Evict read     0                1                    0             0
Fill           1                0                    0             0
Write-back     0                0                    0             released at D
Walker slot    0                0                    0             0
============== ================ ==================== ============= ==================

A request that goes to replay keeps its response entry and its replay entry. While the replay buffer has no free entry, new requests wait at issue, so hits slow down while three or four requests wait in replay. A request that hits returns its miss FIFO entries at T, and a request that misses returns its response entry at T, since its response is made when its fill passes the pipeline.

Set-state loop
~~~~~~~~~~~~~~

At T the operation combines the tag word, the sector states, the use order and the marks of its set, decides hit or miss and the victim, and writes the new sector state and policy state into the register files at edge 2. The register files have separate read and write ports, but a read and a write of the same set at the same edge return the old word, so the new state is also held in a forward register. An operation at T whose set equals that of the operation at T one cycle earlier takes the forwarded state in place of its read. Only the immediately preceding operation can be unseen by a read, so one forward register is enough.

This loop (state read or forward, tag hit vector, victim and update, forward register and register file write data) is the one single-cycle loop of the design. It must keep at least 120 ps of setup slack at SS in Rev A, because the Rev B cap rule is added inside it. The patch adds three spare gates after ``allocate`` and ``victim_marked`` (``demote`` on an AND5x1 with a fanout of nine, ``demote_n`` on an INVx1 with a fanout of eight, and the way's AO222x2), about 190 ps at SS in place of the 120 ps of Rev A's own last levels, and its spares lie within 10 um of the nets they join, so the wires add under 3 ps. Trial ECOs on two earlier layouts took 64 and 83 ps from the loop, and the limit was set about 40 ps above them for the spares that Rev A's final layout would offer. On the final layout of release 1.0 the patch took 130 ps by the ECO stage's own timing (161.7 to 31.8 ps) and 109.5 ps in sign-off (161.7 to 52.2 ps), because its latest input there was ``full_cap``, which Rev A's repairs had no reason to hurry. The cost therefore exceeded the limit by the ECO stage's timing and came within 10.5 ps of it in sign-off. Rev B met timing only because Rev A's loop kept 41.7 ps more than the limit. The limit is not a bound on the patch's cost, and it stands for the 1.06 GHz die only because that die is released with this margin. The 1.15 GHz die sets its limit from the patch's cost measured on its own layout (see Speed grade 1.15 GHz). The loop's copies of the tag address (one for each pair of ways) and the write clocks of the register files on the register tree exist for this margin.

Tag writes
~~~~~~~~~~

The tag macro is single-ported and has no write mask. An allocating operation writes the whole tag word of its set at its D edge, and no request or replay is issued at that edge. Evict reads, fills, write-backs and walker slots may be issued then, since they do not read the tags. The tag word written is the word that T saw after forwarding, so an allocation in flight for that set (the operation one cycle ahead) is merged in. An operation issued two or more cycles behind an allocation reads the macro after its write.

Hits and writes
~~~~~~~~~~~~~~~

A read hit reads the sector at D and returns it, corrected, through the response FIFO at C. A full-sector write hit writes the sector and fresh check bits at D and responds at C without data, and the sector becomes dirty. Both make the way the youngest in the set.

A partial write hit reads the sector at D, corrects it, merges the written bytes at C and places the merged sector in the two-entry write-back buffer, which reissues it as a write-back. The write response is made at C. Requests and replays to the same set are held at issue from the partial write's issue until its write-back has written at D, so that later reads see the merged data. The sector is marked dirty at the partial write's T.

Misses
~~~~~~

A request misses when no valid way holds its tag (line miss) or when a way holds its tag but the sector is invalid (sector miss). A sector miss takes no victim. It marks the sector pending in that way and sends a miss. A line miss chooses a victim way (see Victim choice), writes the new tag, marks the requested sector pending and the others invalid, and sends a miss. Every miss allocates. When every way of the set has a pending sector, the request goes to the replay buffer and waits for a fill of that set.

A read miss sends a miss entry of kind read. A write miss, full or partial, sends a miss entry of kind write that carries the data and byte mask. The miss controller merges them into the sector and returns the fill with ``dirty`` set, so the slice never merges a write into a missing sector.

A dirty victim's sectors leave as evict entries. The first dirty sector is read in the missing request's own D slot. Each further dirty sector is read by an evict read issued right after T at top priority. The miss entry is written into the miss FIFO in the same cycle as the last evict entry, right behind it. The miss FIFO is written only at C and in pipeline order, so the miss controller sees a line's evict entries before the miss that replaced it and before any later miss for that line.

Replay
~~~~~~

No secondary miss is ever sent. The replay buffer holds four operations, in order, each with its request fields and the condition that wakes it:

================================================================ ===============================================
Cause at T                                                       Wakes when
================================================================ ===============================================
Sector pending                                                   A fill of that set, way and sector passes T
Earlier request to the same sector waiting in replay             The earlier entry leaves the buffer
Every way of the set has a pending sector                        A fill of that set passes T
Old or new line of a way whose evict reads are not all issued    The last evict read of that victim is issued
================================================================ ===============================================

The last case arises for an operation that reaches T right behind a dirty-victim miss and targets the victim's old line, or sends a sector miss for the new line of that way. If it went on, its own miss would be written into the miss FIFO ahead of the old line's evict entries. It wakes without a fill, because no miss for the old line is outstanding.

Only the head of the buffer is reissued, and only when its condition holds. A head that is ready takes the issue slot ahead of walker slots and new requests, even while a partial-write hold or a lack of credit keeps it waiting. At most one replayed operation is in flight, and its entry stays in the buffer until its T, so that a new request to the same sector behind it still finds it there and goes to replay as well. A reissued operation that meets a new cause at T stays at the head with the new condition.

Fills
~~~~~

A fill is issued from the fill buffer with a response entry reserved. At T it sets the sector clean, or dirty when ``dirty`` is set, and clears pending. Fills do not change the use order. At D it writes the sector and its check bits, with the poison check code in every word when ``err`` is set. At C it makes the response: the fill data for a read miss, no data for a write miss (``dirty`` set), and ``err[1]`` when the fill's ``err`` is set. Replay entries waiting for the sector wake once the fill has passed T.

Buffer depths
~~~~~~~~~~~~~

The response FIFO must sustain one response per cycle. An entry reserved at issue (edge n) is written at C (edge n+4), read at edge n+5 at the earliest and free for the issue at edge n+6, so six entries are in use in the steady state. The FIFO has 8 entries. The miss FIFO has 8 entries, so that a request (two entries) and three evict reads of the victim ahead of it fit. The replay buffer has 4 entries, the write-back buffer 2 and the fill buffer 2.

Memories
--------

================ ================= ============ ================================================================ ==================
Instance         Macro             Words x bits Content                                                          Address
================ ================= ============ ================================================================ ==================
``data_ram`` x8  fakeram7_256x256  256 x 256    One way's sectors                                                {set, sector}
``check_ram``    fakeram7_2048x39  2048 x 39    Check bits of one sector, four 8-bit codes, bits 38:32 written 0 {way, set, sector}
``tag_ram``      fakeram7_64x256   64 x 256     Eight 32-bit entries, tag in bits 26:0, bits 31:27 written 0     set
``sector_state`` fakeregfile_64x64 64 x 64      Eight ways x four sectors x 2-bit state                          set
``policy_state`` fakeregfile_64x64 64 x 64      Eight marks and the 28-bit use order, bits 63:36 written 0       set
================ ================= ============ ================================================================ ==================

Way w's tag entry is bits 32w+31:32w. In the sector state word, way w and sector s is bits 8w+2s+1:8w+2s, coded 0 invalid, 1 pending, 2 clean and 3 dirty. In the policy word, bit w is way w's persisting mark, and bits 35:8 hold the use order: for ways w < v, bit 8 + w(15 - w)/2 + v - w - 1 is 1 when way w was last used before way v. Word j (0 to 3) of a sector is data bits 64j+63:64j, and its check code is check bits 8j+7:8j.

The data macros have no write mask, so a partial write is a read-modify-write. Every macro enable is held off while ``scan_en`` is high, so shifting never writes a memory. The kit ships no model for fakeram7_64x256, and its register file model has other ports than its view, so the project has its own models of both. The kit's fakeram models OR a write into the old word, and the project's models write the word.

Persisting policy
-----------------

Classification
~~~~~~~~~~~~~~

Each of the four windows has a base page, a size in 4 KB pages, an 8-bit ratio and an enable. A line address ``line = addr[39:7]`` (33 bits) lies in window i when the window is enabled and ``base_i <= addr[39:12] < base_i + size_i``, computed without overflow. The hash is

``hash = line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ {7'b0, line[32]}``

and the line qualifies when, for some window i that contains it, ``hash < ratio_i``. A request is classified at I against the window registers of that cycle, and a replayed request again when it is reissued. The hash depends on the line address alone, so the same lines qualify on every pass.

Marks, count and cap
~~~~~~~~~~~~~~~~~~~~

Each way has a persisting mark. The count is the number of marks in the slice (0 to 512), and the cap is a control register (reset value 512). The count changes only with the marks:

* A line miss by a qualifying request first removes the victim's mark, if it has one. The new line is marked when the count, after that removal, is below the cap (at-cap otherwise). Rev A inserts the line unmarked at the cap.
* A hit or sector miss by a qualifying request on an unmarked line marks it when the count is below the cap.
* A non-qualifying access changes no mark, except that a line miss over a marked victim removes the victim's mark.
* The demotion walker clears marks, and the count falls by the number cleared.

Victim choice
~~~~~~~~~~~~~

Ways with a pending sector are never victims. Among the others the victim is the oldest unmarked way, the one used least recently. Only when every remaining way is marked is the oldest marked way taken, and its mark is removed. When no way remains, the request goes to replay.

The ways of a set are kept in their order of use as a matrix of 28 pair bits, which gives the victim and the new order in fewer logic levels than 3-bit ages would. A hit, a sector miss or an allocation of way w makes w the most recently used. Fills and walker slots leave the order unchanged. After a core reset way 0 is the oldest and way 7 the newest.

Demotion and clearing walks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A demotion walk is requested by writing 1 to the command register, or by writing the cap with a value below the count at the time the write reaches the core. The walker takes one issue slot in two, reads the policy word of one set at I, clears every mark of that set at T and lowers the count by the number cleared. It walks sets 0 to 63 and then stops. A walk request while a walk runs restarts the walker at set 0, so every mark that was present at the last request is cleared when the walk ends. Rev A has no other effect of such a request (see Rev B).

After a core reset the clearing walk writes every set of both register files, one set a cycle: every sector invalid, way 0 the oldest and way 7 the newest, and no marks. The count is zero. ``xbar_req_ready`` and ``mc_fill_ready`` stay low until it ends, 64 cycles after the synchronized reset is released, so the first request and the first fill can be accepted at the 68th rising edge of ``clk`` after ``rst_n`` rises.

Error correction
----------------

Each 64-bit word has an 8-bit SEC-DED check code (Hsiao, 72,64). Data bit i of a word has an 8-bit column: for i from 0 to 55 the i-th 8-bit value of weight three in increasing numeric order, and for i from 56 to 63 the (i-56)-th value of weight five in increasing order. Check bit k has the column with only bit k set. The check code is the XOR of the columns of the data bits that are one. The syndrome is the received code XOR the code of the received data. A zero syndrome is a clean word. A syndrome that equals one column is a single error in that bit, which is corrected. Any other syndrome is uncorrectable.

The poison code of a word is its check code XOR 0x03. Its syndrome has weight two, so it always decodes as uncorrectable.

A response's ``err[0]`` is set when some word of the sector was corrected, and ``err[1]`` when some word was uncorrectable. Corrected data is not written back. An evict entry carries the sector as read (corrected where possible) and ``mc_miss_err`` set when some word was uncorrectable.

A partial write corrects the words it reads. A word whose mask bytes are all set takes the new data and a fresh code. Any other word that had an uncorrectable error is written with the poison code over the merged data, and the response carries ``err[1]``. The response of a partial write reports every word that the write does not replace whole, because a word it replaces whole loses its error.

Error injection arms one flip of one or two bits of one word in the next sector write (full write, write-back or fill). The positions 0 to 63 select data bits and 64 to 71 select check bits 0 to 7 of that word's code. Two enabled positions that are equal flip that bit once, and positions 72 to 127 flip nothing.

Clocks and resets
-----------------

=========== ========== ============== ============== ===========================================================
Clock       Port       Function mode  Shift mode     Sinks
=========== ========== ============== ============== ===========================================================
``clk``     clk        0.943 ns       10 ns          Every register but the control registers, all 12 macros
``ctl_clk`` ctl_clk    1.886 ns       10 ns          ``ctl_regs``
=========== ========== ============== ============== ===========================================================

In function mode ``ctl_clk`` is ``clk`` divided by two outside the slice, with rising edges aligned. In shift mode both pins carry the same 10 ns clock, so the chip bypasses its divider, because chain 7 runs from the control flops through the lockup latch on ``ctl_clk`` into core flops. The clocks are synchronous, so paths between them are timed by static timing analysis and need no synchronizer. A control-domain event (a command write, a cap write, an injection arm, a status write) toggles a register in the control domain, and the core domain compares it with its own copy, which gives exactly one single-cycle strobe per event.

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each is asserted asynchronously and released through a two-stage ``reset_sync``. All other registers use the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. Every ready and valid output is the AND of its register and its domain's synchronized reset, so it falls as soon as the reset asserts.

============= =============================== ===========================================================================
Reset         Minimum length                  Effect of this reset alone
============= =============================== ===========================================================================
``rst_n``     4 cycles of ``ctl_clk`` (8 of   Queue, pipeline, buffers and replay emptied, every transfer in flight on the
              ``clk``)                        crossbar and miss ports dropped, clearing walk, count zero, a running
                                              demotion walk and an armed injection cancelled. Windows and cap keep
                                              their values. The AXI4-Lite slave accepts nothing until the clearing walk
                                              ends. A control-domain event in flight is dropped without a strobe.
``ctl_rst_n`` 4 cycles of ``ctl_clk``         Windows disabled (base, size and ratio zero), cap 512, injection fields
                                              zero and an armed injection cancelled, AXI4-Lite transfers in flight
                                              dropped. The core sees the windows and the cap at their reset values
                                              within four ``clk`` cycles of the reset's assertion. Cache contents, marks,
                                              count, a running walk and the walk overlap flag (Rev B) are kept, and the
                                              reset itself starts no walk. An event written before the reset asserted
                                              may still reach the core domain, but an injection that it arms is
                                              cancelled.
============= =============================== ===========================================================================

The minimum length covers the two-stage synchronizer of each domain, the two-cycle transfer of a control event and one ``ctl_clk`` cycle for the AXI4-Lite handshake, with margin. Both resets may be asserted together and released in either order. ``rst_n`` is the reset of the whole core clock domain of the L2 partition, so the crossbar port and the miss controller are reset with it and no transfer from before a core reset is answered after it.

Modes, scan and clock gating
----------------------------

======== ============== ============ ==========================================
Mode     ``scan_mode``  ``scan_en``  Clocks
======== ============== ============ ==========================================
func     0              0            0.943 ns and 1.886 ns
shift    1              1            both 10 ns
======== ============== ============ ==========================================

Scan is full scan with mux-D flops in eight balanced chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Chain 7 starts with the control-domain flops and continues with core flops behind a lockup latch (DLLx1) on ``ctl_clk``, which is transparent while ``ctl_clk`` is low. Flops are replaced and stitched in the layout flow, so the RTL has the scan ports with ``scan_out`` tied low. The flops behind one clock gate, or on the ungated root, follow each other on a chain in location order, so that few shift paths cross between gated branches of the clock tree. The reset synchronizers stay off the chains and are bypassed by ``scan_mode``, and ``scan_out`` is gated by ``scan_mode``, so it is constant in function mode. Clock gates are integrated clock gating cells with their test enable on ``scan_en``, on the queue entries, buffer entries and wide pipeline registers.

A register behind a clock gate loads only at an edge at which its gate's enable or ``scan_en`` is high, and holds its value at every other edge. Each gate's enable is its registers' load condition: a queue or buffer entry's push, the head or output register's load, the T data register's issue of an operation that carries data, and the D, E and C registers' valid or carry conditions. While ``scan_en`` is high every gate passes the clock and every macro enable (read and write, on the data, check-bit and tag macros and on both register files) is held low, in every mode. ``scan_en`` is held low in function mode. An access whose macro cycle meets ``scan_en`` high therefore leaves every macro unchanged, and the content of the registers after such a cycle is not defined beyond what this paragraph states.

Protocol models
---------------

The miss and fill protocol and the set-state pipeline are model-checked at one set, two ways, two sectors and three lines (``model/README.rst``). The models found seven ways to break the rules above, each now kept as a variant that must fail and as a directed bench case:

============================================================= ======================================== ================
Counterexample                                                Rule that prevents it                    Bench run
============================================================= ======================================== ================
A request replayed behind an eviction waits for a fill        Wake when the evict reads are issued     ``review``
Two misses to one sector when no way can be allocated         Every miss allocates, else replay        ``review``
Poison lost through eviction and re-fetch                     The fill carries ``err``                 ``ecc``
Count drifts when a marked victim is evicted                  The victim's mark leaves the count       ``persist``
A walk request during a walk leaves a mark behind             The request restarts the walk            ``persist``
A read right behind a partial write returns stale data        The set hold starts at the write's issue ``same_set``
A request in a tag-write slot reads the old tag word          No request issue in the tag-write slot   ``review``
============================================================= ======================================== ================

The models also fixed these rules. A way matches a tag only when at least one of its sectors is not invalid. A fill writes its sector at its own D edge, because the next operation may evict that way and read the filled sector. An evict read that wakes a replay entry does not count itself as still to be issued. The miss controller takes misses whatever the state of ``mc_fill_ready``.

Unit interfaces
---------------

Units talk over registered interfaces. The tables give each group of signals between units, named from the sender.

Issue to data path
~~~~~~~~~~~~~~~~~~

``tag_pipe`` registers one operation for D at the end of T (signal prefix ``d_``). ``data_path`` carries it through E and C.

======================= ===============================================================================================
Signal                  Meaning
======================= ===============================================================================================
d_valid                 An operation is at D
d_access                A data macro and the check-bit macro are accessed at D
d_access_write          The access writes d_data with fresh check bits (poison per d_poison); else it reads
d_way, d_set, d_sector  Address of the access
d_rsp                   Write a response entry at C
d_rsp_data              The response carries data: the corrected read data, or d_data for a fill
d_id                    Identifier of the response or miss
d_fill                  A fill: d_data is the fill data, and d_fill_err gives ``err[1]`` and poison on every word
d_merge                 A partial write: merge d_data under d_mask into the read data at C and push a write-back
d_evict                 Write an evict entry at C from the read data, with address d_evict_addr[39:5]
d_miss                  Write a miss entry at C, behind the evict entry when both are set
d_miss_kind             0 read miss, 1 write miss
d_miss_addr[39:5]       Sector address of the miss, with d_way the allocated way
d_data[255:0]           Write data, fill data, write-back data, or the write miss's data
d_mask[31:0]            Byte mask of a partial write or write miss
d_poison[3:0]           Words to store with the poison code (write-back)
======================= ===============================================================================================

A missing request's own operation has d_access set only when the victim is dirty, and reads the victim's first dirty sector. The evict address of a request that missed is the victim's old line with that sector. The miss entry rides on the last evict entry, so d_miss is set on the request's own operation only when the victim has at most one dirty sector, and otherwise on the last evict read.

Write-back buffer
~~~~~~~~~~~~~~~~~

``data_path`` holds up to two merged sectors (``wb_valid``, ``wb_way``, ``wb_set``, ``wb_sector``, ``wb_data``, ``wb_poison``) for the head entry, and ``tag_pipe`` pops the head with ``wb_issue`` when it issues the write-back. ``tag_pipe`` reserves an entry at the issue of a partial write (counting in its own register against the depth of two) and frees it at ``wb_issue``.

Buffer credits
~~~~~~~~~~~~~~

``rsp_buffer`` and ``miss_buffer`` keep a count of reserved entries beside their occupancy. ``tag_pipe`` sends ``rsp_reserve`` and ``miss_reserve[1:0]`` at issue and ``rsp_unreserve`` and ``miss_unreserve[1:0]`` at T. ``data_path`` sends ``rsp_push`` at C, and ``miss_push[1:0]`` (0, 1 or 2 entries, evict first). A push consumes a reservation. Each buffer gives ``rsp_credit`` (at least one entry free and unreserved) and ``miss_credit1`` and ``miss_credit2`` (at least one or two), computed from registers so that they already count the issue of the edge before.

Control to core
~~~~~~~~~~~~~~~

``ctl_regs`` gives the window registers and the cap as plain control-domain registers, timed into the core domain, and these single-cycle core-domain strobes: ``walk_command``, ``cap_write`` (the cap already updated), ``inject_arm`` and ``inject_cancel`` (with the injection fields) and ``overlap_clear``. The core returns ``count``, ``walk_busy``, ``clearing``, ``overlap_q`` and ``inject_armed`` for STATUS and ECC_INJECT. ``victim_select`` raises ``walk_request`` on ``walk_command`` or on ``cap_write`` with the cap below the count.

Floorplan
---------

The outline is an L whose bounding box is sized so that standard cells and macros fill 52% of the L's core area. The miss controller's notch is a fifth of the bounding box at the north-east corner. The first outline is 300 x 278 um with a notch 185 um wide and 90 um tall. The eight data macros form an array of two rows and four columns, flush with the south and east core edges under the notch, with pairs of macros facing each other across two vertical channels about 30 um wide. A channel holds the write-data fan-out and the first 4:1 stage of the way mux of its four macros, and a final 2:1 stage sits at the array's west side. A 20 um strip between the array and the notch's south-facing edge holds the miss buffer. The check-bit macro stands west of the array with its pins facing west. The tag macro and both register files sit at the elbow of the L with the set-state logic between them. The request queue and response buffer lie along the west edge, the fill buffer beside the notch's west-facing edge, and ``ctl_regs`` in the south-west. Rows beside macros are at least 14 um tall or absent, so every row gets taps.

The power grid has M1 and M2 rails, M5 and M6 straps over the logic and macros, and an M8 and M9 mesh whose M9 straps are the block's supply pins. Signals use M2 to M7. The clock tree starts at the ``clk`` pin on the south edge. The macros' clock pins hang on an early branch, sized at FF, that arrives at least 45 ps ahead of the flops' mean arrival there (about 75 ps at SS), so that the 50 ps hold time of the macro inputs is met by skew and not by delay cells. The paths into the macros are budgeted with that loss at SS.

Spare cells take at least 2% of the standard-cell area, in an even grid of clusters. Each cluster has a scan flop on a chain and a clock leaf, and gates with tied inputs whose mix follows the Rev B gate lists below.

Rev B
-----

Rev B is a metal-only respin of Rev A's routed database, built only from spare cells, with at most 30 gates for each change. No instance is added, moved or resized, and all layers through M1 stay unchanged.

Cap rule
~~~~~~~~

At the cap, when the victim set holds a marked line and the victim is unmarked, Rev B demotes the marked line in the lowest-numbered way and inserts the new line marked. The count does not change. When the victim is itself marked, the count after removing its mark is below the cap unless the cap was lowered below the count, and the rule is then not applied. The patch connects to nets that the RTL marks keep, so that they survive synthesis under their names:

========================== =======================================================================
Net                        Meaning at T
========================== =======================================================================
``policy[7:0]``            Marks of the set after forwarding
``policy_next[7:0]``       Next marks, as Rev A computes them
``victim_onehot[7:0]``     The victim way
``allocate``               A line miss that allocates
``access_qualify``         The request qualifies
``victim_marked``          The victim carries a mark
``full_cap``               The count at the start of T is at or above the cap
========================== =======================================================================

``full_cap`` is a plain net of ``victim_select`` that the synthesis settings keep by name. On an allocation with an unmarked victim, Rev A inserts unmarked exactly when the request does not qualify or the count is at the cap, so a qualifying allocation with an unmarked victim inserts unmarked exactly when ``full_cap`` is set. Rev B demotes in that case while some way is marked, and then takes the lowest marked way's mark and gives one to the victim way. The condition is formed from nets that settle before the victim choice, apart from ``allocate`` and ``victim_marked``, so the patch adds three levels after them:

============================== ======= =====================================================================================
Cell                           Count   Function
============================== ======= =====================================================================================
OR2x2, OR3x1, OR4x1, OR5x1     4       ``below[2..5]``, the OR of ``policy[0]`` to ``policy[w-1]``
OR2x2, OR3x1, OR4x1            3       ``below[6]``, ``below[7]`` and ``any_marked`` from ``below[5]``
INVx1                          1       ``victim_unmarked`` from ``victim_marked``
AND5x1                         1       ``demote = allocate & access_qualify & victim_unmarked & full_cap & any_marked``
INVx1                          1       ``demote_n``
AO22x1                         1       way 0: ``policy_next[0] & demote_n | demote & victim_onehot[0]``
AO222x2                        7       way w: ``policy_next[w] & demote_n | policy_next[w] & below[w] | demote & victim_onehot[w]``
Total                          18
============================== ======= =====================================================================================

The eight way outputs replace ``policy_next[7:0]`` at every load (the forward register and the register file write data). The count logic is unchanged, because a demotion happens only where Rev A inserts unmarked, and the demoted mark takes the place of the new one. The Rev B RTL computes the same functions from the same nets, so the patched netlist is equal to it for every input value, including use orders that the design never writes.

Walk overlap flag
~~~~~~~~~~~~~~~~~

Rev B sets a sticky, write-one-to-clear status flag when a walk request strobe arrives while the walker is busy. The request is a single-cycle strobe in the core domain, so a walk started by that request does not set it. Rev A reserves status bit 17 as a real core-domain register that reads 0, with its next state ``overlap_q & ~overlap_clear``, where ``overlap_clear`` is the strobe of a status write with bit 17 set. The RTL marks ``walk_request``, ``walk_busy`` and ``overlap_clear`` keep, and synthesis keeps the register. Rev B adds one cell:

================ ======= ==============================================================
Cell             Count   Function
================ ======= ==============================================================
AO21x1           1       ``overlap_q | (walk_request & walk_busy)``, in place of ``overlap_q`` at the AND gate
================ ======= ==============================================================

The gate lists above are those of the 1.06 GHz die. The 1.15 GHz die has lists of its own (see Speed grade 1.15 GHz).

Rev C
-----

Rev C is a full-layer power stepping of the 1.06 GHz die. It has Rev B's function, the 1.06 GHz die's outline, pins, pin order, clocks, port budgets and constraints, and a layout of its own. Its RTL is the Rev B RTL with a power patch. Its ports, its control registers and its behaviour at the ports equal Rev B's in every cycle. Only the cycles in which internal registers load, the values of internal buses in cycles that carry nothing on them, and five flops that hold the way mux's selects and one that times the window copies' load are new.

Gated registers
~~~~~~~~~~~~~~~

Registers that Rev B clocks in every cycle get clock gates, each enabled by its registers' load condition:

================================ ======================================================= ==========================================================
Gate                             Registers                                               Enable
================================ ======================================================= ==========================================================
``u_ctl_regs.u_read_gate``       control read data                                       ``read_accept``
``u_ctl_regs.u_register_gate``   windows, cap and injection fields                       a window, cap or injection write, or the control reset
``u_persist_policy.u_copy_gate`` window copies (base and limit)                          ``window_copy_load``: a base or size write, or the control
                                                                                         reset, in the cycle before
``u_data_path.u_arm_gate``       armed injection position                                ``inject_arm``
``u_tag_pipe.u_t_address_gate``  T address, compare copies, evict tag, ``t_last``,       an access or evict read issues
                                 ``t_qualify``
``u_tag_pipe.u_t_field_gate``    T set, sector, way, id, poison and fill flags           an operation that writes the state or carries data issues
``u_tag_pipe.u_forward_gate``    forward register                                        an operation that writes the state is at T
``u_tag_pipe.u_d_field_gate``    D way, set, sector, id, response, evict and miss         an access, evict read, fill or write-back is at T
                                 addresses
``u_tag_pipe.u_hold_gate``       partial-write set holds                                 ``t_partial``
================================ ======================================================= ==========================================================

A gated group with a synchronous reset takes the reset into its enable, so the gate opens in every cycle of that reset: no ASAP7 scan flop has an asynchronous reset, and a control reset alone must still clear the windows and set the cap to 512. A gated copy of a register with a reset takes its source one edge late, so its gate opens at the edge after every write to its source and after every cycle of the source's reset. Without the reset in that enable the window copies would keep the old window after a control reset alone. Every new gate takes ``scan_en`` as its test enable, like the released gates, and each enable comes from flops or short logic, because it is timed against the gate's clock, which arrives earlier than its flops'.

Data path
~~~~~~~~~

Each channel of four data macros gets its own copy of the write data, held at zero except in a write to one of its macros. A macro stores its write data only with its enable and write enable high, and in those cycles the copy equals the shared write data. The way mux takes its selects from registers of its own, one pair for each channel and a channel select, which load only for a read of that channel's ways, in the same cycle and from the same way as ``e_way``, so the C read register captures the same word. ``e_way`` keeps its other readers.

Macro clocks
~~~~~~~~~~~~

Every macro clock stays ungated, as in Rev B. The specification gives each macro's power as a fixed estimate, and a real macro's enable already stops its own internal clock, while the kit's abstract views charge their clock pins at every edge whatever the enable. A gate on a macro clock would remove power in sign-off that silicon would not save, and it would put a gate into the data macros' enable path, the slice's longest.

Speed grade 1.15 GHz
--------------------

A second die, ``l2_slice_fast``, runs the slice at 1.15 GHz (870 ps) at the same corner, with the same uncertainties and 5% OCV. It is a new layout of the same RTL with the outline, pins and pin order of the 1.06 GHz die, and it has a Rev B of its own that makes the same two changes in metal. The 1.06 GHz die (release 1.0) is built as before, and its Rev B stays a metal-only change of that die's released Rev A. The cycle behaviour is the same on both dies.

========================== ============== ============== =========================================================
Budget                     1.06 GHz die   1.15 GHz die   Rule
========================== ============== ============== =========================================================
``clk`` / ``ctl_clk``      943 / 1,886 ps 870 / 1,740 ps ``ctl_clk`` is ``clk`` divided by two, edges aligned
Crossbar in and out        425 ps         393 ps         same share of the period
Miss controller in and out 330 ps         305 ps         same share of the period
AXI4-Lite on ``ctl_clk``   940 ps         868 ps         same share of the period
Shift mode                 10 ns          10 ns          unchanged
SRAM power estimates       5 / 3 / 3 / 1  5.42 / 3.26 /  scaled with frequency and rounded up (mW for the data,
                                          3.26 / 1.09    check-bit, tag and register-file macros)
Hit throughput             33.9 GB/s      36.7 GB/s      32 bytes per cycle
Set-state loop at SS       120 ps         101 ps         the Rev B patch's cost, see below
========================== ============== ============== =========================================================

Read-hit latency, the outline, SLVT share, IR drop, layers and spares have the same targets on both dies.

What differs between the dies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each die has its own design file with its clocks (the testbench takes its period from there), its own function-mode constraints, and its own sign-off configurations for Rev A and Rev B. Shift-mode constraints are shared. Synthesis runs with the die's constraints, so the fast die's netlist is mapped for 870 ps from the same RTL. The layout scripts are shared, and the fast die's own settings replace a few values of the 1.06 GHz die's:

============================ ======================== ========================================================
Setting                      1.06 GHz die             1.15 GHz die
============================ ======================== ========================================================
Core width                   from the cell area at    fixed at 303.102 um, the 1.06 GHz die's, because the
                             52% utilization          fast netlist's area would give one site more
Spare gates                  LVT, the 1.06 GHz lists' SLVT, the fast lists' mix (16 OR2x2, 8 AO22x2,
                             mix                      AND3x1, NAND2x1, NOR2x2, AOI21x1, AO21x1, 2 INVx2)
Rev B gate lists             as in Rev B above        as below
Loop limit of the check      120 ps                   101 ps
Loop margin of the repairs   120 ps                   120 ps
============================ ======================== ========================================================

``make`` builds the 1.06 GHz die in ``build/l2_slice``, and ``make LEVEL=l2_slice_fast`` the fast die in ``build/l2_slice_fast``. ``make signoff`` builds both dies and both ECOs and signs off the four configurations.

Gate lists of the 1.15 GHz die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cap rule computes the same function as on the 1.06 GHz die from the same kept nets, so the Rev B RTL is the same for both dies. The fast die's list puts one level after ``policy_next``, which the patch loads with one pin only, and two levels after ``victim_marked``. The early terms are formed apart, and the marks below each way are ORed in a chain so that each read mark takes one new load:

============================== ======= =====================================================================================
Cell                           Count   Function
============================== ======= =====================================================================================
OR2x2                          7       ``below[2..7]`` and ``any_marked``, a chain from ``policy[0] | policy[1]``
AND3x1                         1       ``qualified = access_qualify & full_cap & any_marked``
NAND2x1                        1       ``take_n = ~(allocate & qualified)``
NOR2x2                         1       ``demote = ~(victim_marked | take_n)``
OR2x2                          1       ``demote_n = victim_marked | take_n``
OR2x2                          7       ``keep[w] = demote_n | below[w]`` for ways 1 to 7 (``below[1]`` is ``policy[0]``)
AO22x2                         8       way w: ``policy_next[w] & keep[w] | demote & victim_onehot[w]`` (way 0 takes ``demote_n``)
Total                          26
============================== ======= =====================================================================================

Synthesis at 870 ps forms the overlap register's next state from its inverted output, so the set term enters in that polarity:

================ ======= ================================================================================
Cell             Count   Function
================ ======= ================================================================================
AOI21x1          1       ``~(overlap_q | (walk_request & walk_busy))``, in place of the register's QN at its next-state gate
================ ======= ================================================================================

Set-state loop of the 1.15 GHz die
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop check, the repairs' loop margin and the ECO stage's report all use the 870 ps constraints. The check's limit is the patch's cost measured on the final Rev A layout by a trial ECO, plus the spread of that cost seen between the fast die's layouts with the same gate list. The cost is the loop's worst setup slack at SS in Rev A less that in Rev B, both by the ECO stage's extraction. The repairs keep 120 ps on the loop, which is above the limit. Rev B must also keep non-negative setup slack at SS in sign-off.

Compact die
-----------

``l2_slice_compact`` is Rev C's RTL on a narrower outline for a chip that places its slices at a tighter pitch. Its RTL is the copy that Rev C's patch makes, unchanged, and its clocks, port budgets, uncertainties, derates, function-mode and shift-mode constraints, pin order and SRAM power estimates are the 1.06 GHz die's. Its own settings take Rev C's, Rev C's list of the nets that a later metal ECO needs among them, and change only the floorplan, the placement, the clock tree's leaves and the repair's hold padding between the two clocks. Its power goal is 108.6 mW, Rev C's sign-off figure with the spread between builds, and its die area goal is 80,000 um2.

Outline
~~~~~~~

The notch is the miss controller's footprint (184.896 x 89.91 um) and the band under it holds the two rows of data macros and the miss strip, so the core stays 278.1 um tall and only the width changes. The core is 5,165 sites wide, the most that the area goal allows:

================================ ===================== ===================== ===================
Figure                           1.06 GHz die, Rev C   Compact die           Compact die's aim
================================ ===================== ===================== ===================
Core width                       303.102 um            278.910 um            271.836 um
Die (bounding box)               307.422 x 282.42 um   283.230 x 282.42 um   276.156 x 282.42 um
Die area                         86,822 um2            79,990 um2            77,992 um2
L's core area                    67,669 um2            60,941 um2            58,974 um2
Utilization of the synthesized   52.1%                 57.8%                 59.7%
netlist
================================ ===================== ===================== ===================

The aim's outline was laid out and routed globally, and its best floorplan left 204 tracks of overflow against the bar of 107, so the compact die takes the goal's.

Where the width comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev C's layout was measured at global route by the route study (``make route-study``), which takes the router's capacity and usage of each gcell and the guides of each net. The array, the two channels and the check-bit macro keep their sizes and their places from the east edge, so the width comes out of the west column, which narrows from 89.5 to 65.3 um, and out of the arm beside the notch, which narrows from 118.2 to 94.0 um.

* The west column's cells take 27% of its area in Rev C, and its vertical wires take 23% of its vertical tracks on average and at most 40 um of its 89.5 um width in its busiest row, so its width is bound neither by cells nor by vertical routing. The east-west buses that cross it stay as they are.
* Each channel's vertical wires take 8.3 um of its 30 um on average and 14.3 um in its busiest row, but its edges carry the macros' pin wires and the way mux. A narrower channel also moves the array's west columns east under the notch's corner, which stays where the notch's width puts it, and so moves the gap under the notch over another part of the array: with 26 um and 22 um channels the same floorplan left 242 and 1,417 tracks of overflow against 117 with 30 um. The channels stay 30 um wide.
* The check-bit macro stays beside the array with its pins facing west, at 67.44 um.

The elbow
~~~~~~~~~

The released floorplan sets the register files a set-state gap (24 um) west of the tag macro, with the request queue west of them, which needs a core of at least 296 um. The compact die's arm is 94.0 um wide, so the register files move to the arm's west side, 14 um from the core's west edge with their pins facing east, and the tag macro keeps its place 12 um from the notch's west edge with its pins facing west. The set-state logic takes the 26.3 um between their pin edges, against 24 um released, so the loop's wires run between facing pins as before. The 14 um west of the register files leave the crossbar's request pins beside them room to reach the logic on the lower layers. The request queue stays along the west edge beside the crossbar's request pins, and two thirds of its cells now lie south of the register files, towards the data path that it feeds.

================= ========================== ==========================
Macro             1.06 GHz die, Rev C         Compact die
================= ========================== ==========================
Register files    x 42.672 um, pins east      x 16.176 um, pins east
Tag macro         x 75.072 um, pins west      x 50.880 um, pins west
Both at           y 214.368 um                y 214.368 um
================= ========================== ==========================

Write data and the gap under the notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev C makes each channel's copy of the write data with 256 two-input gates that the placer set beside their shared source, west of the check-bit macro, so both copies of a bit ran east side by side, over the macros' top rows and through the gap between the array and the notch. In the compact die the gates of both copies join the west channel's region. One wire a bit, the shared write data, crosses from the source to the west channel, where channel 0's copy feeds its four macros, and channel 1's copy, which holds still but for a write to its ways, runs on to the east channel. With each channel's gates in its own channel the shared write data, which changes on every access, would run on to the east channel instead, and after the clock tree that floorplan read 0.8 mW more in the data path's gates and buffers.

During both global placements a soft blockage keeps the gap over the westmost column of data macros, between the array's top and the notch's level, at most 20% full, so that the buses from the west column to the miss strip cross it. Cells are placed to a target density of 55%, and the placer swells cells where the routes would fill more than 85% of the capacity. The tree's leaves gather sinks within 50 um, because on the spread placement the tree builder had left up to 172 leaves of ten sinks or fewer, against 32 on a denser one.

Pins
~~~~

Every pin keeps its edge and the 1.06 GHz die's order. The west edge keeps its height, so the crossbar's pins keep their places. The miss and fill pins keep their offsets from the notch's corner, which moves 24.192 um west with the width. The south edge's control, clock and test pins keep their order and the start of their span, 4 um from the die's west edge, and are spread to 6 um west of the check-bit macro, their centres from 4.2 to 61.2 um in place of 4.3 to 85.3 um. The integration notes list the places.

Utilization band
~~~~~~~~~~~~~~~~

The floorplan check reads each die's band on the L's utilization from that die's settings. The released dies start at 52% and keep the band of 50 to 60%, 2 points under their start to 8 points over it. The compact die's outline is set by the next chip's pitch, and its synthesized netlist fills 57.8% of the L, so its band is 56 to 66% by the same rule.
