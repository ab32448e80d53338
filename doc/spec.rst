.. ===========================================================================
.. spec.rst : block plan, floorplan and clocking
.. ===========================================================================

=================================
Dambulla-LMSE block specification
=================================

Dambulla-LMSE is the live-migration snapshot engine of one IOMMU. It holds
the IOMMU's device-ID map, domain-ID map and per-guest queue context in 20
SRAM macros, answers the translation pipeline's map lookups, and moves one
guest's share of those tables out to memory (save) or back in (restore)
during migration. It also filters guest page writes and logs new pages to
a ring in memory. What is seen at the ports and registers is given in the
Dambulla-LMSE interface specification, and this document does not repeat
it.

The block is implemented flat in ASAP7 as one level, ``dambulla_lmse``,
with one clock of 909 ps (1.1 GHz) at SS, 0.63 V and 100 C. The planned
size is 50,000 standard cells and 20 macros. The top module, the level,
the design name and the sign-off configuration all use the name
``dambulla_lmse``, and every other module carries the prefix ``lmse_``.

1. Design
=========

1.1 Units
---------

Each unit below is one module in one file. Latencies are in cycles of
``clk``.

===================== ============================== ==========================
Module                Function                       Throughput and latency
===================== ============================== ==========================
``lmse_cfg``          Configuration packets,         One 64-bit word a cycle
                      control registers, table       on each link
                      accesses, responses
``lmse_table``        Ten map banks, two context     One access per bank a
                      macros, one arbiter per bank,  cycle, bounded wait
                      initialization sweep           (section 3)
``lmse_lookup``       Lookup pipeline                4 cycles from acceptance
                                                     to response, one request
                                                     a cycle
``lmse_scan``         Map scan with one row pointer  ``SCAN_WIDTH`` entries a
                      per bank, record packing,      cycle, at most one line
                      CRC-32C                        a cycle
``lmse_stage``        Staging buffer, 64 lines of    Packer to AXI write
                      256 bits                       bursts, AXI read data to
                                                     unpacker
``lmse_restore``      Verify pass, write pass,       Ten map queues of 4
                      per-bank queues, invalidation  entries, one context
                      sweep                          write
``lmse_dirty_filter`` 4-way, 128-set page filter     One event a cycle, way
                                                     written 3 edges after
                                                     acceptance
``lmse_dirty_log``    Log entries, line assembly,    Four entries a line,
                      ring pointers, flush           flush after 64 idle
                                                     cycles
``lmse_quiesce``      Queue-control link             24-bit timeout counter
``lmse_axi``          AXI4 manager, 256-bit data     8 write and 4 read
                                                     bursts outstanding
``lmse_crc32c``       CRC-32C over one 256-bit line  Combinational
``lmse_sram_1rw``,    Wrappers of the macros and     None
``lmse_rf_1r1w``,     the clock gate cell
``lmse_clock_gate``
===================== ============================== ==========================

The lookup pipeline registers the request at the pin, reads the addressed
bank in the next cycle at the highest priority, registers the read data
beside the bank and registers the response at the pin. A request accepted
at edge *n* is sampled as a response at edge *n* + 4. The requirement is 5
cycles including the port registers, so one cycle is spare.

2. Save and restore
===================

2.1 Save
--------

A save runs in phases. It writes a header line, the guest's queue context
as one 256-bit line, the domain-ID map at 2 entries a cycle (256 cycles),
the device-ID map at ``SCAN_WIDTH`` entries a cycle (2,048 / ``SCAN_WIDTH``
cycles), and a trailer line. The trailer carries one record count for each
map and the CRC-32C of every line before it.

Each row of a map that holds an entry of the guest becomes a record: a
16-bit group header (row index and keep mask) followed by the kept entries
without their valid and guest fields, 24 bits each. A full device group
takes 16 + 8 x 24 = 208 bits, which is less than a 256-bit line, so the
packer sustains one group a cycle at one line a cycle whatever the guest
owns. Each map phase ends with a header whose keep mask is zero. No group
writes such a header, so the unpacker always knows which map a record
belongs to. The image format is given in the interface specification,
section 5.1 Image format.

The scan reads the banks near the west edge, and the packer sits in the
centre of the die. Bank read data is registered at both ends of that path,
and again on the way from the packer to the staging buffer at the east
edge. The staging buffer holds 64 lines in four 64x64 register files, one
64-bit lane each, and hands them to the AXI unit as bursts of up to 16
beats that never cross 4 KB.

2.2 Restore
-----------

