.. ===========================================================================
.. interface.rst : ports, registers, packets and ordering rules
.. ===========================================================================

=====================================
Dambulla-LMSE interface specification
=====================================

Dambulla-LMSE is the live-migration snapshot engine of one IOMMU. This
document gives everything that can be seen at its ports: the port list,
the configuration packets and registers, the table entry formats, the saved
image, the dirty log, the queue-control link, resets, and the outcome of
every case in which two requests meet on one address or resource. A
testbench written from this document alone must be able to check the block.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready link takes place at a rising edge at which both valid and ready
are high. On every valid/ready link a valid, once high, stays high with its
data unchanged until the transfer. Cycle counts below are rising edges of
``clk``.

1. Ports
========

1.1 Clock, reset and test
-------------------------

The clock, resets and scan ports are listed below.

=================== === ===== ===============================================
Port                Dir Width Description
=================== === ===== ===============================================
``clk``             in  1     Clock, 1.1 GHz (909 ps) in function, 10 ns in
                              scan shift
``rst_n``           in  1     Block reset, active low, synchronous
``axi_aresetn``     in  1     AXI interface reset, active low, synchronous
``dft_scan_en``     in  1     Scan shift enable, 0 in functional operation
``dft_scan_in``     in  8     Scan chain inputs
``dft_scan_out``    out 8     Scan chain outputs
=================== === ===== ===============================================

1.2 Lookup port (west)
----------------------

The translation pipeline reads either map through the lookup port. The
response has no ready signal and must be taken when it is valid.

====================== === ===== ============================================
Port                   Dir Width Description
====================== === ===== ============================================
``lkup_req_valid``     in  1     Request valid
``lkup_req_ready``     out 1     Request accepted at this edge when valid
``lkup_req_map``       in  1     0 device-ID map, 1 domain-ID map
``lkup_req_index``     in  11    Device ID (0 to 2047) or domain ID in bits
                                 8:0 (bits 10:9 ignored)
``lkup_rsp_valid``     out 1     Response valid, one cycle
``lkup_rsp_data``      out 32    The whole table entry (section 4)
``lkup_rsp_hit``       out 1     Entry valid bit
====================== === ===== ============================================

A request accepted at rising edge *n* is answered with ``lkup_rsp_valid``
high in the cycle that ends at edge *n* + 4, so the receiver samples it at
edge *n* + 4. The latency is exactly 4 cycles for every request, and
responses come in request order. ``lkup_req_ready`` is low during reset and
initialization, and for single cycles when another access has waited 8
cycles for a bank (section 7.1).

1.3 Dirty events (west)
-----------------------

Page-write events arrive one per cycle at most.

================= === ===== ==================================================
Port              Dir Width Description
================= === ===== ==================================================
``dirty_valid``   in  1     Event valid
``dirty_ready``   out 1     Event accepted at this edge when valid
``dirty_guest``   in  8     Guest number
``dirty_page``    in  40    Page number (address bits 51:12)
================= === ===== ==================================================

``dirty_ready`` is low during reset and initialization, during a filter
clear, and while the log buffer is full because the AXI write channel is
slow. It is never low only because events repeat a set.

1.4 Configuration link (north)
------------------------------

Configuration packets arrive from the IOMMU register block, one 64-bit word
a cycle, and responses return on a second link.

==================== === ===== ===============================================
Port                 Dir Width Description
==================== === ===== ===============================================
``cfg_req_valid``    in  1     Request word valid
``cfg_req_ready``    out 1     Request word accepted
``cfg_req_data``     in  64    Request word
``cfg_rsp_valid``    out 1     Response word valid
``cfg_rsp_ready``    in  1     Response word accepted
``cfg_rsp_data``     out 64    Response word
==================== === ===== ===============================================

1.5 Queue-control link (north)
------------------------------

The queue-control link carries stop and resume requests to the IOMMU's
command and event queue logic, and condition messages back.

==================== === ===== ===============================================
Port                 Dir Width Description
==================== === ===== ===============================================
``qctl_req_valid``   out 1     Request valid
``qctl_req_ready``   in  1     Request accepted
``qctl_req_op``      out 2     1 stop, 2 resume
``qctl_req_guest``   out 8     Guest number
``qctl_rsp_valid``   in  1     Message valid
``qctl_rsp_ready``   out 1     Message accepted
``qctl_rsp_code``    in  2     0 resumed, 1 fetch stopped, 2 invalidations
                               complete, 3 event writes posted
