.. ============================================================================
.. specification.rst  Specification of the rosefinch-ha home agent
.. ============================================================================

===========================
rosefinch-ha specification
===========================

1 Design
========

``rosefinch_ha`` is the coherent home agent and snoop-filter directory that
sits between the processor cluster and the FPGA fabric. It is one flat block
in ASAP7, clocked at 900 MHz, with about 50,000 standard cells (planned) and
twelve SRAM macros. The SoC contains two instances, one per DDR5 subchannel.

Two ACE ports with 128-bit data and 64-byte lines enter the block, one from
the cluster and one from the fabric's coherent adapter. An intake arbiter
feeds a transaction tracker that orders requests per line. Each request is
looked up in an inclusive directory of 8,192 entries in four banks, snooped
where another cache may hold the line, and served from or written to DRAM
over a 256-bit valid/ready interface. Writes and snoop data are merged in a
64-line data buffer.

Physical addresses are 44 bits. The line address is ``addr[43:6]``, the
directory bank is ``addr[7:6]``, the set is ``addr[15:8]`` and the tag is
``addr[43:16]`` (28 bits). Consecutive lines therefore fall in different
banks.

The block accepts one request per cycle when the requests are spread over
the banks, and moves one 256-bit beat per cycle to memory. At 900 MHz one
32-byte beat per cycle is 32 B x 0.9 GHz = 28.8 GB/s. This equals the peak
of a DDR5-7200 subchannel (4 B x 7.2 GT/s) and the sum of the two ACE write
channels (2 x 16 B x 0.9 GHz). The following table gives the throughput
goals, which the testbench's workload run measures.

==========================  =========  =========================================
Figure                      Goal       Workload
==========================  =========  =========================================
``mem_gbps``                28.8 GB/s  writeback stream from both ports, memory
                                       write bandwidth in a steady window
``req_per_cycle``           1.0        burst spread over the four banks with
                                       free tracker entries
==========================  =========  =========================================

The ports, handshakes, transactions and registers are specified in the
interface specification. The internal decisions of the pipeline are given
in the microarchitecture document.

2 Clocks and modes
==================

Every clock enters on its own port, and all three come from one source, so
no crossing in the block is asynchronous. The SDC clock name equals the port
name. The following table lists the clocks.

==============  ============  ==========  ==========  ================================
Clock           Port          ``func``    ``shift``   Domain
==============  ============  ==========  ==========  ================================
Core            ``clk``       1.111 ns    10 ns       ACE ports, intake, tracker,
                                                      directory, snoop unit, data
                                                      buffer (both macro ports)
DRAM            ``mem_clk``   1.111 ns    10 ns       east-edge memory interface
controller                                            registers and their skid
                                                      buffers
AXI4-Lite       ``cfg_clk``   2.222 ns    10 ns       register block and interrupt
==============  ============  ==========  ==========  ================================

The memory clock runs at 1:4 of DDR5-7200 (3.6 GHz / 4 = 900 MHz), so it
equals the core clock in frequency and is aligned with it at the ports.
``cfg_clk`` is the core clock divided by two, with rising edges aligned.
Every path between the domains is a single-cycle synchronous path timed by
STA, and the block has no synchronizers. A path between ``clk`` and
``cfg_clk`` in either direction has one core period (1.111 ns), because a
core edge falls midway between two ``cfg_clk`` edges.

State that core-domain events update (counters, sticky status) is kept in
the core domain, because a one-cycle core pulse can fall between two
``cfg_clk`` edges. The register block samples that state directly. A
register write reaches the core domain as a level change, never as a pulse.

The block has two modes. In ``func`` the clocks run at the periods above.
In ``shift`` all three clock ports carry the 100 MHz tester clock and
``scan_en`` is 1. There is no separate test clock and no ``test_mode`` port.

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV for setup and hold,
and at the fast corner for hold. The clock uncertainty is 35 ps for setup
and 8 ps for hold in every mode.

3 Resets
========

Each domain has its own synchronous, active-low reset, timed as an ordinary
input of its clock, because ASAP7 scan flops have no asynchronous reset.
The block registers each reset in two stages and fans it out through a
register tree. The following table gives each reset's minimum length.

===============  ==================  ==========================================
Reset            Minimum length      Clock that must run during the reset
===============  ==================  ==========================================
``rst_n``        16 cycles           ``clk``
``mem_rst_n``    16 cycles           ``mem_clk``
``cfg_rst_n``    8 cycles (17.8 ns)  ``cfg_clk``
===============  ==================  ==========================================