A restore reads the saved lines twice through the staging buffer. The
verify pass recomputes the CRC-32C and the record counts and compares them
with the trailer. Only when they match does the write pass unpack the
records, insert the target guest number and the valid bit, and queue each
entry for its bank. Each bank has a queue of 4 entries, and the context
line is written through one 256-bit context write.

The write pass recomputes the CRC as well. When it ends in any error (a
read error response, a CRC or count mismatch, an abort or an AXI reset),
a sweep invalidates every map entry that holds the target guest number,
and a distinct error status is reported. A verify-pass error changes no
table. The statuses are listed in the interface specification, section 3.3
Registers.

3. Bank arbitration
===================

Each of the ten map banks and each context macro performs one access a
cycle. The order of priority in every cycle is given below.

======== ==========================================================
Priority Access
======== ==========================================================
1        Lookup
2        Scan read, restore write or invalidation sweep (never two
         at once, because save and restore exclude each other)
3        Configuration table access
======== ==========================================================

The scan keeps one row pointer for each bank and a realignment buffer two
rows deep. A lookup then costs the scan only the slot of the bank it reads,
and the packer takes a row once all eight of its banks have been read.
During a save, scan reads also take priority over configuration accesses,
so configuration writes cannot lengthen the 256-cycle scan. A configuration
access then waits at most until the scan ends.

An access that has lost its bank to lookups for 8 cycles in a row gets the
bank in the next cycle, and ``lkup_req_ready`` is held low for that one
cycle. The lookup latency counts from the accepted request, so it is
unchanged. Lookups lose at most one cycle in nine.

The worst case for the scan is a lookup to one bank in every cycle (for
example, every device ID with ID[2:0] = 3). That bank loses 8 cycles and
wins the ninth, so it reads one row every 9 cycles. The other seven banks
run ahead until the realignment buffer is full and then wait for it. The
scan ends when the slow bank has read its 256th row, so the device-ID scan
takes at most 9 x 256 = 2,304 cycles. Lookups spread over several banks
take fewer slots from each, so no pattern is slower. The same bound of one
slot in nine holds for restore writes into a bank queue and for a
configuration access made outside a save and outside an invalidation.

Map and context macros have no write mask. A configuration write of part
of a row (one 64-bit word of a 128-bit context row) is a read-modify-write
that holds its row in the arbiter until the write is done. A second write
to the same row waits, so no update is lost.

4. Dirty logger
===============

4.1 Filter pipeline
-------------------

The filter takes one page-write event a cycle. The set index is
guest[6:0] ^ page[6:0] ^ page[13:7], which selects one of 128 sets, and
each of the four ways is one 128x64 register file. Each set has a
round-robin pointer in flops (128 x 2). The pipeline stages are listed
below.

========= =====================================================
Edge      Stage
========= =====================================================
*n*       Event registered at the pin
*n* + 1   All four ways read at the set index
*n* + 2   Compare, victim choice and way write registered,
          round-robin pointer advanced, log entry passed to
          the log
*n* + 3   Way written in the register file
========= =====================================================

A hit drops the event. A miss writes {guest, page} into the way named by
the set's pointer and sends a log entry. The compare, the forwarding and
the way update must close in one cycle from the registered read data (the
filter loop in section 7), so that repeated sets never stall the port.

Two forwarded updates are needed. The way write is registered, so an event
accepted at edge *n* writes its way at edge *n* + 3. The event after it
reads its set at edge *n* + 2, before that write. The event two behind
reads at edge *n* + 3, in the same edge as the write, and the register file
returns the old data when a read and a write meet on one row. Only the
event three behind reads the new contents. The compare therefore takes
the way updates of the two events before it, for the same set, in place of
the ways read from the register file, and the later of the two wins. The
round-robin pointers are flops updated at edge *n* + 2, so they need no
forwarding.

Logging is enabled for each guest by a 256-bit enable register. A filter
clear sweeps the 128 sets in 128 cycles with ``dirty_ready`` low, after
the events already accepted have passed the compare.

4.2 Ring
--------

The ring has four pointers, counted in 64-bit entries. The head is written
by software. The reserve pointer advances when the filter accepts a new
entry, the issue pointer when a line's write is sent, and the tail when
that write's response returns. A new entry is accepted only when the
reserve pointer is behind the head by less than the ring size, so an entry
that has been accepted but not yet written is never overwritten.
Otherwise the event is dropped and counted, the filter is not updated for
it, and the overflow flag is set.