``qctl_rsp_guest``   in  8     Guest number
==================== === ===== ===============================================

1.6 AXI4 manager (east)
-----------------------

Memory traffic uses one AXI4 manager with 256-bit data and 48-bit
addresses. The block uses one write ID and one read ID, so the ID signals
are not present and responses return in order. ``AxSIZE`` is not present
and every beat is 32 bytes. ``AxBURST`` is not present and every burst is
INCR. Bursts have 1 to 16 beats and never cross a 4 KB boundary.

===================== === ===== ==============================================
Port                  Dir Width Description
===================== === ===== ==============================================
``axi_awvalid``       out 1     Write address valid
``axi_awready``       in  1     Write address ready
``axi_awaddr``        out 48    Write address, 32-byte aligned
``axi_awlen``         out 8     Beats minus one (0 to 15)
``axi_wvalid``        out 1     Write data valid
``axi_wready``        in  1     Write data ready
``axi_wdata``         out 256   Write data
``axi_wstrb``         out 32    Byte strobes
``axi_wlast``         out 1     Last beat of the burst
``axi_bvalid``        in  1     Write response valid
``axi_bready``        out 1     Write response ready
``axi_bresp``         in  2     Write response
``axi_arvalid``       out 1     Read address valid
``axi_arready``       in  1     Read address ready
``axi_araddr``        out 48    Read address, 32-byte aligned
``axi_arlen``         out 8     Beats minus one (0 to 15)
``axi_rvalid``        in  1     Read data valid
``axi_rready``        out 1     Read data ready
``axi_rdata``         in  256   Read data
``axi_rresp``         in  2     Read response
``axi_rlast``         in  1     Last beat of the burst
===================== === ===== ==============================================

At most 8 write bursts and 4 read bursts are outstanding. ``axi_bready``
and ``axi_rready`` are high whenever ``axi_aresetn`` is high. Write data
beats follow the order of their addresses, and the beats of two bursts are
never interleaved. Bit 0 of a beat is bit 0 of byte 0 at the lowest address.

2. Resets and initialization
============================

``rst_n`` resets the block and ``axi_aresetn`` resets the AXI interface
alone. Both are synchronous and active low, and each must be held low for
at least 16 cycles. At power-on both are asserted together. The two resets
may be released in either order.

2.1 Block reset
---------------

Every ready output of the lookup, dirty-event, configuration and
queue-control ports is low from the first edge after ``rst_n`` is sampled
low. Work accepted before that is discarded without a response: no
``lkup_rsp_valid``, ``cfg_rsp_valid`` or ``qctl_req_valid`` is driven high
from the cycle after ``rst_n`` is sampled low until the reset ends.

``rst_n`` does not reset the AXI interface, because the fabric is not reset
with the block. Because the reset pin is registered, a burst may still
start up to two cycles after ``rst_n`` is sampled low. After that, while
``rst_n`` is low and afterwards, the AXI interface completes every write burst whose address it has sent, with ``axi_wstrb``
low on the beats that no longer have data, and accepts every outstanding
write response and read beat. It starts no new burst until the drain is
complete.

After ``rst_n`` rises, an initialization sweep writes zero to all 256 rows
of every map and context memory and to all 128 filter sets, which takes
256 cycles. Every ready output stays low until the sweep and the AXI drain
have both finished. Every table entry is then invalid, every filter set is
empty, every register holds its reset value, and the log pointers are zero.

2.2 AXI reset alone
-------------------

``axi_aresetn`` clears the AXI interface's channel and outstanding-burst
state and nothing else. While it is low, ``axi_awvalid``, ``axi_wvalid``,
``axi_arvalid``, ``axi_bready`` and ``axi_rready`` are low. A save or a
restore in flight ends with its AXI reset status (section 5). A SAVE or
RESTORE started while ``axi_aresetn`` is low waits until it rises and then
runs. Log lines whose writes were sent but not answered are lost: the
log's tail pointer is set to its issue pointer. Every AXI reset sets the
overflow and AXI reset flags of LOG_STATUS, even when no log write is in
flight, because the filter may already hold pages whose entries were not
written. Software that sees this must treat every page of every logged
guest as dirty. Entries that had not been sent are written after the
reset. No other port's ready falls.

3. Configuration packets
========================

3.1 Requests
------------

A request is one header word, followed by one data word for the write
operations. The header fields are listed below.

