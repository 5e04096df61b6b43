.. ============================================================================
.. interface.rst  Ports, transactions and registers of rosefinch-ha
.. ============================================================================

=====================================
rosefinch-ha interface specification
=====================================

``rosefinch_ha`` has two ACE ports with 128-bit data, a 256-bit memory
interface to the DRAM controller, an AXI4-Lite register port with an
interrupt, and scan. Every input and output is registered at the edge of
the block. The clocks, resets and port budgets are given in the
specification, sections 2 to 4.

1 Ports
=======

1.1 Clocks, resets and scan
---------------------------

The following table lists the clock, reset and scan ports.

================  =====  =====  ===========  ==============================================
Port              Dir    Width  Clock        Meaning
================  =====  =====  ===========  ==============================================
``clk``           in     1                   core clock
``mem_clk``       in     1                   memory interface clock
``cfg_clk``       in     1                   register port clock, ``clk`` divided by 2
``rst_n``         in     1      ``clk``      core reset, synchronous, active low
``mem_rst_n``     in     1      ``mem_clk``  memory interface reset, synchronous, active low
``cfg_rst_n``     in     1      ``cfg_clk``  register port reset, synchronous, active low
``scan_en``       in     1      all          1 in mode ``shift``, 0 in ``func``
``scan_in``       in     16     all          scan chain inputs, one per chain
``scan_out``      out    16     all          scan chain outputs, one per chain
================  =====  =====  ===========  ==============================================

1.2 ACE ports
-------------

The cluster port has the following ports, all on ``clk``. The fabric port
has the same ports with the prefix ``fb_`` in place of ``cl_``.

=================  =====  =====  ===================================================
Port               Dir    Width  Meaning
=================  =====  =====  ===================================================
``cl_arvalid``     in     1      read request valid
``cl_arready``     out    1      read request ready
``cl_arid``        in     8      read ID
``cl_araddr``      in     44     read address
``cl_arlen``       in     8      beats minus one
``cl_arsize``      in     3      bytes per beat, log2
``cl_arburst``     in     2      burst type
``cl_arsnoop``     in     4      ACE read snoop code
``cl_ardomain``    in     2      shareability domain
``cl_arbar``       in     2      barrier
``cl_aruser``      in     1      bit 0 marks a prefetch
``cl_awvalid``     in     1      write request valid
``cl_awready``     out    1      write request ready
``cl_awid``        in     8      write ID
``cl_awaddr``      in     44     write address
``cl_awlen``       in     8      beats minus one
``cl_awsize``      in     3      bytes per beat, log2
``cl_awburst``     in     2      burst type
``cl_awsnoop``     in     3      ACE write snoop code
``cl_awdomain``    in     2      shareability domain
``cl_awbar``       in     2      barrier
``cl_wvalid``      in     1      write data valid
``cl_wready``      out    1      write data ready
``cl_wdata``       in     128    write data
``cl_wstrb``       in     16     byte strobes
``cl_wlast``       in     1      last write beat
``cl_rvalid``      out    1      read data valid
``cl_rready``      in     1      read data ready
``cl_rid``         out    8      read ID
``cl_rdata``       out    128    read data
``cl_rresp``       out    4      read response (section 3.3)
``cl_rlast``       out    1      last read beat
``cl_bvalid``      out    1      write response valid
``cl_bready``      in     1      write response ready
``cl_bid``         out    8      write ID
``cl_bresp``       out    2      write response
``cl_acvalid``     out    1      snoop valid
``cl_acready``     in     1      snoop ready
``cl_acaddr``      out    44     snoop address, line aligned
``cl_acsnoop``     out    4      snoop type
``cl_crvalid``     in     1      snoop response valid
``cl_crready``     out    1      snoop response ready
``cl_crresp``      in     5      snoop response (section 4)
``cl_cdvalid``     in     1      snoop data valid
``cl_cdready``     out    1      snoop data ready
``cl_cddata``      in     128    snoop data
``cl_cdlast``      in     1      last snoop data beat
``cl_rack``        in     1      read acknowledge, one cycle per read
``cl_wack``        in     1      write acknowledge, one cycle per write
=================  =====  =====  ===================================================

1.3 Memory interface
--------------------

The following table lists the memory interface, all on ``mem_clk``.