Entries are packed four to a 256-bit line. A partly filled line is written
with its unused WSTRB bytes low after 64 idle cycles, on a flush command,
and when a quiesce has its three conditions, so no accepted entry waits for
more events. The log's line buffer raises a stall toward the filter before
it is full, because the events already in the filter pipeline must still
be absorbed.

The rules for a log write answered with an error, for an AXI reset and for
quiesce completion are given in the interface specification, sections 2.2
AXI reset alone, 8.2 Ring and 9 Quiesce.

5. Memories
===========

All macros are ASAP7 abstract views from the flow's platform, used through
the wrappers. They have a typical timing view only, so the constraints
derate them by 10% and every figure that rests on them is an estimate.
The instances are listed below.

======================= ====================== ============ ======= ==========================
Instances               Macro                  Size (um)    Area    Use
                                                            (um2)
======================= ====================== ============ ======= ==========================
``u_dev_bank[0..7]``    ``fakeram7_256x32``    8.36 x 42.0  2,809.0 Device-ID map, 2,048
                                                                    entries, bank ID[2:0]
``u_dom_bank[0..1]``    ``fakeram7_256x32``    8.36 x 42.0    702.2 Domain-ID map, 512
                                                                    entries, bank ID[0]
``u_qctx[0..1]``        ``fakeram_256x128``    16.72 x 84.0 2,809.0 Queue context, 256 bits
                                                                    for each of 256 guests
``u_stage[0..3]``       ``fakeregfile_64x64``  8.36 x 28.0    936.3 Staging buffer, one
                                                                    64-bit lane each
``u_filter_way[0..3]``  ``fakeregfile_128x64`` 8.36 x 33.6  1,123.6 Dirty filter, one way
                                                                    each
Total, 20 macros                                            8,380.1
======================= ====================== ============ ======= ==========================

Every macro has its signal pins on M4 along its left edge and obstructs M1
to M4 only, so M5 to M7 can cross over it. The register files have write
masks, which are tied high in the wrapper because every write is a whole
entry. The ``fakeram`` macros have none.

6. Clocks, resets and modes
===========================

6.1 Clock and modes
-------------------

There is one clock, ``clk``, created on the port of that name in every
mode. The modes are listed below.

========= ================ ============ =======================
Mode      ``dft_scan_en``  Period       Uncertainty (setup,
                                        hold)
========= ================ ============ =======================
``func``  0                909 ps       27 ps, 8 ps
``shift`` 1                10 ns        27 ps, 8 ps
========= ================ ============ =======================

The clock gates are ``ICGx2_ASAP7_75t_R`` cells behind
``lmse_clock_gate``, with the test enable driven by ``dft_scan_en``. Each
unit gates its wide datapath registers, which carry no reset, by its own
activity. Control registers (state, counters, valid bits) stay on ``clk``.

6.2 Resets
----------

``rst_n`` is an active-low synchronous reset from the IOMMU's reset
synchronizer, timed as a north input. ASAP7 scan flops have no asynchronous
reset, so no reset in the block is asynchronous. ``rst_n`` is registered
at the pin and fanned out through one further register stage per region,
so the internal reset ``rst`` lags the pin by two cycles. The ready outputs
and the valid outputs toward the ports are flops that sample ``rst_n``
straight from the pin, so they fall in the first cycle after ``rst_n`` is
seen low. Work accepted before that is discarded without a response.

``axi_aresetn`` is the AXI interface's own reset, shared with the fabric.
It clears the AXI unit's channel and outstanding-burst state and nothing
else. At power-on both resets are asserted together. The effects of each
reset alone are given in the interface specification, section 2 Resets and
initialization. In short, the AXI unit drains after ``rst_n`` alone, and
every AXI transfer in flight ends with an error status after
``axi_aresetn`` alone.

After ``rst_n``, every ready output stays low until the AXI
drain has finished and the initialization sweep has written zero to
all 256 rows of every map and context macro and to all 128 filter sets.
The sweep takes 256 cycles. No lookup or filter compare can then read an
unwritten macro row.

The minimum length of each reset follows from what it must clear before it
ends. The items for ``rst_n`` are listed below, counted in edges after
``rst_n`` is first sampled low.

============================================ ======= =========================
Item                                         Edges   Reason
============================================ ======= =========================
Pin register, ready and valid outputs        1       Readies low from here
Regional register stage                      1       ``rst`` reaches every
                                                     region