=========== ========= ========================================================
Bits        Field     Description
=========== ========= ========================================================
63:60       opcode    Operation (table below)
59:52       tag       Returned in the response
51:0        operand   Depends on the opcode
=========== ========= ========================================================

The operations are listed below. A guest operand is in bits 7:0.

====== ============== ===== ==================================================
Opcode Name           Words Operand
====== ============== ===== ==================================================
0x1    REG_WRITE      2     Register address in bits 7:0
0x2    REG_READ       1     Register address in bits 7:0
0x3    TABLE_WRITE    2     Table in bits 13:12, index in bits 10:0
0x4    TABLE_READ     1     Table in bits 13:12, index in bits 10:0
0x5    SAVE           1     Guest
0x6    RESTORE        1     Target guest
0x7    QUIESCE        1     Guest
0x8    RESUME         1     Guest
0x9    LOG_FLUSH      1     None
0xA    FILTER_CLEAR   1     None
0xB    ABORT          1     None (ends a running save or restore)
====== ============== ===== ==================================================

The table field selects the device-ID map (0), the domain-ID map (1) or the
queue context (2). For a map the index is the device or domain ID and the
data word's bits 31:0 are the entry. For the queue context, bits 7:0 of the
index are the guest and bits 9:8 select one of the four 64-bit words of its
256-bit context. Table value 3 and any other opcode give the ERROR status.

Operand and data bits outside the listed fields are ignored. Examples are
bits 10:9 of a domain-ID index, bit 10 of a context index, bits 51:8 of a
register address and bits 63:32 of a map entry's data word.

3.2 Responses
-------------

Every request gets one response header, in request order. REG_READ and
TABLE_READ responses are followed by one data word, which is zero when the
status is not OK.

=========== ========= ========================================================
Bits        Field     Description
=========== ========= ========================================================
63:60       opcode    Opcode of the request
59:52       tag       Tag of the request
51:48       status    0 OK, 1 BUSY, 2 ERROR
47:0        zero
=========== ========= ========================================================

A request is decided in one cycle, in request order. A two-word request
is decided at the earliest in the cycle that begins at the edge that
accepts its data word, and a one-word request in the cycle that begins at
the edge that accepts it; the response header is valid from the next edge
when the response link is free. A request that follows a TABLE_READ or
TABLE_WRITE is decided only once that access is complete, so a SAVE sent
right after a TABLE_WRITE of the guest's entry saves the new entry. A
REG_WRITE is refused with BUSY, and changes nothing, in the cases of
section 7.3.

A table write is complete in the table when its response is sent. SAVE,
RESTORE, QUIESCE and RESUME are answered once started (OK) or refused
(BUSY), and their results are read from the result registers. SAVE and
RESTORE are refused while either is running. QUIESCE and RESUME are refused
while a quiesce or resume is running. FILTER_CLEAR is refused while a clear
is running. LOG_FLUSH and ABORT are always answered OK.

3.3 Registers
-------------

Registers are 64 bits wide. Writes to read-only registers and to
unassigned addresses give the ERROR status and change nothing. Reads of
unassigned addresses give ERROR. Bits outside the listed fields read as
zero, and writing them has no effect.

======= ================== ===== ================= ===========================
Address Name               Type  Reset             Fields
======= ================== ===== ================= ===========================
0x00    STATUS             RO    0                 Summary (below)
0x01    SAVE_BASE          RW    0                 47:5 image address
0x02    SAVE_RESULT        RO    0                 Below
0x03    RESTORE_BASE       RW    0                 47:5 image address
0x04    RESTORE_LINES      RW    0                 8:0 image length in lines
0x05    RESTORE_RESULT     RO    0                 3:0 status, 15:8 guest
0x06    QUIESCE_TIMEOUT    RW    0xFFFFFF          23:0 cycles
0x07    QUIESCE_RESULT     RW1C  0                 Below
0x08    LOG_ENABLE0        RW    0                 Guests 0 to 63, bit = guest
0x09    LOG_ENABLE1        RW    0                 Guests 64 to 127
0x0A    LOG_ENABLE2        RW    0                 Guests 128 to 191
0x0B    LOG_ENABLE3        RW    0                 Guests 192 to 255
0x0C    LOG_BASE           RW    0                 47:5 ring address
0x0D    LOG_SIZE           RW    10                4:0 log2 of entries
0x0E    LOG_HEAD           RW    0                 31:0 entries consumed
0x0F    LOG_RESERVE        RO    0                 31:0
0x10    LOG_ISSUE          RO    0                 31:0
0x11    LOG_TAIL           RO    0                 31:0
0x12    LOG_STATUS         RW1C  0                 Below
0x13    SAVE_SCAN_CYCLES   RO    0                 Device-ID scan cycles,
                                                   12:0 at SCAN_WIDTH 4,
                                                   11:0 at SCAN_WIDTH 8