==================  =====  =====  ===================================================
Port                Dir    Width  Meaning
==================  =====  =====  ===================================================
``mc_req_valid``    out    1      request valid
``mc_req_ready``    in     1      request ready
``mc_req_addr``     out    38     line address (``addr[43:6]``)
``mc_req_write``    out    1      1 for a write, 0 for a read
``mc_req_tag``      out    6      data-buffer line of the request
``mc_wd_valid``     out    1      write data valid
``mc_wd_ready``     in     1      write data ready
``mc_wd_data``      out    256    write data, half a line
``mc_wd_strb``      out    32     byte strobes
``mc_wd_last``      out    1      second beat of the line
``mc_rd_valid``     in     1      read data valid
``mc_rd_ready``     out    1      read data ready
``mc_rd_data``      in     256    read data, half a line
``mc_rd_tag``       in     6      tag of the read request
``mc_rd_last``      in     1      second beat of the line
==================  =====  =====  ===================================================

1.4 Register port and interrupt
-------------------------------

The following table lists the AXI4-Lite port and the interrupt, all on
``cfg_clk``.

=================  =====  =====  ===================================================
Port               Dir    Width  Meaning
=================  =====  =====  ===================================================
``cfg_awvalid``    in     1      write address valid
``cfg_awready``    out    1      write address ready
``cfg_awaddr``     in     12     write byte address
``cfg_wvalid``     in     1      write data valid
``cfg_wready``     out    1      write data ready
``cfg_wdata``      in     32     write data
``cfg_wstrb``      in     4      byte strobes
``cfg_bvalid``     out    1      write response valid
``cfg_bready``     in     1      write response ready
``cfg_bresp``      out    2      write response, always OKAY
``cfg_arvalid``    in     1      read address valid
``cfg_arready``    out    1      read address ready
``cfg_araddr``     in     12     read byte address
``cfg_rvalid``     out    1      read data valid
``cfg_rready``     in     1      read data ready
``cfg_rdata``      out    32     read data
``cfg_rresp``      out    2      read response, always OKAY
``irq``            out    1      interrupt, active high, level (section 7)
=================  =====  =====  ===================================================

2 Handshakes
============

Every channel follows the AXI valid/ready rules. Ready outputs come from
registers, and every input channel has a two-entry skid buffer. The block
may hold any ready low for any number of cycles, except as stated below.

On each ACE port, ``wready`` is high only while an accepted write request
still expects W beats, so W beats never lead their AW into the block. The
agent must not make its AW wait for ``wready``. W beats belong to the
write requests in AW order. Evict has no W beats.

``crready`` and ``cdready`` are high at all times except while the port
refuses transfers (section 8). A snoop response never waits for any other
channel.

``rack`` and ``wack`` are taken as ACE gives them. A tracker entry retires,
and its line is open to the next request, after the last response
handshake and the agent's RACK or WACK.

The register port carries out one write and one read at a time. Further
AW, W and AR transfers wait in its skid buffers, and responses keep request
order. ``cfg_awvalid`` and ``cfg_wvalid`` may arrive in either order, and
the B response follows both.

3 Requests and responses
========================

3.1 Supported requests
----------------------

Only whole-line transfers are supported. Every supported request has
``AxLEN`` = 3, ``AxSIZE`` = 4 (16 bytes) and ``AxBAR`` = 0. The following
table gives the burst rules.

===========  ============  ===========================================================
Channel      ``AxBURST``   Address
===========  ============  ===========================================================
AR           INCR (01)     ``araddr[5:0]`` = 0
AR           WRAP (10)     ``araddr[3:0]`` = 0
AW           INCR (01)     ``awaddr[5:0]`` = 0
===========  ============  ===========================================================

The supported requests and their codes are given in the following table.
Domain 00 and 11 are non-shareable and system, 01 and 10 are inner and
outer shareable. What the block does for each request is given in the
specification, section 8.

======================  ======  =================  ====================
Request                 Chan.   ``AxSNOOP``        ``AxDOMAIN``
======================  ======  =================  ====================
ReadNoSnoop             AR      0000               00, 11
ReadOnce                AR      0000               01, 10
ReadShared              AR      0001               01, 10
ReadClean               AR      0010               01, 10
ReadNotSharedDirty      AR      0011               01, 10
ReadUnique              AR      0111               01, 10
CleanUnique             AR      1011               01, 10
MakeUnique              AR      1100               01, 10
WriteNoSnoop            AW      000                00, 11
WriteUnique             AW      000                01, 10
WriteLineUnique         AW      001                01, 10
WriteClean              AW      010                01, 10
WriteBack               AW      011                01, 10
Evict                   AW      100                01, 10
======================  ======  =================  ====================