The reset trees are pipelined, so every flop of a domain sees a reset as
long as the one at its port, later by the depth of the tree. The other
domains sample each reset at the end of its tree. A core reset must
therefore span at least one ``cfg_clk`` edge (two core cycles), and the
other two resets at least one core edge. The minimum lengths leave a wide
margin over these. Eight ``cfg_clk`` cycles equal 16 core cycles, so one
16-cycle core pulse resets all three domains together. Every channel's
transfer state lives in exactly one domain (section 11), so no handshake
needs a longer reset.

A reset of one domain alone has the effects given in the following table.
While a domain is in reset, the ports behind it refuse transfers, with every
ready and every valid output low.

.. list-table::
   :header-rows: 1
   :widths: 14 36 28 22

   * - Reset alone
     - Effect in its own domain
     - Effect on the other domains
     - Ports that refuse transfers
   * - ``rst_n``
     - Tracker, ports and counters are cleared. The directory is then
       cleared by writing all 256 rows of every bank (256 cycles), and the
       directory contents are lost.
     - The memory channel completes every write whose request it has
       offered, and discards read returns for requests issued before the
       reset. The register block keeps ``IRQ_ENABLE``.
     - Both ACE ports, until the directory clear has ended and every read
       return from before the reset has been discarded. The AXI4-Lite port
       while ``rst_n`` is low.
   * - ``mem_rst_n``
     - The memory channel's queues and staging registers are cleared.
     - Every transaction with a memory request queued or in flight
       completes with SLVERR, and ``IRQ_STATUS`` bit 2 is set.
     - The memory interface (``mc_req_valid``, ``mc_wd_valid`` and
       ``mc_rd_ready`` low).
   * - ``cfg_rst_n``
     - The AXI4-Lite port and ``IRQ_ENABLE`` are cleared, so ``irq`` is low.
     - None. Core-domain counters and status are kept.
     - The AXI4-Lite port.

A core reset alone loses the directory. It is therefore allowed only while
both agents' caches are invalidated and their snoop channels idle, or while
the agents are reset or flushed with it (integration notes, section 3). The
memory reset is the DRAM controller's own reset. The port behaviour after
each reset, and the outcome of transfers cut by one, are specified in the
interface specification, sections 8 and 9.

4 Interfaces
============

Each interface has a port prefix and an edge of the outline. The following
table gives both, with the port budgets of the ``func`` mode.

=================  ===========  ============  ===========  ==========  ==========
Interface          Prefix       Edge          Clock        Input       Output
                                                           delay max   delay max
=================  ===========  ============  ===========  ==========  ==========
Cluster ACE        ``cl_``      west, north   ``clk``      500 ps      450 ps
                                half
Fabric ACE         ``fb_``      west, south   ``clk``      610 ps      580 ps
                                half
DRAM controller    ``mc_``      east          ``mem_clk``  390 ps      420 ps
AXI4-Lite          ``cfg_``     north         ``cfg_clk``  1,000 ps    1,000 ps
Interrupt          ``irq``      north         ``cfg_clk``              1,000 ps
Scan               ``scan_``    north         all
Clocks, resets                  north
=================  ===========  ============  ===========  ==========  ==========

Minimum input and output delays are 0 ps, counted from the mean clock
arrival at the port registers. Resets and scan ports have half their clock's
period in ``func``. In ``shift`` every port has 3 ns of the 10 ns period.
Every input is driven by ``BUFx4_ASAP7_75t_R``. Outputs carry 10 fF on the
cluster port, 15 fF on the fabric port and 5 fF elsewhere.

Every port is registered next to its edge, with no logic between the port
and its register. The time left inside the block follows from the period,
the budget and the 35 ps setup uncertainty, as the following table shows.

=================  ==============================  ==============================
Interface          Port to input register          Output register to port
=================  ==============================  ==============================
Cluster ACE        1,111 - 500 - 35 = 576 ps       1,111 - 450 - 35 = 626 ps
Fabric ACE         1,111 - 610 - 35 = 466 ps       1,111 - 580 - 35 = 496 ps
DRAM controller    1,111 - 390 - 35 = 686 ps       1,111 - 420 - 35 = 656 ps
AXI4-Lite, irq     2,222 - 1,000 - 35 = 1,187 ps   2,222 - 1,000 - 35 = 1,187 ps
=================  ==============================  ==============================

The one exception to registered inputs is a ready input. It also drives the
hold enable of its channel's output register through one gate level,
because streaming one beat per cycle needs the ready of the same edge. With
a registered ready, the output register could not tell at edge n whether
beat k had been taken, and every output channel would run at one beat in
two cycles. The widest case is ``mc_wd_ready``, which has the 686 ps of the
table to reach about 290 hold enables (256 data, 32 strobe, last and valid).
Ready outputs come from registers, so every input channel has a two-entry
skid buffer.