======= ================== ===== ================= ===========================

Address bits 4:0 of SAVE_BASE, RESTORE_BASE and LOG_BASE read as zero.
LOG_SIZE values below 2 act as 2 and values above 20 act as 20, and read
back as written. Writing LOG_BASE also sets the head, reserve, issue and
tail pointers to zero. Some registers are read again by a running
operation: section 7.3 lists them, and a write of RESTORE_BASE,
RESTORE_LINES, LOG_BASE or LOG_SIZE during its operation is refused with
BUSY.

The STATUS fields are listed below.

=========== =================================================================
Bits        Field
=========== =================================================================
3:0         SAVE_RESULT status
7:4         RESTORE_RESULT status
11:8        QUIESCE_RESULT state
12          Filter clear running
13          LOG_STATUS overflow
14          QUIESCE_RESULT protocol error
=========== =================================================================

The SAVE_RESULT fields are listed below.

=========== =================================================================
Bits        Field
=========== =================================================================
3:0         Status: 0 none, 1 running, 2 done, 3 write error, 4 aborted,
            5 AXI reset
15:8        Guest
24:16       Lines written to memory by the save (N)
41:32       Domain-ID entries saved
59:48       Device-ID entries saved
=========== =================================================================

The RESTORE_RESULT status values are: 0 none, 1 verify pass running,
2 write pass running, 3 done, 4 verify CRC mismatch, 5 verify format or
count error, 6 verify read error, 7 verify pass aborted or AXI reset,
8 write-pass error. Statuses 4 to 7 change no table. Status 8 means that the
write pass ended with any error (a read error response, a CRC or count
mismatch, an abort or an AXI reset) and that every map entry holding the
target guest number has been invalidated, apart from one that a
configuration write placed during the invalidation (section 7.2).

The QUIESCE_RESULT fields are listed below. Writing 1 to bit 4 clears it.

=========== =================================================================
Bits        Field
=========== =================================================================
3:0         State: 0 idle, 1 stopping, 2 draining the log, 3 done,
            4 timeout, 5 resuming, 6 resumed
4           Protocol error (sticky)
15:8        Guest of the last QUIESCE or RESUME
=========== =================================================================

The LOG_STATUS fields are listed below. Writing 1 to bit 0 clears bit 0
and the drop count. Writing 1 to bit 1 or bit 2 clears that bit.

=========== =================================================================
Bits        Field
=========== =================================================================
0           Overflow: an entry was lost (ring full or write error), or an
            AXI reset occurred
1           Write error: a log write was answered other than OKAY
2           AXI reset: an AXI reset occurred, and any log writes in flight
            were lost
63:32       Drop count: entries lost since bit 0 was last cleared
=========== =================================================================

4. Tables
=========

4.1 Entries
-----------

Both maps hold 32-bit entries of the format below. The payload is the
translation pipeline's and is stored and returned unchanged.

=========== ========= ========================================================
Bits        Field     Description
=========== ========= ========================================================
31          V         Valid
30:23       guest     Owning guest
22:0        payload   Domain ID and flags (device map), table root index
                      (domain map)
=========== ========= ========================================================

The device-ID map holds 2,048 entries in eight banks of 256: device ID *d*
is in bank *d*\[2:0\], row *d*\[10:3\]. The domain-ID map holds 512 entries
in two banks: domain ID *d* is in bank *d*\[0\], row *d*\[8:1\]. A lookup
returns the entry and its V bit as ``lkup_rsp_hit``.

4.2 Queue context
-----------------

Each of the 256 guests has 256 bits of queue context: base, size, head and
tail of its command, event and page-request queues. The block does not
interpret them. They are read and written as four 64-bit words, and a
word write leaves the other three words unchanged.

5. Save
=======

SAVE copies one guest's share of the tables to memory as an image of *N*
lines of 256 bits, line *i* at SAVE_BASE + 32 *i*. It writes the lines in
order, in bursts of up to 16 lines, and finishes with status done once the
last write response has returned OKAY. A write response other than OKAY
ends the save with the write error status. ABORT ends it with the aborted
status once the bursts already started are answered.

5.1 Image format
----------------