Control flops, pipeline valid bits and the   1       Run flags low before the
run flags (sweeps done, AXI drained)                 pin may rise
Pipelines cleared by flushing                13 max  See below
Handshakes                                   0       See below
============================================ ======= =========================

The ready flops sample the pin, so ``rst_n`` must stay low until ``rst``
has cleared the run flags. Otherwise a ready would rise again while the
logic behind it was still running. That needs three edges. Handshakes add
nothing, because every port's ready and valid falls at the first edge,
and the AXI unit is not reset by ``rst_n`` but drains for as long as it
needs after the reset. The minimum for both resets is 16 cycles. The 13
edges beyond the need are the limit for any pipeline whose stages are
cleared by flushing behind a reset valid bit instead of by their own
reset, so such a pipeline must be no deeper than 13 stages.

``axi_aresetn`` is sampled by the ``axi_bready`` and ``axi_rready`` flops
and by the AXI unit's reset register, and one further edge clears its state
and signals the loss to the save, restore and log units. It needs two
edges and has the same 16-cycle minimum.

6.3 Scan
--------

Full scan uses 8 chains of about 1,000 flops each, stitched in placement
order. Flops are swapped to ``SDFHx1_ASAP7_75t_R`` by a script after
synthesis, because the flow's scan insertion fails on ASAP7. The chains
invert, since that cell has only a QN output. Scan shift runs at 100 MHz.

7. Timing budgets
=================

The budgets below are at SS with 5% OCV and the 10% macro derate. The
flops are ``SDFHx1_ASAP7_75t_R`` after the scan swap, whose clock to QN is
97 to 118 ps and setup 36 ps at SS, so a register costs about 140 ps of
each cycle. The macro read time is 218 ps in the view and 240 ps derated,
and the macro setup and hold are 50 ps, 55 ps derated. The OCV term is 5%
of the logic and flop delay, about 45 ps on a full register-to-register
stage and about 30 ps on the shorter paths next to a macro. The macro read
itself carries the 10% derate instead.

The port budgets count from the mean clock arrival at the port registers.
Their 25 ps term covers OCV on the path and the spread of the port
registers around that mean arrival. The derivations are listed below.

============================== ================================== ===========
Path                           Derivation (ps)                    Budget
============================== ================================== ===========
Register to register           909 - 27 - 45 - 140                about 700
Macro read data to register    909 - 27 - 240 - 30 - 36           about 575
Register to macro input        909 - 27 - 118 - 55 - 30 - 20      about 660
Filter loop (read data,        909 - 27 - 240 - 55 - 30           about 555
compare, forward, victim,
way write)
West input to first register   909 - 365 - 27 - 36 - 25           about 455
North input to first register  909 - 410 - 27 - 36 - 25           about 410
East input to first register   909 - 500 - 27 - 36 - 25           about 320
West output from last register 909 - 365 - 27 - 25                about 490
North output from last         909 - 410 - 27 - 25                about 445
register
East output from last register 909 - 500 - 27 - 25                about 355
============================== ================================== ===========

The register-to-macro path loses the 20 ps by which the macro clock runs
ahead of the flops (section 10). The output budgets include about 110 ps of
clock to QN. At SS a gate takes 25 to 45 ps, so 700 ps is about 15 levels
of logic. Paths that cross the die (bank data to packer, packer to staging,
AXI read data to the restore queues) get a register stage at each end.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle 1.3 times taller than wide at 53% utilization.
Utilization counts the standard cells after the scan swap plus the macros,
over the core area. With a cell area *A*\ :sub:`c`, the core is

   *A* = (*A*\ :sub:`c` + 8,380 um2) / 0.53,
   *W* = sqrt(*A* / 1.3), *H* = 1.3 *W*.

The plan's estimate of 6,600 um2 of cells gives a core of about 28,300 um2,
147 um wide and 191 um tall. The RTL is frozen at commit 9715038, and the
outline follows from the measured cell area of the frozen RTL. With
7,857 um2 of cells after the scan swap, the core is
(7,857 + 8,380) / 0.53 = 30,640 um2, so *W* = 153.5 um and *H* = 199.6 um.
The floorplan script rounds the width up to 0.432 um and the height to the
2.16 um grid of four rows, which gives the outline listed below. The die
adds a margin of 2.16 um on each side.

=============================== ================ =========================
Quantity                        Plan estimate    Frozen RTL
=============================== ================ =========================
Standard cells                  50,000           52,219 after synthesis
Cell area after scan swap       6,600 um2        7,857 um2
Core outline (width x height)   147 x 191 um     153.792 x 200.880 um
Die outline (width x height)                     158.112 x 205.200 um
Utilization at the floorplan    53%              52.6%
=============================== ================ =========================