5 Units
=======

The following table gives the sizing parameters. ``TRACKER_ENTRIES`` is the
one that may change. It is set after the first synthesis to come nearest
50,000 cells.

======================  ============  =============================================
Parameter               Value         Meaning
======================  ============  =============================================
``TRACKER_ENTRIES``     24 to 48,     tracker entries, evictions and reserves
                        default 24    included
``EVICT_RESERVE``       4             entries kept for evictions, one per bank
``AW_RESERVE``          1 per port    entries kept for each port's AW requests
``BUF_LINES``           64            data-buffer lines of 64 bytes
======================  ============  =============================================

The first synthesis (flow synthesis at the slow corner, ASAP7 cells with
buffers) gave 117,790 cells and 27,961 um2 at 32 entries and 112,224 cells
and 27,132 um2 at 24 entries, with about 23,000 flip-flops. Fewer entries
give fewer cells over the whole range, so the default is 24, the nearest
to the planned 50,000. The design is more than twice the planned size
because the plan left out most of its storage: two 256-bit skid and row
registers per channel, a whole staged line of snoop data per port, six
staged memory beats, the 64-bit strobe store of every writable buffer line,
and four 256-bit pending-write and bypass rows per bank. The
storage that served no function (a 48-deep memory request queue, 256-bit
ID-busy vectors, strobes of lines that never take write data) was then
removed. The planned size is corrected to the measured count, which the
README's results table gives with the run that made it.

The timing fix of the hazard-check cycle adds comparators: one set per
requester ahead of the intake's grant, one set for the absorption search,
and ID checks of both skid slots and the input register side by side in
each port. At 24 entries the flow synthesis of run ``timing-place-3``
gave 91,944 cells (twelve macros included) and 12,380 um2 of standard
cells, against 86,074 cells and 11,477 um2 for the RTL of commit 0e8b338,
so the fix costs about 6,000 cells and 900 um2. The port mends of the
staged-write queue (section 11), of writes that overtake a request
(section 8) and of writes ahead of an eviction (section 9) take the flow
synthesis from 90,009 cells and 24,757.5 um2 to 94,908 cells and
25,232.6 um2, macros included, and the starting utilization at placement
to 46.92% in the fixed outline (run mend-4).

The following table lists the units with the plan's first estimate of
their cells.

.. list-table::
   :header-rows: 1
   :widths: 18 22 44 16

   * - Unit
     - Module
     - Function
     - Planned cells (all instances)
   * - ACE port (x2)
     - ``ha_ace_port``
     - port registers, skid buffers, response ordering per ID
     - 9,000
   * - Intake
     - ``ha_intake``
     - round-robin over cluster AR and AW, fabric AR and AW, and internal
       evictions
     - 1,500
   * - Tracker
     - ``ha_tracker``
     - line-address match, allocation, per-line wait chains, entry state
       machines
     - 9,000
   * - Directory bank (x4)
     - ``ha_dir_bank``
     - two 256x128 macros, 8-way tag compare, parity, read-modify-write,
       victim choice
     - 10,000
   * - Snoop unit
     - ``ha_snoop``
     - AC issue, CR and CD collection for both ports
     - 3,000
   * - Data buffer
     - ``ha_databuf``
     - 64 lines in four 128x64 two-port macros, byte merge, data crossbar
     - 9,000
   * - Memory interface
     - ``ha_mem_if``
     - request queue, write drain, read return, ``mem_clk`` edge registers
     - 4,000
   * - Register block
     - ``ha_csr``
     - AXI4-Lite slave, counters, status, interrupt
     - 3,000
   * - Wrappers
     - ``ha_dir_ram``, ``ha_buf_ram``, ``ha_clock_gate``
     - macros and clock gates behind wrappers
     - 500
   * - Total
     -
     -
     - 49,000

6 Pipeline
==========

A read that misses the directory must reach the east-edge memory request
register within six cycles of its west-edge input register, without
contention. The processor's load-latency budget sets this bound, which is
6 x 1.111 ns = 6.67 ns. The following table gives the stages of that path.

=====  ==================================  ============  ====================================
Edge   Stage                               Place         Work
=====  ==================================  ============  ====================================
E0     ACE input register                  west edge     AR captured
E1     intake, hazard check, allocation    centre-west   one requester chosen, its line
                                                         matched against every tracker
                                                         entry, entry allocated, bank
                                                         macro address driven