Every other combination of codes, lengths, sizes, bursts, addresses and
barriers is unsupported (section 3.4). ``cl_aruser[0]``
and ``fb_aruser[0]`` mark a prefetch and change nothing in revision A.

3.2 Read data and beat order
----------------------------

A read returns four R beats of 16 bytes with the same ``RID``, the last
with ``RLAST``. For INCR the beats carry bytes 0-15, 16-31, 32-47 and 48-63
of the line in that order. For WRAP the first beat carries the 16 bytes at
``araddr[5:4]`` and the beats then wrap around the line. The following
table gives the order of the 16-byte chunks.

==================  ==============
``araddr[5:4]``     Chunk order
==================  ==============
0                   0, 1, 2, 3
1                   1, 2, 3, 0
2                   2, 3, 0, 1
3                   3, 0, 1, 2
==================  ==============

CleanUnique and MakeUnique return one R beat with ``RLAST`` and undefined
data.

3.3 Response encoding
---------------------

``RRESP`` has four bits, which the following table defines.

=======  ============  ==============================================================
Bits     Field         Value
=======  ============  ==============================================================
1:0      response      00 OKAY or 10 SLVERR, the same in every beat of a read
2        PassDirty     always 0, because the block never passes dirty ownership
3        IsShared      as the specification's transaction table gives, 0 for an
                       error response
=======  ============  ==============================================================

``BRESP`` is 00 OKAY or 10 SLVERR. EXOKAY and DECERR are never returned.

A request completes with SLVERR when it is unsupported (section 3.4), when
a snoop response for it has the Error bit set (section 4), or when a memory
reset cuts its memory access (section 8). The read data of an error
response is undefined.

3.4 Unsupported requests
------------------------

An unsupported request changes neither the directory nor memory and
issues no snoop. It makes no lookup, so it never waits for its directory
bank (section 9). A read returns ``ARLEN`` + 1 beats with ``RRESP[1:0]`` =
SLVERR. A write takes its ``AWLEN`` + 1 W beats and then returns SLVERR on
B. An unsupported request keeps the ID order of section 3.5 like any
other.

3.5 ID order
------------

A port holds a request whose ID equals that of an outstanding request of
the same channel (AR or AW) from that port. The held request waits in the
skid buffer until the older one's last R beat or its B has been accepted.
Reads of one port enter the block in arrival order, so a held read also
holds every later read of that port.

A write held by this rule holds only later writes with its own ID. The
write behind it in the AW skid buffer is offered to the intake ahead of the
held write whenever its own ID is not outstanding, and where both writes
are in one line it is ordered ahead of the held write. The AW skid buffer
has two slots. The agents keep at most one write held by this rule ahead of
a WriteBack or WriteClean (section 10), so such a write no longer keeps a
copyback that a snoop waits for off AW. A write in the port's reserved
entry also never waits in the tracker for a snoop of its own agent that the
agent can hold back (specification, sections 8 and 9). AW can still stop
when a write that waits for a snoop of the other agent, or a WriteNoSnoop
behind an eviction that has snooped both agents while its own agent holds
the response, holds the reserved entry and both slots hold writes that
wait for a general entry (design review, row V-4).

Responses with the same ID on one channel therefore come in request order,
and responses with different IDs come in any order. AR and AW have separate
ID spaces, and the two ports are independent.

4 Snoops
========

The block issues three snoop types, given in the following table.

================  ==============  ============================================
Snoop             ``ACSNOOP``     Issued for
================  ==============  ============================================
ReadOnce          0000            ReadNoSnoop and ReadOnce
ReadShared        0001            ReadClean, ReadNotSharedDirty and ReadShared
CleanInvalid      1001            every other snooping request and evictions
================  ==============  ============================================

After a ReadShared snoop the snooped agent may keep the line SharedClean or
SharedDirty, or drop it. The directory then keeps both presence bits set
and the unique bit clear, whatever the response says, so a later request
of either agent snoops the other.

``ACADDR`` carries the line address with bits 5:0 zero. At most one snoop
per line is outstanding on each port at a time. CR responses come in AC
order and CD transfers in the order of the CR responses that have
DataTransfer set, as ACE requires. CD carries the line in four 16-byte beats in chunk order 0,
1, 2, 3, the last with ``CDLAST``.

The block reads ``CRRESP`` as the following table gives.