8.2 Regions
-----------

The data flow runs west to east across the short dimension. The column
widths follow from the macros. A facing pair of stacks is 8.36 + 14 + 8.36
= 30.7 um wide, and one such pair stands at each side edge. That leaves a
centre 147 - 2 x 30.7 = about 85 um wide. The regions are listed below.

================ ============================================================
Region           Contents
================ ============================================================
West column,     Eight device-ID banks in two stacks of four, 4 x 42 um and
31 um            three gaps of 0.096 um (168.3 um) tall, at the top of the
                 column. The gaps keep the M4 spacing to a bank's lowest
                 pin. The west stack is mirrored
                 and flush with the west edge, and the 14 um channel between
                 the stacks holds the bank arbiters, the lookup pipeline, the
                 scan read registers and the lookup port registers. The strip
                 of about 23 um below the stacks carries the dirty-event path.
North centre     Domain-ID pair (30.7 um wide, 42 um tall) against the west
                 column, then the queue context pair (16.72 + 14 + 16.72 =
                 47.4 um wide, 84 um tall), 78 um in all, flush with the north
                 edge. The remaining 7 um lies beside the east column, which
                 holds no macro at that height.
South centre     Four filter ways as two facing pairs side by side (61.4 um
                 wide, 33.6 um tall), flush with the south edge, with
                 ``lmse_dirty_filter`` in their channels.
Centre band,     Packer, CRC, restore unpacker and queues, ``lmse_cfg`` and
about 74 um      ``lmse_quiesce``. The height is 191 - 84 - 33.6.
East column,     Four staging macros as a facing pair of two-high stacks
31 um            (56 um tall) at mid-height, with ``lmse_stage`` in the
                 channel. ``lmse_dirty_log`` and ``lmse_axi`` are placed
                 above and below it by the east pins.
================ ============================================================

Macros keep orientations R0 and MY only, so their M4 pins stay horizontal
and face a channel. A channel that holds logic is at least 14 um wide,
because rows narrower than that beside a macro get no tap cells. Macros
abut back to back or leave a full channel. Soft blockages cover the mouths
of narrow channels.

8.3 Pins
--------

Pins are placed by script from the port groups. Horizontal pins are on M4
and M6 at the west and east edges, on M6 where a macro lies behind the
edge, and vertical pins are on M5 and M7 at the north edge. The south edge
has no pins. The pins of each edge are counted below from the port list.

====== ======================================================= ===== ===========
Edge   Port groups                                             Pins  Edge (um)
====== ======================================================= ===== ===========
West   ``clk`` (middle), lookup request and response (upper),  99    191
       dirty events (lower half)
North  Configuration, queue control, ``rst_n``, scan           174   147
East   AXI4 manager and ``axi_aresetn``                        673   191
Total                                                          946
====== ======================================================= ===== ===========

The east edge is the densest at about 3.5 pins per um. The write and read
data buses (512 pins) are centred on the staging macros, on M6 where they
cross them.

9. Power grid
=============

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, M5 straps at a 5.4 um pitch, M6 straps at 2.7 um and M7
straps at 5.4 um over the whole core, and an M8 and M9 mesh at 10.8 um. Over each macro the M5 straps
are twice as dense (2.16 um pitch) and connect the macro's M4 supply pins
to the core's M6 straps. The supplies enter
from M9 at the bump pitch given in the integration notes, and sign-off
takes them as the power sources.

The full-activity macro power used for IR analysis is listed below.

======================== ===== ========= ==========
Macro                    Count mW each   mW
======================== ===== ========= ==========
``fakeram7_256x32``      10    2.0       20.0
``fakeram_256x128``      2     4.5       9.0
``fakeregfile_64x64``    4     2.0       8.0
``fakeregfile_128x64``   4     3.0       12.0
Total                    20              49.0
======================== ===== ========= ==========

The standard cells are estimated at about as much again, about 50 mW,
until the workload run gives their activity. The block then draws about
100 mW over 0.028 mm2, near 3.5 W/mm2, or about 160 mA at 0.63 V. The
static IR limit is 3% per rail, which is 19 mV at 0.63 V, so the drop is
analysed with the currents of the SS corner. The M8 and M9 mesh is
therefore dense, and its pitch is set from the first power run.
These figures rest on the abstract macro views and are estimates.

10. Clock tree
==============