E2     directory read                      bank channel  both macros of the bank sample
                                                         the set
E3     tag compare and modify              bank channel  8 ways compared, parity checked,
                                                         new row in the pending-write
                                                         register
E4     decision                            centre        miss with no presence, read
                                                         request queued eastward
E5     transport                           centre-east   repeater register
E6     memory request                      east edge     ``mc_req`` output register
                                                         (``mem_clk``)
=====  ==================================  ============  ====================================

The hazard check stays one cycle. A new request is compared against every
valid entry's line address, and its entry is written at the end of that
cycle, so the request in the next cycle sees it. E1 is the tightest stage.
It has 1,111 - 35 = 1,076 ps for arbitration, a 4:1 address multiplexer, a
compare against up to 48 entries and allocation. The estimate is about
1,040 ps in RVT with a 170 um wire from the input registers, which leaves
36 ps, less than the error of the estimate. The tracker is therefore placed
within about 60 um of the ACE input registers and the path uses LVT cells.
Placed timing missed by 590 ps with one compare behind the multiplexer, so
each requester's line is now compared against every entry ahead of the
grant, and the grant selects one of the five match vectors. The absorption
search has comparators of its own and takes two cycles.

Only the read-miss latency of this section and the throughput goals of
section 1 are specified. The order in which finished tracker entries
retire, and whether an unsupported request waits for the directory bank of
its address, change neither data, responses nor response order at the
ports. Under contention they move a response by a few cycles, which no
stated figure covers, so both are left to the implementation and no port
test can tell the choices apart.

Neither choice can move a stated figure. The read-miss path of the table
above contains no retirement and no unsupported request. An unsupported
request makes no lookup, and a bank closes to lookups only for a few cycles
at a time, so such a request waits no longer than that. One finished entry
retires in every cycle in which any has finished, whatever the order. The
workloads of section 1 never have two requests to one line outstanding, so
no waiter is woken earlier or later, and the free count that the request
rate and the write bandwidth depend on is the same for every order.

The directory macros are single-port and have no write mask, so every
lookup is a read-modify-write of the whole 256-bit row. A bank never reads
and writes on one edge, and each lookup needs one edge of each, so a bank
takes at most two lookups in any four cycles. Four banks can take two
lookups per cycle, twice the intake's one, so a burst spread over the banks
runs at one request per cycle.

7 Directory
===========

The directory is inclusive of the cluster's 256 KB L2 (4,096 lines) and of
up to 128 KB of fabric caches (2,048 lines). Its 8,192 entries cover these
6,144 lines with a third to spare, so one instance alone can hold every
cached line if the SoC's address map sends all of them to it.

Each of the four banks has 256 sets of eight ways. A set is one 256-bit row
across the bank's two 256x128 macros, with ways 0 to 3 in the first macro
and ways 4 to 7 in the second. Way *w* takes bits ``32(w mod 4)+31`` down
to ``32(w mod 4)`` of its macro's word. The following table gives the
32-bit entry.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
27:0     tag         ``addr[43:16]``
28       ``P_cl``    the cluster may hold the line
29       ``P_fb``    the fabric may hold the line
30       ``U``       the single present agent may hold the line unique
31       parity      even parity over the 32 bits of the entry
=======  ==========  ==============================================================

An entry with both presence bits clear, ``U`` clear and good parity is
free. The all-zero entry is free, so the reset clear writes zeros. The code
``P_cl=0``, ``P_fb=0``, ``U=1`` with good parity is *unknown*. It is
written only over a way whose parity failed (section 10).

8 Coherence protocol
====================

Only agents whose presence bit is set are snooped, and every agent whose
presence bit is set is snooped by a request of the other agent, because a
shared line may be dirty in the agent that kept it SharedDirty. The
requester is never snooped for its own request. The block never passes
dirty ownership. Dirty data returned with PassDirty is written to memory,
and the requester gets the line clean.