The image lines are listed below.

=========== =================================================================
Line        Content
=========== =================================================================
0           Header: bits 31:0 magic 0x4C4D5345, 39:32 version 1, 47:40 guest,
            the rest zero
1           Queue context: word *w* in bits 64 *w* + 63 : 64 *w*
2 to *N*-2  Record stream, then zero to the end of line *N*-2
*N*-1       Trailer (below)
=========== =================================================================

The record stream is a sequence of bits. Stream bit *k* is bit *k* mod 256
of line 2 + *k* / 256, and each field is placed least significant bit
first. It holds:

1. the domain-ID map's groups, in ascending row order,
2. a domain end header,
3. the device-ID map's groups, in ascending row order,
4. a device end header.

A group is one row of a map: the header, then the kept entries in ascending
bank order. An entry is kept when its V bit is set and its guest field is
the saved guest. A row with no kept entry has no group. An end header has
a zero keep mask and a zero row.

=========== ========= ========================================================
Bits        Field     Description
=========== ========= ========================================================
7:0         mask      Bit *b* set when bank *b*'s entry is kept (domain map:
                      bits 7:2 zero)
15:8        row       Row index
=========== ========= ========================================================

Each kept entry takes 24 bits: the entry's payload in bits 22:0 and zero in
bit 23. A full device group takes 16 + 8 x 24 = 208 bits and a full domain
group 64 bits. With every entry kept the record stream holds
256 x 64 + 16 + 256 x 208 + 16 = 69,664 bits, or 273 lines, so the image
has at most 276 lines, and at least 4.

The trailer's fields are listed below.

=========== =================================================================
Bits        Field
=========== =================================================================
31:0        Magic 0x4C4D5354
47:32       Line count *N*
63:48       Domain-ID entries saved
79:64       Device-ID entries saved
223:80      Zero
255:224     CRC-32C of lines 0 to *N*-2
=========== =================================================================

5.2 CRC
-------

The CRC is CRC-32C (polynomial 0x1EDC6F41, reflected, initial value
0xFFFFFFFF, final exclusive-or 0xFFFFFFFF) over the bytes of lines 0 to
*N*-2 in address order. Its check value for the nine bytes "123456789" is
0xE3069283.

5.3 Timing
----------

SAVE_SCAN_CYCLES holds the number of cycles of the last save's device-ID
scan, counted from the cycle of the first device bank read to the cycle of
the last one, both included.

The device-ID scan reads eight entries a cycle and takes 256 cycles from
the first to the last bank read when no lookup contends and the AXI write
channel keeps up. The domain-ID scan reads two entries a cycle and also
takes 256 cycles. The save writes at most one line a cycle. With a lookup
in every cycle the device-ID scan takes at most 9 x 256 = 2,304 cycles
(section 7.1). A block built with SCAN_WIDTH 4 reads four entries a cycle,
and these figures double to 512 and 4,608 cycles.

6. Restore
==========

RESTORE writes an image from RESTORE_BASE, of RESTORE_LINES lines, into
the tables for the target guest. A length below 4 or above 276 ends it at
once with status 5. Both registers keep their values until the restore
has ended, because a write of either is refused meanwhile (section 7.3).

The verify pass reads the whole image and checks the header magic and
version, the trailer magic, the trailer's line count against
RESTORE_LINES, the CRC, that the record stream holds exactly one domain
and one device end header in that order with only zero bits after the
second, that every group header has a non-zero keep mask, that no domain
group has a mask bit above bit 1, and that the entry counts equal the
trailer's. A header with a zero mask and a non-zero row gives status 5.
Bit 23 of a kept entry is not checked. The order of the groups is not
checked either: the write pass writes them in stream order, and where two
entries fall on one place the later one stays. Any failure ends the restore with status
4, 5 or 6 and changes nothing. Where an image has several faults, the
status is taken in this order: a read error response (6), a header or
trailer magic or line count mismatch (5), a CRC mismatch (4), then a
record stream or count error (5).

The write pass then reads the image again. It writes the context line to
the target guest's context and each kept entry to its bank and row as
{V = 1, guest = target guest, payload}. Other entries are not changed. The
write pass recomputes the CRC and the counts. If it ends with any error,
the block invalidates every map entry whose V bit is set and whose guest is
the target guest, by writing zero to it, and then reports status 8. The
target guest's context is not cleared in that case.

7. Ordering and shared resources
================================

7.1 Bank arbitration
--------------------