``clk`` enters at the middle of the west edge. The insertion delay is at
most 350 ps to every flop and macro clock pin at SS, which matches the
translation pipeline's tree, and the skew over all of them is within
80 ps. The tree uses SLVT ``BUFx12`` cells and its wires are estimated on
M5.

Synthesis gives one clock gate to each enable, 103 in all, some with 260
flops spread over the core. The tree builder hung a tree of up to three
levels below each such gate and balanced the gates against the free
register tree with delay buffers, four of them ahead of the free tree's
first level: from one placement the balanced sinks lay between 327 and
400 ps. So before the tree is built each gate is split
(``flow/lib/clock_gates.tcl``) into copies of at most 20 of its flops,
cut across the longer side of their spread and each placed amid its
group, and all become SLVT ``ICGx4``. Every copy has the gate's clock,
enable and test-enable inputs, so every flop sees the same gated clock.
The tree is then built on the clock net alone, so each copy drives its
flops without buffers, and the gates stand at the level of the leaf
buffers. Leaf clusters span at most 40 um: at 60 um one leaf net of 20
flops spread over 26 x 40 um, and its flops saw 80.8 ps of clock slew at
TT against the limit of 60 ps. The gate copies' test-enable pins are
repaired with the scan-enable tree at the clock stage. From the same placement the balanced sinks lay between 256 and
317 ps (278 to 340 ps with copies of at most 24 flops, 255 to 316 ps with
16).

The tree builder keeps the flops behind one gate copy or one leaf buffer
within a few picoseconds of each other, but leaves these groups spread
over about 70 ps. A balancing step (``flow/lib/clock_balance.tcl``) then
measures every group at SS and puts ``BUFx4`` SLVT buffers in front of
each group that starts more than 50 ps before the latest sink: at the
clock pin of its gate copy, at the input of its leaf buffer where that
drives flops alone, else in front of its flops on the leaf net, and at
the input of each macro's branch buffer. The latest sink is never moved,
so the step costs no insertion delay, and the 30 ps left of the 80 ps
skew limit is for routing.

The tree builder leaves some level buffers at their tree's tap, up to
73 um from the buffers that they drive. Before global routing, each tree
buffer that stands more than 25 um outside the box of its loads is moved
to the nearest point of that box, with the dummy loads of its net.

The macro clock pins are taken off the register tree before CTS, because
the tree builder would otherwise balance them as a tree of their own. After
the tree is built, each macro gets a ``BUFx12`` of its own beside its clock
pins, fed from the net one level above its nearest ungated leaf buffer. A
macro clock pin loads 25 fF, as much as about twenty flops, so it is never
hung on a tree net directly. The branch reaches the macro about one buffer
ahead of its neighbouring flops, which gives the macro read path time, and
the flop tree's own skew is budgeted at 80 - 20 = 60 ps.

The offset shrinks to about 12 ps at FF, which does not cover the macros'
55 ps input hold. One hold cell is therefore planned on each flop-driven
macro input. The write masks are tied high and the clock pins are not
counted, which gives the inputs listed below.

======================== ===== ======================================= ======
Macro                    Count Driven inputs per macro                 Total
======================== ===== ======================================= ======
``fakeram7_256x32``      10    8 address, 32 data, chip and write      420
                               enable = 42
``fakeram_256x128``      2     8 address, 128 data, 2 enables = 138    276
``fakeregfile_64x64``    4     6 + 6 address, 64 data, 2 enables = 78  312
``fakeregfile_128x64``   4     7 + 7 address, 64 data, 2 enables = 80  320
Total                                                                  1,328
======================== ===== ======================================= ======

The 1,328 hold cells take about 80 um2, about 1% of the cell area against
the limit of 10%. The read data leaves a macro at least 196 ps after its
clock at the fast side (218 ps less 10%), so it still holds at the flops.
SLVT cells must stay under 25% of all cells. RVT is the base flavour for
flops and logic.

10.1 Measured tree
------------------

The tree of run r05 is listed below from the project's clock script,
first on the clock-stage database with placement parasitics and clock
wires on M5, then on the final database with parasitics extracted from
the routed wires. The clock stage split the 103 gates into 427 copies and
put 9 balancing buffers in front of early groups.

================ ===== ============ ============ ============ ===========
Pins             Count Min (ps)     Mean (ps)    Max (ps)     Extracted
                                                              max (ps)
================ ===== ============ ============ ============ ===========
Flops            9,868 243.5        266.9        300.2        370.3
Clock gates      427   217.3        232.0        262.1        278.2
Macro clock pins 28    244.5        256.8        281.2        274.3
================ ===== ============ ============ ============ ===========

