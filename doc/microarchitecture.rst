.. ============================================================================
.. microarchitecture.rst  Protocol and pipeline decisions of the home agent
.. ============================================================================

==============================
rosefinch-ha microarchitecture
==============================

The RTL, the reference model, the protocol models and the testbench share
the decisions below. Addresses, sizing parameters, the pipeline stages, the
directory entry, the transaction table, evictions and parity are given in
the specification, sections 1 and 5 to 10. Ports, encodings, responses and
registers are given in the interface specification.

1 Request acceptance
====================

Each ACE port has two-entry skid buffers on AR, AW, W, CR and CD, with
ready outputs from registers. The port's ID check (interface
specification, section 3.5) keeps AXI ID order, and inside the block
requests with different IDs complete in any order. The IDs of both skid
slots and of the input register are checked against the busy IDs side by
side, a cycle ahead: each check compares the ID that its register holds
next with the table as it stands next, and the result is registered. The
registered head pointer selects the result, so that no ID compare lies in
series with the head multiplexer, the pass decision or the hazard compare
in the allocation cycle. An assertion compares each registered result with
the check against the current table in every bench run.

Each AW skid slot owns a data-buffer line, so W beats are written to the
buffer as soon as their AW is in the skid buffer. When the write is
allocated in the tracker, the slot and the entry swap lines. W beats follow
AW order. This keeps the W channel draining while the write waits for an
entry, so a snoop that waits for those beats cannot deadlock.

A write at the head of the AW skid buffer that the ID check holds can be
passed by the write in the other slot whenever that write's ID is free. In
one line the passing write is then ordered first. The other slot is offered
to the intake in place of the head and refills from the pins. Without this a full skid
buffer could refuse a WriteBack or WriteClean whose agent holds a snoop
response until the write is accepted, while the held head waits for the B
of an older write that waits for a snoop of the same agent. Each slot owns
its buffer line and the W beats follow the order recorded at the pins, so
the order in which the slots leave does not matter to the W data.

The intake chooses one requester per cycle, with this priority:

1. evictions,
2. woken waiters and replays,
3. round-robin over cluster AR, cluster AW, fabric AR and fabric AW.

It chooses a request only if its bank can take a lookup on the next edge.
An external request also needs a free entry open to it. Reads use the
general pool, and an AW may also use its port's reserved entry. The
registered free count is the number of free entries in the general pool,
which excludes both reserves. The lowest free entry of each pool is held
in a one-hot register. It is found in the cycle before for both outcomes of
that cycle's grant, taken or not, so the grant only selects one, and each
entry's write enable is the AND of its pick bit and the grant.

2 Tracker and line order
========================

The hazard check compares the new line address with every valid entry's in
the allocation cycle, and the entry is written at the end of that cycle.
The line of every requester (the AR and AW heads of both ports and the
eviction offered by the bank slots) is compared with every entry before the
intake's grant, and the grant then selects one of the five match vectors.
Eviction entries have no comparators, because they are never a chain's
tail and never decided.

Each line's entries form a chain in arrival order. A new request that
matches waits on the chain's tail, which is the youngest entry of the line,
and becomes the new tail. A retiring entry wakes only its successor,
including a successor allocated in the retiring cycle. A woken waiter
already holds its entry and only enters the bank pipeline.

An entry retires after its last response handshake and the agent's RACK or
WACK.

3 Directory bank pipeline
=========================

A bank reads both macros at E2, compares eight ways and forms the new row
at E3 into the pending-write register. The write is posted to the next edge
at which the bank has no read. A lookup whose set matches the pending-write
register, or the row being formed one stage ahead, takes its row from there
instead of the macro. The choice is made at E2, against the row that E3
commits in the same cycle, and registered once per way, so each way's
multiplexer at E3 has a select of its own. A bank accepts at most two
lookups in any four cycles.

Every way read is parity-checked at E3. A way with bad parity is written
back as the unknown code, so each failed way raises its bank's parity event
exactly once. A lookup in a set that holds an unknown way or a way with bad
parity treats its own line as present in both agents and unique.

4 Snoops and absorbed writes
============================

The snoop unit issues AC snoops for both ports and collects CR and CD into
buffers sized for the snoops in flight, so it never makes a snoop response
wait. A snoop of agent *a* for line X looks for *a*'s WriteBack or
WriteClean of X in two places: the tracker entries of X, and *a*'s AW skid
buffer. If it finds one, the write's buffer line becomes X's data, the
snoop waits for its W beats if needed, and the line is written to memory.
The write's entry is marked absorbed. When it reaches the head of X's
chain it makes its directory update, writes nothing and completes with
OKAY.

The search has comparators of its own, apart from the hazard check, and
takes two cycles. The first compares X with every entry and with both AW
skid slots of each port and registers the matches. The second picks the
write, takes its buffer line and marks it absorbed. Admission to the
tracker is closed from the cycle that loads the search to the end of the
second, so no entry is allocated and no skid slot is popped while it runs.
No other search is loaded during the first cycle of one. Each snoop
completion therefore closes the intake to new entries for two cycles.

A WriteBack, WriteClean or Evict whose agent's presence bit is clear when
it reaches the head of its chain also writes nothing.

5 Evictions
===========

The victim line of a lookup goes into the bank's eviction slot, and the
eviction enters the intake at the highest priority with a reserved entry.
Its entry keeps the decided entries of the victim line as a vector, whose
bits clear as those entries retire. The bank compares every lookup's line
with its slot. A match leaves the row
unchanged and the lookup replays once the eviction has finished. A lookup
that needs a victim while the slot is busy also replays. The eviction waits
for an entry of the victim line whose lookup was decided before the victim
was chosen to retire, and for no other.