The following table gives the block's action for each request from agent
*r*, where *o* is the other agent and ``P_r``, ``P_o`` and ``U`` are the
directory bits of the line. The request encodings, the beat counts and the
response fields are given in the interface specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 19 21 19 25 16

   * - Request
     - Snoop
     - Data source
     - Directory after
     - Response
   * - ReadNoSnoop, ReadOnce
     - *o* with ReadOnce if ``P_o``
     - snoop data if the snoop returns data, else memory
     - unchanged
     - 4 beats, IsShared 0
   * - ReadClean, ReadNotSharedDirty, ReadShared
     - *o* with ReadShared if ``P_o``
     - as above
     - ``P_o``: ``P_r=1``, ``P_o=1``, ``U=0``.
       No ``P_o``: ``P_r=1``, ``U=1``.
     - 4 beats, IsShared 1 when ``P_o``
   * - ReadUnique
     - *o* with CleanInvalid if ``P_o``
     - as above
     - ``P_r=1``, ``P_o=0``, ``U=1``
     - 4 beats, IsShared 0
   * - CleanUnique, MakeUnique
     - *o* with CleanInvalid if ``P_o``
     - none
     - ``P_r=1``, ``P_o=0``, ``U=1``
     - 1 beat, no data, IsShared 0
   * - WriteNoSnoop, WriteUnique, WriteLineUnique
     - *o* with CleanInvalid if ``P_o``
     - W data merged byte by byte over snoop data
     - ``P_o=0``, ``U=P_r``
     - B OKAY
   * - WriteBack
     - none
     - W data
     - ``P_r=0``, ``U=0``
     - B OKAY
   * - WriteClean
     - none
     - W data
     - unchanged
     - B OKAY
   * - Evict
     - none
     - none
     - ``P_r=0``, ``U=0``
     - B OKAY
   * - any other
     - none
     - none
     - unchanged
     - SLVERR

A snoop response with data carries the whole line in four CD beats. The
line is then taken from them and no memory read is made.

A WriteBack, WriteClean or Evict that reaches the head of its line's order
after its agent's presence bit was cleared writes nothing, leaves the
directory entry unchanged and completes with OKAY. This covers a write that
lost a race with a snoop from the other agent's request. Clearing the unique
bit there would be wrong, because the other agent may now hold the line
unique (a counterexample of the messages model).

A write of agent *a* that waits anywhere in its line's order behind a
request of the other agent *o*, read, dataless or write, goes ahead of that
request when the request's snoop of *a* cannot issue because another snoop
of *a* is outstanding. Agent *a* may hold that other snoop's response for a
write further back on its AW channel (interface section 10), and that write
can need the first write's tracker entry. Requests between the two keep
their order behind the request. The request's snoop, memory access and
response wait until the write has retired, so the request completes as if
it had arrived after the write. One write at a time goes ahead of a
request. A second write waits until the first has retired and then goes
ahead in its turn if the request's snoop still cannot issue, so the
request sees both writes.

A WriteNoSnoop, WriteUnique or WriteLineUnique in *a*'s reserved entry
(section 9) also goes ahead of a request whose snoop of *a* has been issued
and is not yet answered on CR, while both of *a*'s AW skid slots are
taken, because *a* may then hold that response itself for a WriteBack of
the line further back on AW. Clean data in the response is
then dropped, and the request takes the line from a copyback that the
snoop absorbs or from memory.

A WriteBack, WriteClean or Evict that goes ahead makes its lookup and
writes its data, also where the request has already cleared *a*'s
presence bit. One that a snoop has already absorbed writes nothing more.
After a WriteBack or an Evict the request no longer snoops *a*, and a read
takes the line from memory. After a WriteClean it snoops *a* as before.

A WriteNoSnoop, WriteUnique or WriteLineUnique that goes ahead of a
request that sets ``P_o`` (ReadClean, ReadNotSharedDirty, ReadShared,
ReadUnique, CleanUnique or MakeUnique) leaves the directory as the
request's lookup set it, because that update is also the outcome of the
two in the new order. It still snoops *o* where ``P_o`` is set, so *o* can
receive a CleanInvalid for a line that its own request has not yet
returned, and answers it from its cache's state. Ahead of any other
request it makes the update of the table. The request then snoops *a* as
before.

An agent with its own WriteBack or WriteClean of a line in progress answers
a snoop to that line without passing dirty. A snoop of agent *a* for line
X that finds *a*'s WriteBack or WriteClean of X, waiting in the tracker or
held in *a*'s AW skid buffer, therefore takes that write's buffered data as
the line's data. It waits for the W beats if needed and writes the line to
memory. The write is marked absorbed. It later completes with OKAY, makes
the directory update of the table and writes memory no more. Each AW skid
slot owns a data-buffer line, so the W beats of a held write always drain
and the snoop cannot wait on a write that has no tracker entry. A write
already absorbed is not taken again. A later snoop of the line takes the
line from its own response or from memory.

The absorbed write depends on three rules for the agents, which the
interface specification gives in section 10: an agent holds its snoop
response while its write to the snooped line has not been accepted on AW,
an agent has at most one outstanding coherent transaction per line, and
WriteBack and WriteClean carry all 64 strobes.