=======  ================  ===============================================================
Bit      Field             Use
=======  ================  ===============================================================
0        DataTransfer      1: four CD beats follow and are the line's data
1        Error             1: the request that caused the snoop completes with SLVERR,
                           and the data and the directory update are those for 0
2        PassDirty         with DataTransfer 1, the line is written to memory. Ignored
                           with DataTransfer 0
3        IsShared          not used. The directory follows the transaction table
4        WasUnique         not used
=======  ================  ===============================================================

An eviction's snoop with Error set has no requester to report to, and its
data is written as for no error. A snoop of an agent whose WriteBack or
WriteClean of the line is absorbed (specification, section 8) takes the
write's data whatever the response carries.

5 Memory interface
==================

A memory request carries the line address, the write flag and a tag, which
is the data-buffer line of the transaction. Each line moves as two 256-bit
beats, bytes 0-31 first and bytes 32-63 second with ``last``.

Write data follows the write requests in order, two beats per write. A
write request is offered only when both of its beats are held in the
``mem_clk`` domain, and its first beat is offered no earlier than its
request. A write of a line taken from a snoop has all 32 strobes set in
both beats. Any other write carries the W strobes of its ACE write. A write
has no response.

Read data returns with the tag of its request. At most one read is
outstanding per tag. The block may lower ``mc_rd_ready``.

The controller must meet three rules:

- Requests to one line are carried out in request order, so a read after a
  write to the line returns the written data.
- The two beats of a read return in order, lower half first, with no beat
  of another read between them. Reads of different lines may return in any
  order.
- Write data is accepted without waiting for a later request.

6 Registers
===========

The register port has 12 address bits and 32-bit registers, with
``addr[1:0]`` ignored. Every response is OKAY. Unmapped addresses read 0
and ignore writes. Every writable field lies in byte 0, so a write changes
a register only when ``cfg_wstrb[0]`` is 1. Writes to read-only registers
are ignored. The following table lists the registers of revision A.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``HA_ID``
     - RO
     - 0x52464841
   * - 0x004
     - ``HA_CTRL``
     - WO
     - [0] write 1 to clear the eight event counters at 0x040 to 0x05C.
       Reads 0.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - [0] set when the block issues an SLVERR response on the cluster
       port, no later than the edge at which its first R beat or its B is
       offered. [1] the same for the fabric port. [2] a memory reset cut at
       least one transaction. All bits are sticky.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - [2:0] enables of ``IRQ_STATUS[2:0]``. Reset value 0.
   * - 0x010
     - ``TRACKER_STATUS``
     - RO
     - [7:0] valid tracker entries, evictions included. [23:16] free
       entries of the general pool.
   * - 0x014
     - ``PARITY_STATUS``
     - RO 0
     - Revision A reads 0. Revision B is given below.
   * - 0x020
     - ``PARITY_COUNT0``
     - RO
     - [15:0] failed ways found in bank 0, saturating at 0xFFFF
   * - 0x024
     - ``PARITY_COUNT1``
     - RO
     - bank 1, as above
   * - 0x028
     - ``PARITY_COUNT2``
     - RO
     - bank 2, as above
   * - 0x02C
     - ``PARITY_COUNT3``
     - RO
     - bank 3, as above
   * - 0x040
     - ``CL_READS``
     - RO
     - cluster AR requests, counted when each enters the tracker
   * - 0x044
     - ``CL_WRITES``
     - RO
     - cluster AW requests, counted when each enters the tracker
   * - 0x048
     - ``FB_READS``
     - RO
     - fabric AR requests, counted when each enters the tracker
   * - 0x04C
     - ``FB_WRITES``
     - RO
     - fabric AW requests, counted when each enters the tracker
   * - 0x050
     - ``SNOOPS``
     - RO
     - AC snoops issued on both ports
   * - 0x054
     - ``EVICTIONS``
     - RO
     - directory evictions
   * - 0x058
     - ``MEM_READS``
     - RO
     - memory read requests accepted on ``mc_req``
   * - 0x05C
     - ``MEM_WRITES``
     - RO
     - memory write requests accepted on ``mc_req``

The event counters are 32 bits wide and wrap. Counters and status are kept
in the core domain and are sampled when a read is accepted. The parity
counters are cleared only by ``rst_n``. A read accepted after the B
response of a write to ``HA_CTRL`` or ``IRQ_STATUS`` sees the clear. An
event in the same cycle as a clear is either counted or lost, and the order
is free.

Revision B (ECO 2) defines ``PARITY_STATUS`` as the following table gives.
ECO 1 changes no register.