The lookup result carries the slot match as a flag of its own. A write
whose result has the flag set goes ahead of the eviction where the
eviction's entry still waits to snoop. A WriteBack or an Evict then takes
its agent's bit out of the entry's snoop set. A WriteNoSnoop, WriteUnique
or WriteLineUnique decides on the victim's directory entry in place of the
row's and takes the other agent's bit out, unless it went ahead of a
request that sets that agent's presence bit. An eviction entry whose snoop could be picked in that
cycle is left as it is, and the write looks up again, so the bit never
changes under a command that is leaving. A WriteNoSnoop, WriteUnique or
WriteLineUnique in a port's reserved entry also goes ahead of an eviction
whose one snoop, of the write's agent, has been issued and not answered,
while both of the port's AW skid slots are taken. Any other write
that finds the eviction's snoop issued replays as any other lookup.

A snoop command enters the tracker's output register only while every
port that it names is free. A command that waited there for a port held
by a slow response would stop every other snoop, and an agent may hold a
response until a write further back on its AW channel is accepted.

A write that waits in the chain of a request whose snoop of the write's
agent cannot issue leaves the chain and looks up first. The link ahead of
the write takes the write's place in the chain, and the request keeps its
own decision, but its snoop, memory access and response wait until the
write retires. A request that already waits for a write is not a target,
so one write at a time goes ahead of it. The check finds the write by
walking the chain from the request, one link a cycle, while the scan
register stays on the request. It holds the scan and walk registers over
the match, and the cycle after makes the same check again and splices.
The write keeps the request's index in its successor field, and its
retirement releases the request. A WriteNoSnoop, WriteUnique or
WriteLineUnique in a port's reserved entry also goes ahead of a request
whose snoop of its agent has been issued and not answered on CR, while
both of the port's AW skid slots are taken. The snoop unit shows each
port's wait for CR to the tracker. The request then drops clean
data from that snoop's response and takes the line from an absorbed
copyback or from memory. A WriteNoSnoop, WriteUnique or WriteLineUnique that goes
ahead of a request that sets its own agent's presence bit shows the bank a
ReadOnce, so the directory keeps the request's update. A write that went
ahead is never a chain's tail and has no successor, which marks it at
retirement.

The eviction entry stays out of its line's chain, and the hazard check
ignores eviction entries. The slot comparison alone holds later requests to
the victim line. If the eviction became the chain's tail, a request
allocated behind it would be woken when it retires and could overtake an
older request of that line that is still replaying (a counterexample of the
pipeline model).

6 Memory channel
================

The ``mem_clk`` domain holds only the east-edge registers and their skid
buffers, and these hold the channel's transfer state. The request queue's
head is kept in binary for the counts and the write bit, and as a one-hot
copy that selects the 45-bit head multiplexer in front of the ``mc_req``
registers. A write request leaves only once both of its ``mc_wd`` beats
are staged there. The
read-return discard counter also lives there. It counts the reads outstanding when a
core reset begins, and the ACE ports stay not ready until it is zero.

7 Resets
========

Each domain's reset is registered in two stages and fanned out through a
register tree. The other domains sample a reset at the end of its tree.
The leaf copies of a tree are kept apart in synthesis, which would
otherwise merge them into one register for the whole domain.

The cross-domain levels of the register block need care at a reset of
either side. While either the core reset or the configuration reset is
asserted, the core domain loads its copy of each level from the
configuration domain instead of comparing with it. Otherwise a reset of one
side alone would look like a toggle and clear counters or status bits.

8 Register block
================

Counters and sticky status count in the ``clk`` domain, because a one-cycle
core event can fall between two ``cfg_clk`` edges. Each event counter
selects between its value plus one and plus two, so an event reaches it as
a select and a clock-gate enable only. The register block samples them
directly. ``HA_CTRL`` and the W1C of ``IRQ_STATUS`` reach the
core domain as a toggled level, never as a pulse. ``IRQ_ENABLE`` lives in
the ``cfg_clk`` domain.

9 Clock-gate enables
====================

The clock pin of a gate is reached earlier in the tree than the registers
behind it, so an enable that passes the grant or a compare misses its
setup check after the tree is built. The gates below therefore open on a
condition formed from registers, which holds whenever the exact enable
does. The registers behind them may load in a cycle that needs no load,
and in those cycles their contents are not used. An assertion in the RTL
checks each gate against its exact enable. The following table lists the
enables.

==============================  ===================================  ==========================================
Gate                            Exact enable                         Gate enable
==============================  ===================================  ==========================================
Tracker entry request fields    entry allocated                      entry is its pool's next pick, or is a
                                                                     free AW reserve
Tracker snoop command           snoop command picked for the line    snoop output open and any snoop command
                                port                                 ready to leave
Tracker R command, per port     read response picked for the port    R output open and any read response of
                                                                     the port waiting
Data-buffer strobe row          line clear, or W row taken for the   line clear, or W row of either port
                                row                                  offered for the row
Directory pending row           commit, or clearing                  lookup in the compare stage, or clearing
==============================  ===================================  ==========================================

A replayed lookup loads the pending-row register without setting it dirty.
The bank's limit of two lookups in four cycles means that no dirty row
waits in the register while a replay is in the compare stage and a lookup
in the read stage, so the replay never overwrites a row still to be
written.