Each of the ten map banks and each context memory performs one access a
cycle. Lookups win their bank. Scan reads, restore writes and invalidation
sweeps come next, and configuration table accesses last. During a save,
scan reads take priority over configuration accesses, so a configuration
table access then waits at most until the scan ends. During the
invalidation after a write-pass error, a configuration table access waits
at most until the invalidation ends.

An access that has lost its bank to lookups for 8 cycles in a row gets the
bank in the next cycle. ``lkup_req_ready`` is then low for one cycle, and
the lookup latency is unchanged for the requests that are accepted.

7.2 Cases
---------

The outcome of each case in which requests meet is given below.

- Lookup and a configuration write of one entry. The write takes effect in
  the table before its response is sent. A lookup accepted after the
  response has been sent returns the new entry. A lookup accepted earlier
  may return either value.
- Lookup and a restore write or invalidation of one entry. A lookup
  accepted after the restore reports status 3 returns the restored entry,
  and one accepted after status 8 returns the entry as the invalidation
  left it. During the write pass and the invalidation the order is free.
- Lookup and a scan read of one bank. The lookup wins and the scan reads
  that bank in a later cycle. The saved image holds the entry as it was
  when its row was read.
- Configuration write to an entry of a guest that is being saved. The order
  is free: the image holds the old or the new entry. Software quiesces the
  guest and stops writing its entries before a save.
- Two writes of one context word, or of two words of one context row. Each
  is a read-modify-write that holds its row, so both take effect in order.
- Configuration access and a restore write of one entry or context row.
  The restore's write gets the bank first when both wait. The order is
  free: the entry holds whichever write came last, and a TABLE_READ
  returns the old or the new value. Software stops writing the target
  guest's entries before a restore.
- Configuration write of an entry of the target guest during the
  invalidation after a write-pass error. The order is free. The
  invalidation reads and clears one row of every bank at a time, and an
  entry written into a row that it has already passed stays valid after
  status 8.
- Two page-write events to one filter set in consecutive cycles. The
  second is compared with the set as updated by the first: the same page
  is a hit and is dropped, and a different page is written into the next
  way.
- FILTER_CLEAR during events. ``dirty_ready`` falls at most three cycles
  after the FILTER_CLEAR is decided (section 3.2). Events accepted before that are
  filtered against the old contents and logged. The clear then empties all
  128 sets in 128 cycles, and ``dirty_ready`` rises after it.
- A save and the dirty log on the AXI write channel. Bursts are granted
  alternately when both wait. Each burst's beats follow its address, and no
  bursts are interleaved.
- QUIESCE of a guest whose entries are being written. The order is free:
  quiesce does not read or lock the tables.
- A save and a restore. Only one runs at a time, since they share the
  staging buffer. The second is refused with BUSY.
- ABORT and the end of a save or restore. The order is free: a save ends
  done or aborted, and a restore ends with its own status or with status 7
  (verify pass) or 8 (write pass). ABORT during the invalidation has no
  effect.
- A write of 1 to a flag of QUIESCE_RESULT or LOG_STATUS while the block
  sets that flag. Setting wins, so the flag stays set, and a loss counted
  in the same cycle stays in the drop count.
- A lookup in the first cycle that ``lkup_req_ready`` is high after reset.
  It returns an invalid zero entry unless the entry has been written since.

7.3 Register writes during an operation
---------------------------------------

A register write takes effect before its response is sent. A save,
restore, quiesce or page-write event that starts after the response has
been taken uses the new value, and one already in progress may use
either. The exceptions are the registers below, which a running operation
reads again. The outcome of a write during that operation is listed in
the table. A refused write is answered with status BUSY and changes
nothing, and may be sent again.

=================== ========================= ================================
Register            Read again                Outcome of a write during the
                                              operation
=================== ========================= ================================
SAVE_BASE           By a save, at each write  Bursts that start after the
                    burst                     write go to the new address,
                                              line *i* at SAVE_BASE + 32 *i*
RESTORE_BASE        By a restore, at each     Refused (BUSY) in the restore
                    read burst                window
RESTORE_LINES       By a restore, at the      Refused (BUSY) in the restore
                    start of each pass and    window
                    at each image line
QUIESCE_TIMEOUT     By a stop and its drain,  The counter is compared with
                    in every cycle            the new value, so a value at or
                                              below the count gives state 4
                                              at once
LOG_SIZE            By the log, in the full   Refused (BUSY) in the log
                    check and at each line    window
                    write