=======  ==========  ======  ==============================================================
Bits     Field       Access  Meaning
=======  ==========  ======  ==============================================================
0        error       RW1C    sticky, set when a failed way is found in any bank
2:1      bank        RO      bank of the first failed way since bit 0 was last clear
31:3                 RO      0
=======  ==========  ======  ==============================================================

7 Interrupt
===========

``irq`` is a level interrupt, active high, registered on ``cfg_clk``. It is
high while any bit of ``IRQ_STATUS`` is set together with its bit of
``IRQ_ENABLE``. In revision B it is also high while ``PARITY_STATUS[0]`` is
set, with no enable. ``irq`` is low during ``cfg_rst_n`` and, because
``IRQ_STATUS`` is cleared, after ``rst_n``.

8 Reset behaviour at the ports
==============================

The reset lengths, the effect of each reset on the other domains and the
ports that refuse transfers are given in the specification, section 3.
While a port refuses transfers, every ready output and every valid output
of that port is low and its inputs are ignored, ``rack`` and ``wack``
included.

A port's ready and valid outputs fall at the third edge of its clock that
samples its reset low, so transfers can still take place at the first
three such edges, with the outcomes of section 9. Under ``rst_n``, the
register port's readies fall at the first ``cfg_clk`` edge after the second
``clk`` edge that samples ``rst_n`` low.

A transfer may be offered in the first cycle after a reset ends. The port
takes it once its ready rises. After ``rst_n`` the ACE ports raise their
readies within 300 ``clk`` cycles of the reset's end, or of the last read
return from before the reset if that is later. The memory interface and the
register port raise their readies within 8 cycles of their own clock after
their reset ends.

A transaction in flight on a port when the logic behind it is reset is
abandoned. No response, snoop or acknowledge for it appears after the
reset. Transactions on a port whose logic is not reset continue, with the
outcomes of section 9.

