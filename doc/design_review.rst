.. ============================================================================
.. design_review.rst  Failing cases found against the architecture plan
.. ============================================================================

==========================
rosefinch-ha design review
==========================

1 Result
========

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its
budgets. Every finding below held against the plan and was fixed there, and
the fixes are part of the specification. DR-1 to DR-9 are the findings of
the review. R2-1 to R2-5 are further cases, worked through the plan with
the first fixes in place, that also held against it. B-1 to B-4 were found
later by the testbench. V-1 to V-6 come from a review of the AW ordering
rule as changed for B-2, made on the specification and the RTL without
simulation, and the rows marked open are not fixed.

Severity is *serious* where the case loses data, breaks order or hangs, and
*minor* where it costs margin only. Every bench run and model named in the last
column has run, and a row says where its case still fails. Bench tests run in the top-level
testbench. The messages model, the pipeline model and the AW order model are the Murphi
models of the protocol.

The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A line with a WriteBack active and two waiters of one ID wakes the
       younger waiter first. Its R beats must follow the older's, which
       waits for it, so the line and the ID hang.
     - serious
     - A new request waits on the tail of its line's chain. A retiring
       entry wakes only its successor, even one allocated in the retiring
       cycle.
     - pipeline model, bench runs ``order`` and ``races`` (a waiter in
       every entry of the general pool)
   * - DR-2
     - Two lookups of one set one cycle apart both see the old row and
       take the same free way, so a cached line loses its entry. The
       single-port bank also needs a read and a write on one edge.
     - serious
     - The new row is formed at E3 into a pending-write register and
       posted to a free edge. Lookups of that set take the row from there.
       A bank takes two lookups in four cycles.
     - pipeline model, bench run ``same_set``, ``req_per_cycle``
   * - DR-3
     - With every ready input registered, an output register cannot tell
       whether its beat was taken, so every output channel runs at one beat
       in two cycles (14.4 GB/s to memory).
     - serious
     - A ready input also drives its output register's hold enable through
       one gate. ``mc_wd_ready`` has 686 ps for about 290 enables.
     - bench run ``random``, ``mem_gbps``
   * - DR-4
     - A snoop that wins the intake one cycle ahead of the snooped agent's
       WriteBack gets no dirty data, and the WriteBack is then dropped as
       stale. The dirty line is lost.
     - serious
     - A snoop that finds the agent's own WriteBack or WriteClean of the
       line takes its buffered data. The write then completes without
       writing memory again.
     - messages model, bench run ``races``
   * - DR-5
     - With ECO 1 at four free entries, the eviction reserve also holds
       back external requests, so fabric requests and writes get one entry
       or none.
     - serious
     - The eviction reserve is apart from the general pool. The free count
       and ECO 1 cover the general pool only.
     - pipeline model, bench run ``evict``
   * - DR-6
     - A core reset splits a memory write, hands a stale read return to a
       new read of the same tag, or, as a memory reset alone, leaves an
       entry waiting for ever.
     - serious
     - Channel state lives in the ``mem_clk`` domain. A write leaves only
       with both beats staged. Stale returns are counted and discarded. A
       memory reset completes cut transactions with SLVERR.
     - bench run ``resets``
   * - DR-7
     - A tag bit flip makes a dirty line miss and take a second way, and
       its eviction snoops the wrong address. A presence flip makes the
       entry look free.
     - serious
     - Parity is reported, not repaired. A set with a failed way snoops the
       other agent for every lookup. The failed way is never free or a
       victim.
     - bench run ``parity``
   * - DR-8
     - A core reset alone clears the directory while the cluster holds a
       dirty line, so a fabric read gets stale data. A held snoop response
       is taken as the answer to a new snoop.
     - serious
     - A core reset alone is allowed only with both agents' caches
       invalidated and snoop channels idle, or with the agents reset or
       flushed with it.
     - bench run ``core_reset``
   * - DR-9
     - The hazard-check cycle comes to about 1,040 ps in RVT with a 170 um
       wire, against 1,076 ps.
     - minor
     - The tracker is placed within about 60 um of the ACE input registers
       and the path uses LVT cells. Placed timing still missed by 590 ps,
       so the compare is split per requester ahead of the grant and the
       absorption search has its own comparators.
     - run records ``trial-place-1`` and ``timing-place`` (placed timing
       at SS, still missing, listed as open)
   * - R2-1
     - An eviction ordered behind requests to its victim line that then
       miss the directory finds the line taken by them, and its dirty data
       is lost.
     - serious
     - Each bank has an eviction slot. Lookups of the victim line replay
       until the eviction finishes. The eviction waits only for an entry of
       the line that is already decided.
     - pipeline model, bench run ``races``
   * - R2-2
     - A WriteBack still outside the block when its line is snooped is
       lost, because the agent answers without dirty data.
     - serious
     - The agent holds its snoop response until the write is accepted on
       AW. W beats drain into a buffer line owned by the AW skid slot.
     - messages model, bench run ``races``
   * - R2-3
     - A snoop waiting for W beats deadlocks when those beats queue behind
       an older write that has no tracker entry.
     - serious
     - Each AW skid slot owns a buffer line, so W beats always drain. Each
       port keeps one entry for AW requests.
     - bench run ``races`` (the pipeline model leaves out the AW reserve)
   * - R2-4
     - The eviction reserve covers the lookups in the pipeline, not the
       time that evictions hold their entries, so an eviction can find no
       entry.
     - serious
     - One eviction slot per bank and four reserved entries. A lookup that
       needs a victim while its bank's slot is busy replays.
     - pipeline model, bench run ``evict``
   * - R2-5
     - One bit flip raises the parity error again on every lookup of the
       set, so the status bit returns after every clear.
     - serious
     - The failed way is rewritten as the unknown code with good parity
       and is counted once.
     - bench run ``parity``
   * - M-1
     - A stale Evict of the cluster, behind a fabric ReadShared that left
       the fabric holding the line unique, clears the unique bit, so a
       later read does not snoop the fabric (messages model).
     - serious
     - A stale WriteBack, WriteClean or Evict leaves the directory entry
       unchanged.
     - messages model, bench run ``random``
   * - M-2
     - With the eviction as its line's chain tail, a request allocated
       behind it is woken when it retires and overtakes an older request
       of that line that is still replaying (pipeline model).
     - serious
     - The eviction stays out of the chain. The slot comparison alone
       holds later requests to the victim line.
     - pipeline model, bench run ``evict``
   * - B-1
     - A ReadShared against a unique holder invalidated it, so no line was
       ever shared between the agents and the shared rows of the table
       were dead (found by the testbench).
     - minor
     - ReadShared-type requests snoop the holder with a ReadShared snoop
       and leave both present. ReadOnce snoops any present agent, because
       the holder may keep the line SharedDirty.
     - messages model, bench run ``random``
   * - B-2
     - The cluster holds its CR for line A until its WriteClean of A is
       accepted on AW. The AW skid buffer is full behind a WriteUnique
       whose ID is busy until an older WriteUnique completes, and that one
       waits for its own snoop of the fabric, queued behind the held
       cluster snoop in the snoop unit, which takes one command at a time.
       The block hangs (found by the testbench's resets run in the model
       that the mutant check builds).
     - serious
     - The snoop unit keeps one command per port, so a held cluster snoop
       no longer stops fabric snoops. The second AW skid slot passes a
       write that the ID rule holds whenever its own ID is free, in the
       held write's line too, where it is then ordered first. The hang
       cannot be removed in the AW path alone, because AXI lets an agent
       place any number of writes with one ID, and each write ahead of the
       copyback takes a skid slot and its data-buffer line until the older
       write's B. Interface section 10 therefore lets an agent place a
       WriteBack or WriteClean only while at most one of its outstanding
       writes repeats the ID of an older one. Rows V-1 to V-6 review this
       change, and V-4 is a hang that it does not cover.
     - AW order model: no error with both changes, deadlock with either
       switched off. Bench run ``aw_pass_same_line`` (one held write, a
       free-ID write in its line and the WriteClean) passes and hangs on
       RTL with the earlier pass condition. Bench case ``aw_held_hang``
       sends two held writes ahead of the WriteClean, which the new rule
       forbids, and still hangs (``make -C tb expect-fail``). The agents'
       monitor flags a copyback placed against the rule

   * - B-3
     - The ``resets`` run failed in two ways, both faults of the testbench.
       A memory reset cut a write request that was still waiting for
       ``mc_req_ready`` after its first beat had been taken. The memory
       model's running counts of write requests and beats were not set back
       by the reset, so every later write was reported as offering a beat
       ahead of its request. In other events an agent that held a line dirty
       when a memory reset began gave the data to a snoop during the reset.
       The snooping request completed with SLVERR, its memory write was
       dropped, and a later read returned the older data from memory, which
       the reference model did not expect. Found at seed 7, in the coverage
       build of the sign-off run, and at seeds 14 and 18 on the RTL before
       the hazard-check fix.
     - minor
     - No design change. The memory model counts beats and write requests
       again from each memory reset. A request that completes with SLVERR
       after a memory reset and whose snoop took dirty data now leaves its
       line unknown to the reference model until memory is read, and clean
       copies of the line are dropped. A write cut by the reset is treated
       the same way. Interface section 9 now states that such data is lost. The beat check
       still fails on RTL that keeps the write-data pointer through a memory
       reset, and the data check on RTL that writes no snooped dirty data to
       memory.
     - bench run ``resets`` at seeds 1 to 40 in the plain build, also on
       the RTL before the hazard-check fix, and the twelve runs in the
       coverage build and in the model that the mutant check builds

   * - B-4
     - With the bench's agents holding copybacks back under the new issue
       rule, random seed 3 fails a data check. The cluster answered a
       ReadOnce snoop with data, kept the line dirty, stored to it and
       placed a WriteBack before the fabric's ReadNoSnoop of the line
       finished. The read returned the WriteBack's data, and the
       reference model expected the snoop data (found by the testbench).
     - serious until classified
     - Closed by interface section 9, which lets the read return the
       snoop's data or the written data when the copyback reaches AW after
       the snooped agent has answered. The reference model accepts the
       data of a copyback that its agent placed on AW after the answer
       while the read was open, and then counts that copyback as absorbed.
     - bench ``random`` outside the runs: seeds 1 to 80 pass, and seeds 7,
       11, 24, 53 and 80 take the copyback's data

   * - V-1
     - The hold rule and the new issue rule of interface section 10
       together can hang an agent. Two cluster writes of one ID fill the
       skid slots behind an older write of that ID that waits for a snoop
       of the cluster. The new rule keeps the cluster's WriteBack of Z off
       AW, and read as written, the hold rule then makes the cluster hold
       its response to a snoop of Z for ever, with every later snoop
       queued behind it (found by the review of the changed rule).
     - serious
     - Open. The hold rules should apply from the copyback's first
       ``AWVALID`` only, so that a copyback still kept back is answered like
       any dirty line. The AW order model's cluster decides on a WriteClean
       only once it is on AW, so it cannot reach this case.
     - none yet

   * - V-2
     - A WriteBack held in the skid buffer by the ID rule can be absorbed
       by a snoop ahead of an older WriteNoSnoop of the same line and ID.
       Memory then ends with the older write on top, which breaks AXI
       same-ID order (found by the review of the changed rule).
     - serious
     - Open. Proposed: an agent rule that no WriteNoSnoop of a line is
       outstanding together with a WriteBack or WriteClean of that line,
       and a sentence in interface section 9 that an absorbed copyback
       takes effect at its snoop.
     - none yet

   * - V-3
     - The new issue rule is not part of ACE, and nothing shows that the
       cluster's L2 meets it. An L2 that reuses one write ID for a stream
       brings the B-2 hang back (found by the review of the changed rule).
     - serious
     - Open. The cluster's use of AWID must be confirmed for integration,
       and the fabric adapter must hold back same-ID streams ahead of a
       copyback. The alternative is to allocate writes that the ID rule
       holds into the tracker at once and order only their B.
     - none yet

   * - V-4
     - AW requests take the port's reserved entry first. A WriteUnique that
       waits for a snoop of its own agent holds it, fabric reads fill the
       general pool, two writes with free IDs fill both skid slots, and
       the agent's WriteBack behind them is never accepted. Every rule is
       followed and no ID is reused (found by the review of the changed
       rule, refining a case noted when B-2 was fixed).
     - serious
     - Partly fixed. A write that waits anywhere in the chain of a
       request of the other agent, read, dataless or write, whose snoop of
       the write's agent cannot issue goes ahead of that request, absorbed
       copybacks included, one write at a time (specification, section 8).
       A WriteNoSnoop, WriteUnique or WriteLineUnique in a port's reserved
       entry also goes ahead of a request, or of an eviction, whose one
       snoop, of the write's agent, has been issued and is not answered,
       while both of the port's AW skid slots are taken (specification,
       sections 8 and 9). A write of a line under
       eviction completes ahead of the eviction while the eviction has not
       snooped the agents concerned. An eviction's snoop of both agents
       enters the tracker's snoop output register only while both ports
       are free. A write in the reserve therefore no longer waits for a
       snoop response that its own agent holds. Open: a WriteNoSnoop in the
       reserve behind an eviction that has snooped both agents while its
       own agent holds the response (found by reasoning, no case). Under
       snoop traffic that keeps one port or the other busy at every cycle,
       an eviction's snoop of both agents can wait without bound. Blocked:
       a write that waits for a snoop that the other agent holds has no
       fix in the block while the hold rule stands. Where each agent holds
       a snoop response for a WriteBack behind *k* writes on AW, and each
       of those writes needs a snoop of the other agent, no write can
       complete before both WriteBacks are accepted, so the block must
       take 2 *k* + 2 writes at once. With 8-bit AWIDs *k* reaches 255
       under the rules of interface section 10, against 24 to 48 entries
       and two skid slots a port.
     - bench cases ``aw_reserve_hang`` and ``aw_write_hang`` at 24
       entries and at 48 entries with 42 lines (``make -C tb one
       TEST=aw_write_hang ENTRIES=48``), inside the ``order`` run,
       ``evict_after_overtake`` inside the ``evict`` run, and
       ``absorbed_overtake_hang``, ``write_overtake_hang``,
       ``two_writes_ahead``, ``copyback_behind_two`` and
       ``write_behind_held_snoop`` at both sizes, and
       ``write_behind_held_eviction`` in the ``evict`` run. Each fails on
       the RTL without its change

   * - V-5
     - The ID check's result selects the AW request whose line feeds the
       hazard compare, so it lies in series with the hazard-check cycle
       (found by the review of the changed rule).
     - minor
     - Fixed. The ID checks of both slots and of the input register are
       computed a cycle ahead and registered, so the pass decision and the
       head multiplexer start from flops. In run int-1 the busy table
       started 2,771 of the failing endpoints after the tree, worst
       -135.3 ps, through the check, the pass select and the line
       multiplexer.
     - Every bench run asserts that each registered check equals the
       check against the current table; placed and tree timing of run
       int-2

   * - V-7
     - The cluster's two WriteNoSnoops of X, with different AWIDs, both go
       ahead of the fabric's ReadShared of X, whose snoop of the cluster
       waits behind a held one. The first write's retirement releases the
       read while the second still waits for its snoop answer, and the
       read returns X without the second write's bytes. The fabric keeps a
       SharedClean copy older than memory (found at the ports after the
       overtaking was added).
     - serious
     - Fixed. A request that already waits for a write that went ahead of
       it is not a target, so one write at a time goes ahead of a request
       (specification, section 8).
     - bench case ``two_writes_ahead`` at both sizes, with a late snoop
       answer and with late W beats

   * - V-6
     - The issue rule's "outstanding" never ends for writes that a core
       reset abandons, the rule did not say whether the copyback counts
       itself, and section 3.5 said that the passing write enters the
       block first (found by the review of the changed rule).
     - minor
     - Open for the first two points. Section 3.5 now says that the write
       is offered to the intake first.
     - none