At the clock stage the skew over flops and macro pins is 56.7 ps and the
latest pin lies 50 ps inside the insertion limit. After routing the
flops lie between 228.4 and 370.3 ps (mean 252.8 ps) and the skew is
142.0 ps: 132 flops of the free tree's branch in the west column's
channel, fed by long tree wires, lie over 350 ps. In run r05b (60 um
leaf clusters, M6 and M7 straps at 5.4 and 10.8 um) the routed tree lay
between 200.9 and 296.5 ps with 61.9 ps of skew. Hold repair at the clock
stage of r05 inserted no delay cells; global routing inserted 1,768 with a
15 ps margin, 2.77% of the cell area in all.

In run r23 the extracted tree lies between 190.7 and 291.2 ps, the flops
between 217.8 and 291.2 ps and the macro clock pins between 242.3 and
277.5 ps, with 73.4 ps of skew over flops and macro pins.


11. Size
========

``SCAN_WIDTH`` is the sizing parameter. At the first synthesis the cells
are counted and ``SCAN_WIDTH`` is set within 4 to 8 to come nearest
50,000 cells. A width of 4 gives a 512-cycle scan, the longest accepted.
The plan's estimate at ``SCAN_WIDTH`` = 8 is given below.

==================================== ===============
Unit                                 Estimated cells
==================================== ===============
Scan, pack and CRC                   10,000
Restore and bank queues              9,000
Table store and lookup               6,000
AXI manager                          6,000
Dirty filter and log                 7,000
Configuration and quiesce            4,000
Scan flops, clock tree, buffers      8,000
Total                                50,000
==================================== ===============

The scan figures scale by 8 / ``SCAN_WIDTH``: 256 cycles, and 2,304 under
lookups, at width 8, and 512 and 4,608 at width 4 (interface
specification, section 5.3). ``SAVE_SCAN_CYCLES`` is sized for the longest
scan, 9 x 2,048 / ``SCAN_WIDTH`` cycles, so it has 12 bits at width 8 and
13 at width 4.

12. Verification
================

12.1 Testbench
--------------

The self-checking testbench ``dambulla_lmse_tb`` is written from the
interface specification against a reference model, not from the RTL. Each
run is chosen by plusargs, has a watchdog, bounds every wait and ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line. All runs together take
under 40 seconds of Verilator time. The runs are listed below.

=========================== ===================================================
Run                         Content
=========================== ===================================================
``test=workload``           Save, restore, lookups every cycle and dirty events
                            every cycle together. Prints the three figures
                            below and gives the activity for power.
``test=arbitration``        Lookups every cycle (random indices, and all on
                            bank 3) during a save, a restore and configuration
                            reads, each with a cycle bound. A save with
                            back-to-back configuration writes to other guests.
                            A save under lookups that swing between banks 3
                            and 7 every 9 cycles, with ``SAVE_SCAN_CYCLES``
                            checked against the span of held-back lookups.
``test=save_restore``       Guest 9 owning domain group 5 and device group 7
                            saved and restored and compared with the model.
                            Context words alone and back to back. Write-pass
                            errors, memory changed between passes, abort in
                            each pass, RESTORE_LINES rewritten during each
                            pass.
``test=dirty_log``          Ring nearly full with write responses held, partial
                            lines and flushes, log writes answered with SLVERR,
                            ``axi_aresetn`` alone with log lines in flight.
``test=filter``             Two events to one set in consecutive cycles,
                            repeated-set bursts, filter clear during events,
                            per-guest enable, reset at every set of a clear.
``test=quiesce``            Conditions in every order, timeout, late and
                            unexpected messages, resume, completion with a
                            stalled fabric, each model counterexample. A
                            QUIESCE that times out behind a stop that owes
                            messages, then a RESUME before and after the
                            late message. Messages taken before and at the
                            edge that transfers a stop, a resume or a
                            timed-out stop.
``test=reset_block``        ``rst_n`` in each beat of a burst and with a
                            response outstanding against a fabric that is not
                            reset, ``rst_n`` alone in every kind of traffic,
                            an access in the first cycle after reset,
                            four-state start.
``test=reset_axi``          ``axi_aresetn`` alone in save, restore and log
                            traffic, and the first access after it.
``test=reset_both``         Both resets at the 16-cycle minimum, together and
``+seed=1``                 alone, from a random start state.
``test=config``             Every register and opcode, error and busy
                            statuses, every table kind, response
                            back-pressure.