LOG_BASE            By the log, at each line  Refused (BUSY) in the log
                    write                     window
=================== ========================= ================================

The windows are judged in the cycle in which the REG_WRITE is decided
(section 3.2).

- The restore window opens in the cycle after the one in which a RESTORE
  is decided and answered OK, and closes when RESTORE_RESULT takes that
  restore's final status (3 to 8), after the invalidation where there is
  one. A write decided in the cycle in which RESTORE_RESULT first holds
  the final status is taken. A RESTORE with a length below 4 or above 276
  has a window of one cycle. Both passes and the invalidation therefore
  read the values that the registers held when RESTORE was accepted, and
  every REG_WRITE of either register that follows a RESTORE in request
  order and comes before the final status is answered BUSY.
- The log window is open in every cycle in which LOG_RESERVE differs from
  LOG_TAIL, because an accepted entry has not yet been answered by its
  write response (it may wait in the line buffer, have its address or its
  data on the AXI channels, or wait for its response), and in every cycle
  in which a page-write event in the filter may still reserve an entry.
  Such an event is of a guest whose LOG_ENABLE bit was set in the cycle
  that begins at the edge that accepted it, and was accepted either one
  edge before the edge that begins the cycle, or two edges before it and
  missed in the filter with room in the ring, so that it reserves its
  entry at the end of the cycle (section 8.1). An event that hit in the
  filter holds the window for one cycle only. A write decided in the first
  cycle in which neither holds is taken, and it cannot lose an entry:
  every accepted entry has been
  written at its own slot and answered, and the next event that can
  reserve an entry does so under the new value. Under a steady stream of
  logged events the window does not close. To move or resize the ring,
  software clears the LOG_ENABLE bits, writes LOG_FLUSH, waits until
  LOG_TAIL equals LOG_RESERVE, and then writes LOG_BASE or LOG_SIZE,
  sending it again while it is answered BUSY.

Release 1.0 of the block took these writes. Its outcomes were: for
RESTORE_BASE, bursts that start after the write read from the new address,
so the two passes could read different data; for RESTORE_LINES, section
7.4; for LOG_SIZE, a log line completed after the write went to its slots
under the new size, even for entries accepted before the write; for
LOG_BASE, entries not yet written were discarded without being counted as
lost, and if a log line's address had been sent and its data had not,
every later log line was written with the address of the line before it,
until a block or AXI reset.

7.4 RESTORE_LINES during a restore
----------------------------------

The restore checks RESTORE_LINES against 4 and 276 only when RESTORE is
accepted. Because a write of RESTORE_LINES in the restore window is
refused (section 7.3), both passes read and judge the number of lines that
the register held when RESTORE was accepted, and no write can shorten or
lengthen a pass. A write refused in the window changes neither the
restore's status nor any table.

Release 1.0 took such a write. Each of its passes read as many lines as
the register held when the pass started, and judged each line against the
register as it was when the restore took that line: whether it is the
trailer, whether it counts in the CRC, and which line count the trailer
must hold. For a valid image of *N* lines and one write of a new value *M*
after the pass had taken its first line and before it took line *N*-1,
the outcomes were those below. A write before a pass started changed the
number of lines that pass read, and a write after the write pass had taken
line *N*-1 had no effect.

====== ================ =======================================================
Pass   *M*              Outcome in release 1.0
====== ================ =======================================================
Either *N*              No effect.
Verify 4 to *N*-1, line Line *M*-1 is checked as the trailer, which gives
       *M*-1 not yet    status 5 unless that line is a valid trailer of *M*
       taken            lines. No table changes.
Verify Any other value  The pass misses its trailer or its last record line
                        (line *M*-2), so it never ends and the status stays 1
                        until ABORT, which gives 7. No table changes.
Write  Above *N*        Line *N*-1 is taken as a record stream line and fails
                        the zero check, so the restore ends with status 8
                        after the invalidation.
Write  Below *N*        Status 8 after the invalidation. From line *M*-1 on
                        the records can be parsed out of line, so entries of
                        other guests can first be overwritten, and the
                        invalidation then clears them. For *M* = 3 no line is
                        the last record line, so a parse that has not failed
                        by the end of the image waits for ABORT, which also
                        gives 8.
====== ================ =======================================================

8. Dirty log
============

8.1 Filter
----------

