.. ============================================================================
.. mend_4.rst  One write at a time ahead, and writes past held snoops
.. ============================================================================

=======================================================================
Runs mend-4, int-7 and int-8: one write at a time ahead, held snoops
=======================================================================

1 Faults and cases
==================

Two faults remained at the ports after mend-3. The cluster's two
WriteNoSnoops of X, with different AWIDs, both went ahead of the fabric's
ReadShared of X, whose snoop of the cluster waited behind a held one. The
first write's retirement released the read while the second still waited
for its snoop answer, and the read returned X without the second write's
bytes. The fabric kept a SharedClean copy older than memory (review row
V-7). Separately, AW still stopped when a copyback waited behind more than
one request of its line, for example a ReadNoSnoop behind a ReadShared
whose snoop of the cluster could not issue, and when a write in the
reserved entry waited for a request or an eviction whose snoop of its own
agent had been issued and was held (review row V-4).

The cases below were written from the interface specification by an
engineer other than the RTL's author, and ran in -O0 builds of the bench:

.. list-table::
   :header-rows: 1
   :widths: 26 12 42 20

   * - Case
     - Run
     - On the RTL of 5193e0e, 24 and 48 entries
     - This RTL (9ef3477)
   * - ``two_writes_ahead``
     - ``order``
     - the read answers at cycle 839 with the first write's bytes only;
       the second write's CleanInvalid reached the fabric at cycle 32 and
       the write completes at 1,550
     - pass at both sizes
   * - ``copyback_behind_two``
     - ``order``
     - 22 of 22 requests open after 20,000 cycles (46 of 46 at 48
       entries), WriteBack of X never accepted
     - pass at both sizes
   * - ``write_behind_held_snoop`` (cluster, and ``_fabric``)
     - ``order``
     - 22 of 22 open after 5,000 cycles (46 of 46)
     - pass at both sizes
   * - ``write_behind_held_eviction`` (cluster, and ``_fabric``)
     - ``evict``
     - 22 of 23 open after 5,000 cycles (46 of 47)
     - pass at both sizes

The late-W round of ``two_writes_ahead`` passes on 5193e0e as well,
because there the second write did not go ahead while its data was
missing. With only the first mend below (one write at a time), the first
case passes and the other three still hang. The bench also gained a check
that every agent's clean copy equals memory once traffic is quiet, at the
end of each new case and of ``random``. It found nothing in random
traffic on 5193e0e (seeds 1 to 20 at both sizes), so the first fault is
held by its own case alone.

2 Mends
=======

A request that already waits for a write that went ahead of it is no
longer a target of the overtaking, so one write at a time goes ahead of a
request. The overtaking check walks the chain from a request whose snoop
of an agent cannot issue, one link a cycle, and takes out the first write
of that agent wherever it waits. The link ahead of the write takes over
its place in the chain.

A WriteNoSnoop, WriteUnique or WriteLineUnique in a port's reserved entry
also goes ahead of a request, or of an eviction that snoops only its agent,
whose snoop of that agent is issued and not yet answered on CR, while both
of that port's AW skid slots are taken. The snoop unit now shows each
port's wait for CR to the tracker. The request drops clean data from its
snoop's answer and takes the line from an absorbed copyback or from
memory. A reserved-entry write behind such an eviction looks up again
instead of waiting in replay, so it passes once AW has stopped.

Two earlier forms failed in test. Without the CR condition, the fabric's
WriteNoSnoop went ahead of the cluster's WriteNoSnoop whose snoop of the
fabric had already been answered with dirty data, and memory lost the
fabric's bytes (``random`` seed 1, line 0x0c0e). With the CR condition but
without the skid condition, 16 of 80 random seeds failed: a WriteLineUnique
in the reserve went ahead of a ReadShared whose snoop answer was only a few
cycles out, and the read returned the write's data where the reference
model orders the read first. With both conditions the reserve goes ahead
only once its agent's AW has stopped.

3 Synthesis
===========

Each form was synthesized whole. The utilization is that of the floorplan
check. The area moves by up to 0.25% for a change of a few gates, far more
than the gates themselves, so the form was chosen by the measured figure:

.. list-table::
   :header-rows: 1
   :widths: 56 14 20

   * - RTL
     - Cells
     - Utilization
   * - commit 5193e0e
     - 95,041
     - 46.87%
   * - one write at a time only
     - 95,737
     - 47.13%, FAIL
   * - walk, registered apply, one-hot walk register
     - 95,255
     - 47.01%, FAIL
   * - walk, apply from the live check
     - 96,492
     - 47.23%, FAIL
   * - CR condition added
     - 95,077
     - 46.92%
   * - skid condition added
     - 95,676
     - 47.05%, FAIL
   * - walk register encoded
     - 95,442
     - 47.07%, FAIL
   * - skid condition registered, one-hot walk register
     - 95,773
     - 47.08%, FAIL
   * - skid condition registered, walk register encoded (d8300c9, int-7)
     - 95,314
     - 46.96%, PASS
   * - eviction look-up again (9ef3477, int-8)
     - 94,908
     - 46.92%, PASS

The margin to the 47% limit is 0.08 points, less than the spread above, so
a later RTL change can fail the check for reasons unrelated to its size.

4 Bench
=======

On 9ef3477 the twelve runs pass at 24 entries, and ``test=random`` passes
at seeds 1 to 80 with the clean-copy check (-O0 build). The new cases pass
at 24 and 48 entries. The ``order`` run at 48 entries fails on 5193e0e and
on this RTL in ``aw_id_order_deep``: at 48 entries its repeated-ID
WriteNoSnoops fall on the lines of WriteUniques that still wait, and are
ordered behind them as section 9 of the interface specification requires.
The case picks its lines for 24 entries, and ``ar_id_full`` may do the same.
These are bench faults at 48 entries, not mended here.

5 Layout
========

Run int-6, ``make final`` of commit 8539662, was lost with its machine in
detailed routing, before its figures were read. Run int-7 was ``make
final`` of d8300c9 on 8 threads. The floorplan check read 46.96% and the
placement checks were clean in all three modes. After the placement repair
the flow read -15.4 ps of setup (TNS -62.0 ps) and -12.3 ps of hold with
ideal clocks. It was stopped in the tree step when the RTL changed.

Run int-8 is ``make final`` of 9ef3477 on 8 threads (10 for detailed
routing). The floorplan check reads 46.92% and 16 scan chains of 132 to
1,489 flops, and the placement checks are clean in all three modes. The
following table gives its timing by stage, from the flow's log after the
tree and from ``make stage-report STAGE=5_1_grt PARASITICS=global_routing``
at global route (mode ``func``):

=====================  ===================  ===================
Figure                 after the tree       global route
=====================  ===================  ===================
Setup at SS            -12.7 ps             -68.2 ps
Setup TNS at SS        -28.4 ps             -7,513.1 ps
Setup endpoints        not read             554
Hold at SS             -3.3 ps              -7.6 ps
Hold at FF             -8.9 ps              -24.7 ps (59 endpoints)
Overflow               not routed           0 (wire 1,430,863 um)
=====================  ===================  ===================

The tree step repaired from -120.4 ps of setup and -95.0 ps of hold at SS.
At global route the data buffer's SRAM clocks arrive 27 to 63 ps ahead of
the mean register arrival at SS (12 to 38 ps at FF).
runs/placed_int8.png is the cell density of the global-route database and
runs/congestion_int8.png its congestion. Detailed routing was running when
this record was written. Its figures, the fix stage, the ECOs and the
sign-off runs are not recorded.

6 Not run
=========

The fix stage, the ECO routes, equivalence and the sign-off runs have not
been made on this RTL, so no signed-off database holds these mends.

The function run on 9ef3477 (``signoff run --only
lock,design,bench,mutants,coverage``, 4 jobs) passed design, bench,
coverage and mutants. The mutants caught 26 of 30 (86.7%) and 16 of 20 in
control logic. The survivors are 6 and 21 (the ready counts of the memory
interface and the register port), 15 (an agent bit of the overtaking's
second check, which repeats the first), 29 (the Evict term of the
presence rule, where no Evict is an overtaken request), and in control
logic 93 (the bad-write term of the write test in the overtaking check,
where no unsupported write is chained), 99 (``found`` stuck at 1 for the
data agent), 106 (the pass of an eviction that waits to snoop, stuck off)
and 107 (the reset of one entry's memory-write flag inverted). No case yet
reaches 99 or 107. ``copyback_past_eviction`` in the ``evict`` run was
added after this run for 106. Made by hand, the mutant leaves the
cluster's WriteBack of the victim line unanswered and 23 of 24 requests
open (47 of 48 at 48 entries), with the WriteBack of Q never accepted,
while the RTL completes the case. The draw was not run again.