9 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one address or resource, and states where the order is free. "Serialized"
means that the result is that of the two requests carried out one after
the other, each complete before the next begins, in the order given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Requests to one line from both ports in the same cycle
     - Serialized in the order that the intake chooses, which is free. The
       second waits behind the first and sees its directory update and data.
   * - Two requests to one line in consecutive cycles
     - Serialized in arrival order. The second sees the first through the
       hazard check. A write that passes a held write of its own port in the
       AW skid buffer counts as the first (section 3.5).
   * - Same ID on one channel of one port
     - The second is held at the port until the first's last R beat or its
       B is accepted (section 3.5). Serialized.
   * - ReadNoSnoop and WriteNoSnoop of one line outstanding together from
       one agent
     - Serialized in a free order. The read returns the line either wholly
       before or wholly after the write, never a mix.
   * - Several waiting requests to one line
     - Served in arrival order, except as the next row gives. A retiring
       request passes the line to the oldest waiter, including one that
       arrived in the retiring cycle.
   * - Write of X from agent *a* behind the other agent's request for X
       whose snoop of *a* cannot issue, or, from *a*'s reserved entry with
       both AW skid slots taken, whose snoop of *a* is issued and not yet
       answered
     - Serialized with the write first (specification, section 8). One
       write at a time goes ahead of the request, so a second write of X
       goes ahead only once the first has completed. Where
       the request is a read or dataless request that sets the other
       agent's presence bit, that agent can receive a CleanInvalid for X
       from a WriteNoSnoop, WriteUnique or WriteLineUnique while its own
       request for X is open, and answers it from its cache's state.
   * - WriteBack or WriteClean of X from agent *a* ahead of the other
       agent's request for X
     - The write completes first and writes memory. The request then finds
       ``P_a`` clear (for WriteBack) and takes X from memory with the
       written data.
   * - WriteBack or WriteClean of X from *a* behind the other agent's
       request for X, or held in *a*'s AW skid buffer when *a* is snooped
     - The snoop takes the write's data, waiting for its W beats, and
       writes it to memory. The requester receives the written data. The
       write later completes with OKAY and writes memory no more. *a* may
       answer the snoop without DataTransfer. A copyback that reaches AW
       after *a* has answered the snoop, while the request is still open,
       may or may not be absorbed, so the requester receives the snoop's
       data or the written data.
   * - WriteBack, WriteClean or Evict of X reaching the head of X's order
       after ``P_a`` was cleared
     - Writes nothing and completes with OKAY.
   * - Eviction of line Y and requests for Y
     - A request allocated after the eviction waits behind it. A request
       allocated before but not yet looked up replays until the eviction
       has finished. A request already decided completes before the
       eviction snoops. A write of Y is the exception, as the next row
       gives. In every order Y's latest data is
       in memory or in the responding agent, and requests after the
       eviction find Y absent.
   * - Eviction of Y racing *a*'s write of Y
     - A copyback whose lookup comes before the eviction's snoop of *a* is
       issued completes first and writes memory where *a* was present in
       the victim. After a WriteBack or an Evict the eviction does not
       snoop *a*. A WriteNoSnoop, WriteUnique or WriteLineUnique whose
       lookup comes before the eviction issues a snoop completes first,
       and the eviction then does not snoop the other agent, unless the
       write went ahead of a request of that agent that sets its presence
       bit. Such a write in *a*'s reserved entry also completes first when
       the eviction's only snoop, of *a*, is issued and not yet answered
       and both of *a*'s AW skid slots are taken.
       A copyback still held in *a*'s AW skid buffer or waiting
       in the tracker when *a* answers the eviction's CleanInvalid is
       absorbed as for a snoop racing a WriteBack, and the CleanInvalid
       takes the write's data.
   * - Lookups of one directory set at distances of 1, 2 and 3 cycles
     - Serialized in intake order. Each sees the row as written by the one
       before. A bank takes at most two lookups in four cycles, and the
       others wait at the intake.
   * - Lookup of a set that holds a way with bad parity or an unknown way
     - The line is treated as present in both agents and unique, so the
       other agent is snooped as the transaction table gives. Each failed
       way is counted once in its bank's parity counter and is never free
       or a victim until the next core reset.
   * - Two lookups that both need a victim in one bank
     - The second replays until the first's eviction has finished.
   * - Tracker full, or the general pool empty
     - Requests wait at their port. An AW request may still use its port's
       reserved entry. Snoop responses are always accepted.
   * - Register write and an event on the same counter or status bit
     - Free order, as section 6 gives.
   * - ``rst_n`` alone in mid-transfer
     - ACE transactions are abandoned (section 8). On the memory interface,
       every write whose request has been offered completes with both
       beats, and read data for earlier requests is accepted and
       discarded. Which queued writes are still sent is free, but a write
       is never split.
   * - ``mem_rst_n`` alone with requests outstanding
     - Every transaction with a memory request queued or in flight while
       ``mem_rst_n`` is low completes with SLVERR and sets ``IRQ_STATUS[2]``.
       A read whose last beat the block takes at the first three ``mem_clk``
       edges that sample ``mem_rst_n`` low completes with OKAY or SLVERR.
       Its directory update stands, so its requester may be snooped later for
       a line it does not hold. Its memory write is dropped, dirty data that
       its snoop took included, so memory keeps the older data of the line
       while the snooped agent may keep a clean copy of the newer. Requests
       queued after the reset ends are served normally. An ACE write is
       answered with OKAY once its rows are staged in the ``mem_clk``
       domain, so a memory reset that comes before the controller takes
       those rows loses them with the writes that the controller itself
       holds. Any other transaction that writes memory, such as a read whose
       snoop passed dirty data, completes only after the controller has
       taken that write's request and both beats.
   * - ``cfg_rst_n`` alone in mid-transfer
     - The register transfer is abandoned and ``IRQ_ENABLE`` is cleared. A
       write whose AW and W were both taken may still act. No other
       transfer changes a counter or status bit.
   * - Register transfer during ``rst_n``
     - The register port refuses new transfers while ``rst_n`` is low. A
       transfer already accepted completes, and a write's effect on
       core-domain registers may be lost.

10 Requirements on the agents
=============================

The block is correct only with agents that follow ACE and these rules:

- An agent holds its snoop response for line X while it has a WriteBack or
  WriteClean of X that the block has not yet accepted on AW.
- An agent places a WriteBack or WriteClean on AW only while at most one of
  its outstanding writes has the ID of an older outstanding write of that
  agent. A write is outstanding from the first cycle of its ``AWVALID`` to
  its B handshake.
- An agent with a WriteBack or WriteClean of a line in progress answers a
  snoop to that line without passing dirty.
- An agent has at most one outstanding coherent transaction per line.
- WriteBack and WriteClean carry all 64 byte strobes.

Where an agent breaks the second rule, its AW channel can stop for ever,
because the writes ahead of the copyback fill both AW skid slots while the
older write of their ID waits behind the held snoop. Where an agent breaks
one of the other rules, the data of the line concerned is undefined.