Events of guests whose LOG_ENABLE bit is clear are accepted and dropped,
and are not counted as lost. Every other event is compared with a 4-way,
128-set filter of recently logged pages, indexed by
guest\[6:0\] ^ page\[6:0\] ^ page\[13:7\]. A hit drops the event. A miss
reserves a ring entry when the reserve pointer is behind the head by less
than the ring size, stores {guest, page} in the way chosen by the set's
round-robin pointer and advances that pointer. When the ring is full, the
event is dropped, the filter is not updated, the drop count is incremented
and the overflow flag is set.

8.2 Ring
--------

The ring has 2\ :sup:`LOG_SIZE` entries of 64 bits at LOG_BASE. Four
free-running 32-bit pointers count entries: head (written by software),
reserve (advanced when an entry is accepted), issue (advanced when the line
holding entries is sent) and tail (advanced when that write's response
returns). Entry pointer *p* is at slot *p* mod 2\ :sup:`LOG_SIZE`, at
address LOG_BASE + 8 x slot. Entries from head to tail are in memory.
The issue pointer passes a line no earlier than the edge that offers its
write address and no later than the edge that transfers its data beat.
After an AXI reset, the entries of a line in that span are either lost and
counted or written again.

The log entry format is listed below.

=========== =================================================================
Bits        Field
=========== =================================================================
39:0        Page
47:40       Guest
63:48       Bits 15:0 of the entry's reserve pointer value
=========== =================================================================

Entries are written as lines of four slots, one 32-byte beat each, with
the strobes of the written entries high. A line is written when it is full,
when no entry has been accepted for 64 cycles while a line is partly
filled, on LOG_FLUSH, and during a quiesce (section 9). Entries accepted
after a partial line was written go into the same line, which is written
again with only their strobes high.

A log write answered other than OKAY loses its entries: the tail still
advances, the entries are added to the drop count, and the overflow and
write error flags are set.

9. Quiesce
==========

QUIESCE of guest *g* sends stop(*g*) on the queue-control link and starts a
counter. The IOMMU answers a stop with the three condition messages fetch
stopped, invalidations complete and event writes posted for *g*, each once
and in any order. When all three have arrived, the block lets every
accepted page-write event finish filtering, samples the reserve pointer,
writes any partly filled log line, and reports done once the tail pointer
has reached the sampled value. The state is timeout when the counter
reaches QUIESCE_TIMEOUT first. The guest stays stopped after done or
timeout until RESUME.

RESUME of guest *g* sends resume(*g*). The IOMMU answers it with one
resumed message for *g*, and the state becomes resumed.

The queue-control link holds at most one request at a time. A message
answers a request only if it is taken after the edge that transfers the
request. A stop that timed out still owes the condition messages that had
not arrived, and the block tracks them (guest and missing conditions).
Those late messages are accepted without effect. A stop that is already
offered on the link when its QUIESCE times out stays there until it is
taken, and its conditions are then late messages. A stop not yet offered
is withdrawn: it is never sent and owes nothing. With QUIESCE_TIMEOUT 0
the state is 4 at once, and the stop is still sent if it can go out at
once. While a stop still owes messages, no new stop or
resume is sent: a QUIESCE or RESUME started then shows state 1 or 5 and
waits, and the counter of a QUIESCE runs during the wait. A RESUME of a
guest whose stop timed out is therefore sent only after the late messages
have arrived, so the resumed message is always the last word on that guest.
A resume has no timeout. The timeout also covers the log drain, so a
stalled fabric ends a quiesce in state 4.

Any other message that the current state does not expect (another guest, a
repeated condition, a resumed message with no resume outstanding, a
message taken before its request's transfer) is accepted, has no other
effect, and sets the protocol error flag.
``qctl_rsp_ready`` is high whenever the block is out of reset.

9.1 Model results
-----------------

The queue-control link was model-checked with two guests, three page-write
events and a filter pipeline two deep (392,602 states), and the filter
pipeline with two sets, four ways and six pages, including a clear and the
reset sweep (1,020,757 states). Both models pass. Each counterexample found
on the way to the rules above is a directed test of the bench:

- Two stops that time out one after the other. A late message of the first
  then set a false protocol error, which the one-request rule removes.
- A resume sent at once after a timeout. The IOMMU answered resumed and then
  finished the old stop, so the state read resumed while the guest was
  stopped.
- A reserve pointer sampled when the drain starts. An event still in the
  filter pipeline was then not covered when done was reported.
- Done reported at the third condition, while the tail was below the
  reserve pointer.
- Forwarding of the last way update only. Three events to one page in
  consecutive cycles logged that page twice.