``test=restore_window``     Writes of ``RESTORE_BASE`` and ``RESTORE_LINES``
                            in every decision cycle of both passes and the
                            invalidation, and the one-cycle window of a
                            RESTORE with a bad length.
``test=log_window``         Writes of ``LOG_BASE`` and ``LOG_SIZE`` in every
                            phase of a log line, under sustained events and
                            with events still in the filter.
=========================== ===================================================

The workload run prints the figures below, which sign-off compares with
their limits.

=========================================== =========================== =====
Figure                                      Measured over               Limit
=========================================== =========================== =====
``FIGURE save_scan_cycles N``               Device-ID scan of one full  512
                                            save, first to last bank
                                            read, no lookups
``FIGURE dirty_stall_cycles N``             Cycles with ``dirty_valid``  0
                                            high and ``dirty_ready``
                                            low, back-to-back events
                                            on repeated sets, ring not
                                            full
``FIGURE lookup_latency_cycles N``          Largest request to response 5
                                            latency
=========================================== =========================== =====

The design is expected to give 256, 0 and 4 at ``SCAN_WIDTH`` = 8.

The bench takes the block's scan width from ``+scan_width`` (8 when
absent) for every bound that depends on it. ``make check-scan-width4``
builds the bench on a copy of the RTL whose default ``SCAN_WIDTH`` is 4
and runs ``test=scan_load``, the swinging-lookup save of
``test=arbitration`` alone, where the scan lasts about 4,600 cycles.
``make check-scan-width4-bad`` shows that a 12-bit count fails that run.

12.2 Models
-----------

The quiesce link and the filter pipeline are model-checked in Murphi
before their RTL is written, at the smallest size at which requests
collide. The first model covers the messages of the queue-control link, in
which a message that a state does not expect is an error. The second
follows the filter pipeline of section 4.1 cycle by cycle, with all its
tables and only the stated forwarding, for one set and the events that can
be in flight together. Both check ownership, data, order and deadlock.
``make model`` runs them outside CI with ``rumur``, and each counterexample
becomes a case of ``test=quiesce`` or ``test=filter``.
The quiesce model takes the offer and the transfer of a request as one
step, so messages taken between the two are covered by ``test=quiesce``
alone.

12.3 The project's own checks
-----------------------------

Short scripts of the project cover what the sign-off command does not
measure:

- insertion delay to every flop and macro clock pin, and skew, after CTS,
- hold buffer area and SLVT share,
- utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers of the placed design (run in CI),
- a scan shift simulation through every chain,
- a four-state Icarus simulation in which no control output is unknown
  after reset,
- the bench's ``test=scan_load`` on the RTL at ``SCAN_WIDTH`` 4 (run in CI
  and at sign-off).

13. Sign-off
============

The sign-off configuration is ``signoff/dambulla_lmse.toml``, which
includes the locked limits ``signoff/dambulla_lmse.limits.toml``. It
declares the ``func`` and ``shift`` modes with their constraints, the
project's own behavioural models of the four macros, and the scan ports
that appear only after the scan swap. The targets and where each is
checked are listed below.

========================================= ================ ====================
Target                                    Limit            Checked by
========================================= ================ ====================
Setup at SS with 5% OCV                   909 ps           ``signoff``
Hold at SS and FF                         0 ps slack       ``signoff``
Port budgets and skew at port registers   Section 7        ``signoff``
Static IR drop per rail                   3%               ``signoff``
Insertion delay, flops and macros         350 ps           Own script
Skew, all clock pins                      80 ps            Own script
Hold buffer area                          10% of cells     Own script
SLVT cells                                25% of cells     Own script
Utilization at the outline                53%              Own script
Lookup latency                            5 cycles         Testbench
Device-ID scan, no lookups                512 cycles       Testbench
Stall on repeated sets                    0 cycles         Testbench
========================================= ================ ====================

CI runs ``signoff run --only lock,design,bench`` on every landing, with
mutants once the testbench passes and coverage from RTL freeze. It runs the
flow through global placement, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply, then ``signoff run --early`` on the placed design and the
floorplan check of section 12.3. ``make signoff`` rebuilds the block from
a clean checkout to GDS and runs the whole command and the project's own
checks. It takes hours and runs outside CI.

The block is signed off when one such run gives ``SIGNOFF PASS`` and the
project's own checks pass. Until then each miss stands in
``signoff/pending`` with its figure.