The intake never makes a snoop response wait. CR and CD are always
accepted into buffers sized for the snoops in flight.

9 Evictions
===========

A lookup that must set a presence bit and finds neither its line nor a free
way takes a victim. The victim is the way at the bank's round-robin pointer,
skipping unknown ways and ways with bad parity. The lookup writes its own
line into that way of the new row and records the victim line in the
bank's eviction slot. Each bank has one eviction slot.

The eviction enters the intake at the highest priority and takes one of the
four entries kept for evictions (``EVICT_RESERVE``, one per bank), so it
always finds an entry. It snoops every agent present in the victim's entry
with CleanInvalid and writes dirty data to memory.

The directory no longer holds the victim line while its eviction runs. A
lookup of the victim line therefore leaves the row unchanged and replays
once the eviction has finished. A lookup that needs a victim while its
bank's slot is busy also replays. The eviction waits only for an entry of
the victim line whose lookup was decided before the victim was chosen. It
does not wait for entries that have not been looked up, because those
replay, and waiting for them would deadlock.

A WriteBack, WriteClean or Evict of the victim line does not replay while
the eviction's snoop of its agent has not been issued. It completes at
once, once the eviction holds its entry. It writes its data to memory
where its agent was present in the victim or where it overtook a request
(section 8), unless an earlier snoop has absorbed it. After a WriteBack or
an Evict the eviction no longer snoops that agent. Otherwise a copyback
would hold its entry while the eviction's snoop of the same agent waits
behind a snoop response that the agent holds for a write further back on
AW. A copyback that the eviction's snoop has absorbed, or that looks up
after that snoop was issued, replays as above.

A WriteNoSnoop, WriteUnique or WriteLineUnique of the victim line goes
ahead of the eviction likewise while the eviction has issued no snoop
command. One in its agent's reserved entry also goes ahead of an eviction
whose one snoop, of that agent, has been issued and is not yet answered on
CR, while both of the agent's AW skid slots are taken. It
snoops the other agent where the victim's entry has that agent
present, and the eviction then no longer snoops that agent. Where the write
went ahead of a request that sets the other agent's presence bit (section
8), the eviction keeps that agent in its snoops, because it waits for that
request, which can still give the agent the line.

The eviction reserve is apart from the general pool and is never counted
as free for external requests. Each port also keeps one entry that only its
AW requests may use (``AW_RESERVE``), so reads alone cannot keep writes
out of the tracker. A write in the reserve never waits, in its line's
order or behind an eviction, for a snoop of its own agent that the agent
can hold back for a write further back on AW (section 8). Two shapes can
still hold it (design review, row V-4): a write that waits for a snoop of
the other agent, and a WriteNoSnoop behind an eviction that has issued its
snoop of both agents while its own agent holds the response for a
WriteBack of the line further back on AW. The general pool therefore has ``TRACKER_ENTRIES`` - 4 - 2 entries,
18 at the default size. Reads use only the general pool, and an AW request
may also use its port's reserved entry.

Each pool allocates its lowest-numbered free entry. An entry that retires
is free from the next cycle on. An AW request takes its port's reserved
entry while that entry is free and the general pool otherwise.

10 Parity
=========

One parity bit cannot show which bit flipped, so a parity error is
reported, not repaired. Every way read at E3 is checked. A failed way is
written back as the unknown code with good parity, so it is counted once
and raises no further error. Each failed way adds one to its bank's parity
counter.

A lookup in a set that holds an unknown way or a way with bad parity treats
its own line as present in both agents and unique, and so snoops the other
agent as section 8 gives. Unknown ways are never free and never a victim,
so the set works with fewer ways until the next core reset clears the
directory.

11 Data buffer and memory channel
=================================

The data buffer holds 64 lines of 64 bytes in four 128x64 two-port
macros (4 x 128 x 64 bit = 4 KB). A line is two 256-bit rows across the
four macros, so one row per cycle drains to memory. Each ACE port
assembles two 128-bit W beats into a row before writing it, and the write
port alternates between the ACE ports when both are busy, so both W
channels together sustain one memory beat per cycle. Writes are merged
byte by byte with the macros' write masks.

Each tracker entry owns at most one buffer line, and an eviction is a
tracker entry. Each of the four AW skid slots (two per port) also owns a
line. At the largest tracker, 48 entries and 4 skid slots need 52 lines,
which leaves 12 of the 64 spare, so the buffer never blocks. The 6-bit
memory tag is the buffer line.

Memory-channel transfer state lives in the ``mem_clk`` domain. A write
request leaves only with both of its beats staged there, so a reset of the
core domain cannot split a write. Read returns for requests issued before a
core reset are counted there and discarded.

The memory write of an ACE write is done once both rows are staged. The
memory write of any other transaction (dirty snoop data, or an absorbed
copyback's data, written for a read or a dataless request) is done only
when the controller has taken its request and both beats. Staged writes
wait in an eight-deep queue in staging order for that, and a memory reset
completes each of them still waiting with an error, so that their
transactions end with SLVERR.

12 Registers
============

The register block is an AXI4-Lite slave on ``cfg_clk`` with 32-bit
registers. It holds the identification, control and interrupt registers,
the tracker status, a parity counter per bank and the event counters. The
register map is given in the interface specification, section 6.

13 Floorplan
============

The outline is a 1.3:1 rectangle with its long side west to east, placed
between the cluster interconnect and the DRAM controller. Starting
utilization is 46%, counted as synthesized standard cells plus macros over
the core. The outline is fixed at RTL freeze from the measured cell area.

The macro area is fixed by the macro list:

   8 x 16.72 um x 84 um + 4 x 8.36 um x 33.6 um
   = 11,235.8 um2 + 1,123.6 um2 = 12,359.4 um2

The following table derives the core size that the plan gave before the
first synthesis, from its estimate of 9,000 um2 of standard cells.

==================================  ======================================
Quantity                            Value
==================================  ======================================
Macro area                          12,359.4 um2
Cell area (planned)                 9,000 um2
Core area at 46%                    (12,359.4 + 9,000) / 0.46 = 46,434 um2
Core height                         sqrt(46,434 / 1.3) = 189.0 um
Core width                          1.3 x 189.0 = 245.7 um
==================================  ======================================

13.1 RTL freeze and outline
---------------------------

The RTL is frozen at commit 2227523 (the hazard-check fix). Later RTL
changes need a reason from a report, a review finding or a failing test,
named in the commit. Synthesis of the frozen RTL at the slow corner gives
91,944 cells, twelve macros included (17,684 flops), and 24,739.1 um2,
of which 12,379.7 um2 are standard cells. The floorplan step reads
12,630.8 um2 of standard cells, which sizes the core. The outline is fixed
from here on (``DIE_AREA`` and ``CORE_AREA`` in the flow settings). The
following table derives it on the 0.054 um site and the 0.27 um row.

==================================  ==============================================
Quantity                            Value
==================================  ==============================================
Cells and macros                    12,630.8 + 12,359.4 = 24,990.2 um2
Core area at 46%                    24,990.2 / 0.46 = 54,326 um2
Core height                         sqrt(54,326 / 1.3) = 204.4 um, 757 rows = 204.390 um
Core width                          1.3 x 204.390 = 265.707 um, 4,921 sites = 265.734 um
Core                                265.734 x 204.390 um = 54,313.4 um2 (1.3001:1)
Utilization                         24,990.2 / 54,313.4 = 46.01%
Margins                             1.080 um north and south, 26 sites = 1.404 um west and east
Die                                 268.542 x 206.550 um, core from (1.404, 1.080)
==================================  ==============================================

The eight directory macros (16.72 x 84 um, pins on one vertical edge on M4)
form one row along the north edge, bank 0 at the west. The two macros of a
bank face each other across a channel of about 16 um that holds the bank's
compare and write logic. Between banks the macros stand back to back. The
row is 8 x 16.72 + 4 x 16 = 197.8 um wide, which leaves about 48 um at the
north-west for the register block and the north pins.

The four buffer macros (8.36 x 33.6 um) form a 2 x 2 group in the
south-east, pins facing a channel between the columns, with the memory
interface between them and the east edge. The tracker and intake sit in the
centre-west below banks 0 and 1, and the snoop unit and ACE ports along the
west edge. The band below the directory row, about 189 - 84 = 105 um high,
carries the west-east crossing of the eight 128-bit directory buses, the
tracker broadcast and the data crossbar.

The following sketch shows the arrangement (not to scale).

::

    north: cfg_, irq, scan, clocks, resets
   +---------------------------------------------------------------+
   | csr | B0a>| |<B0b B1a>| |<B1b B2a>| |<B2b B3a>| |<B3b         |
   |     |  directory row, 84 um, bank logic in the channels       |
   | cl_ |                                                         |
   |     |  intake, tracker      crossbar         buf buf   mc_    |
   | fb_ |  snoop                                 buf buf          |
   +---------------------------------------------------------------+
    west: cl_ (north half), fb_ (south half)          east: mc_

The following table gives the pins per edge and their density on the planned
outline.

========  ===============================  ======  ===========  ===============
Edge      Ports                            Pins    Edge length  Pin pitch
========  ===============================  ======  ===========  ===============
West      ``cl_`` (north half)             642     94.5 um      0.147 um
West      ``fb_`` (south half)             642     94.5 um      0.147 um
East      ``mc_``                          603     189 um       0.313 um
North     ``cfg_``, ``irq``, scan, clocks  146     about 48 um  0.33 um
          and resets
========  ===============================  ======  ===========  ===============

West and east pins use the horizontal layers M4 and M6 (48 nm and 64 nm
pitch), so the west edge needs about one M4 track in three. North pins use
M5 and M7.

14 Power grid
=============

Signals route on M1 to M7 only. The grid has M1 and M2 followpin rails, M8
and M9 meshes, and straps over the macros down to their M4 supply pins. The
block is fed where the SoC's redistribution layer lands on its M9 straps,
every 40 um in both directions.

The static IR drop is limited to 3% of the supply on each rail. The limit is
split into 1.5% from M9 to M5 and 1.5% from M5 to the cells. The analysis
counts 6 mW for each 256x128 macro and 3 mW for each 128x64 macro, 60 mW
for the twelve, with the cell power from the activity of the workload run.

15 Clock trees
==============

Each clock has its own tree. The macro clock pins join the register tree of
their domain, which is ``clk`` for all twelve macros. A directory macro is
clocked about 100 ps ahead of the mean register arrival, because its read
data starts the longest paths, and a data-buffer macro about 50 ps ahead,
because its write inputs bind instead. Paths between the domains are timed
as single-cycle paths, so the insertion delays of the three trees are
balanced to one another. Clock gates are instantiated in
the RTL through ``ha_clock_gate`` (the ASAP7 ICG) for every register group
of sixteen or more flops with a common enable.

16 Scan
=======

The design is full scan. Flops are swapped to scan flops after the
floorplan and stitched by placement into 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. No chain crosses a clock domain. Every clock gate takes
``scan_en`` on its test enable, so every flop shifts.

17 Threshold voltages and layers
================================

Cells are RVT by default, and LVT where timing needs it, starting with the
E1 path. SLVT cells are at most 35% of all cells. Signals use M1 to M7, and
M8 and M9 carry only the power grid.

18 Sign-off and revisions
=========================

The design is one flat level, ``rosefinch_ha``, so a check of flat timing
across a hierarchy does not apply. It is signed off in three
configurations, all with the same limits. The following table lists them.

=========================  ===============================================
Configuration              Design
=========================  ===============================================
``rosefinch_ha``           revision A, built from the RTL
``rosefinch_ha_eco1``      ECO 1 on the routed database of revision A
``rosefinch_ha_eco2``      ECO 2 on the ECO 1 database, which is revision B
=========================  ===============================================

Both revisions ship. Each ECO is a script on the routed database, proved
equivalent to the changed RTL and signed off again. Macros, pins, the grid
and the clock tree stay fixed, each ECO moves at most 300 existing cells,
and new flops join existing clock leaves and scan chains.

ECO 1 stalls cluster reads, prefetches included (``cl_aruser[0]``), in the
hazard-check cycle while four or fewer entries of the general pool are
free. A cluster read is then chosen only while at least five are free, so
the last four always stay open to fabric requests and to writes. Revision
A provides the registered free count of the general pool, kept apart from
the eviction and AW reserves, and an arbitration input with margin for two
more gate levels.

ECO 2 sets a sticky parity status bit with the bank number, readable over
AXI4-Lite at ``PARITY_STATUS`` and ORed into ``irq``. Revision A provides
the parity event of each bank, which already drives its core-domain
counter, and the register address, which reads 0 in revision A. Because a
failed way is counted once, a single bit flip sets the status bit once.

Placement density is kept low near the intake and the register block in
revision A, so that both ECOs can place their new cells there.

19 Protocol models
==================

The coherence protocol is model-checked in Murphi before its RTL is written.
The messages model covers both agents and the home agent, with the
WriteBack ahead of and behind a snoop of its line. The pipeline model
follows the tracker and one bank cycle by cycle, with their tables and only
the stalls and bypasses of this specification. Both check single ownership,
data values, per-line order and deadlock. The messages model's agents hold
the states I, SC, SD, UC and UD, so it covers the ReadShared snoop that
leaves the holder SharedDirty and the ReadOnce snoop of a shared line.
What each model leaves out, its findings and its last run are given in the
models' own notes (model/README.rst). Each finding is a row of the design
review table.
