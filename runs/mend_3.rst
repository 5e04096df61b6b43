.. ============================================================================
.. mend_3.rst  Writes ahead of requests and evictions, and the fix stage
.. ============================================================================

=======================================================================
Runs mend-3, fix-8, int-5 and int-6: writes ahead of requests, laid out
=======================================================================

1 Fault and cases
=================

After mend-2 only WriteBack, WriteClean and Evict went ahead of a request
whose snoop of their own agent could not issue, and a copyback that an
earlier snoop had absorbed stayed behind. With the cluster's reserved AW
entry held by such an absorbed WriteBack, two WriteUniques of fresh lines
filled both AW skid slots, the fabric's reads filled the general pool, and
the cluster's WriteBack of Q, whose snoop answer the cluster held, was never
accepted. A WriteUnique, WriteLineUnique or WriteNoSnoop in the same place
stopped AW in the same way.

Every write of the agent now goes ahead of such a request, absorbed
copybacks included (specification, section 8). Where the request is a
read or dataless request that sets its own agent's presence bit, its
lookup's update also stands for the order with the write first, so a
WriteUnique that goes ahead leaves the directory unchanged. Ahead of any
other request it makes its own update. A write whose lookup finds its line
in the bank's eviction slot goes ahead of the eviction while the eviction
has issued no snoop (specification, section 9), and a snoop command for
both agents enters the tracker's output register only while both ports are
free. The overtaking write keeps the request's index in its successor
field, and its retirement releases the request, which replaces a five-bit
index register in every entry.

The cases below were written from the interface specification by an
engineer other than the RTL's author. Each ran on the RTL of commit 8190593
and on this RTL, in -O0 builds of the bench:

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 18

   * - Case
     - Run that holds it
     - On the RTL of 8190593
     - This RTL
   * - ``absorbed_overtake_hang``
     - ``order``
     - 22 of 24 requests open 3,000 cycles after the held writes raised
       AWVALID, WriteBack of Q not accepted; 46 of 48 at 48 entries
     - pass, also at 48 entries
   * - ``write_overtake_hang``
     - ``order``
     - 22 of 22 requests open; 46 of 46 at 48 entries
     - pass, also at 48 entries
   * - ``absorbed_behind_read``
     - ``races``
     - the absorbed WriteBack not answered 300 cycles after the older
       write of its ID, and the second ReadOnce snooped the cluster
     - pass

``write_overtake_hang`` has six rounds: a WriteUnique of the cluster behind
the fabric's ReadUnique, ReadShared and ReadOnce, a WriteLineUnique behind a
CleanUnique, a WriteNoSnoop behind a ReadUnique, and the fabric's
WriteUnique behind the cluster's ReadShared. Each checks the order, the
request's snoops and data, and the directory that the pair leaves, through
a later ReadOnce of the writing agent. ``absorbed_behind_read`` held the
text of mend-2, that an absorbed copyback stays behind, and now holds the
new text.

The first form of the mend let every WriteUnique that went ahead leave the
directory unchanged. The ReadOnce round of ``write_overtake_hang`` and
``test=random`` at seeds 21 and 31 then saw the fabric snooped for a line
that the cluster's WriteUnique had already taken from it, because a ReadOnce
sets no presence bit. This RTL has the rule above. A WriteUnique that goes
ahead of a request that set its own agent's bit snoops that agent for a line
that its request has not yet returned. The reference model accepts that one
CleanInvalid for each such write.

The twelve runs pass, and so do the new cases at 24 and 48 entries and
``test=random`` at seeds 3 to 7, 11, 21 and 31. The sign-off command's
function groups were run on this tree, as section 5 gives.

2 Synthesis
===========

Each form was synthesized whole, since the area moves by about 100 um2 for
a change of a few gates. The utilization is that of the floorplan check
(synthesized cells and macros over the core):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - RTL
     - Cells
     - Utilization
   * - commit 8190593 (int-4)
     - 94,997
     - 46.85%
   * - the request looks up again behind the write
     - 95,315
     - 47.05%, FAIL
   * - the request keeps its decision, eviction pass decided in each entry
     - 95,854
     - 47.10%, FAIL
   * - eviction pass decided on the victim's entry in the shared decision
     - 95,140
     - 46.95%
   * - output register only for commands whose ports are free
     - 94,873
     - 46.94%
   * - WriteUnique keeps the directory only behind a request that sets
       presence (this RTL)
     - 95,041
     - 46.87%, PASS

The form in which the request looked up again behind the write was also
dropped for its behaviour. An overtaken request left the eviction's wait
vector and looked up again after the eviction, so ``evict_after_overtake``
saw three evictions and three CleanInvalid snoops of the fabric against
one each.

3 Fix stage on int-4 (fix-8)
============================

Run fix-8 is ``make fix`` on int-4's final database, 8 threads for every
step, started at the beginning of this work. The first pass repaired setup
and hold on the extraction and routed the changed nets with every other
net held:

=====================================  ==================  ==================
Figure                                 before the route    after the route
=====================================  ==================  ==================
Setup at SS                            0.0 ps              -152.4 ps
Setup TNS at SS                        0.0 ps              -17,057.3 ps
Setup endpoints failing                0                   283
Hold at SS, FF                         +17.4, +7.2 ps      +10.0, -7.7 ps
=====================================  ==================  ==================

The worst endpoint after the route was ``u_databuf.u_ram3.u_macro/wmask_in[15]``
again. The second pass stopped in its first setup iteration::

  Signal 11 received
   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
   ...
   7# rsz::UnbufferMove::doMove(sta::Path const*, float)

The fix stage's setup repair now runs with ``-skip_buffer_removal``
(flow/fix.tcl). The crash lies in the tool's buffer-removal move, and the
stage's other moves remain.

On int-4's final database (its extraction, SS for setup and FF for hold)
the SRAM pins read as follows. The directory's read data binds, and the
data buffer's write inputs bind:

===============================  ================  ===============  ===============
SRAMs                            write setup (ps)  write hold (ps)  read setup (ps)
===============================  ================  ===============  ===============
directory, 8 macros              +362 to +526      +20 to +57       +8 to +62
data buffer, 4 macros            -116 to -28       +21 to +39       +589 to +628
===============================  ================  ===============  ===============

Every SRAM was clocked about 100 ps before its port's mean register
arrival. The data buffer's SRAMs are now clocked 50 ps before it
(flow/cts_post.tcl, specification section 15), which moves 50 ps from the
read side to the write side and leaves about 30 ps of hold to repair on
the worst write inputs.

4 Layout of this RTL (int-5, int-6)
===================================

Run int-5 was ``make final`` of the form before the last one, with both
flow changes. After the tree it read -31.0 ps of setup at SS (TNS -70.7 ps)
and +7.8 ps of hold at FF, against -7.8 ps and +7.3 ps for int-4 at the
same step. It was stopped in detailed routing when the RTL changed.

Run int-6 is ``make final`` of this RTL and flow, 8 threads for the flow
and 10 for the detailed router. Its figures are given in section 6 where
the run reached them before this record was written. The fix stage, the
ECOs and the sign-off runs of this RTL were not made.

5 Function groups
=================

The sign-off command's function groups ran on the tree of commit f746a19
in a copy of the checkout, with -j 5 beside int-6's route:

================  ==============================================================
Group             Result
================  ==============================================================
design            PASS, 14 of 14 items
bench             PASS, 17 of 17 items, 962 s
coverage          PASS, 3 of 3 items, 968 s
mutants           26 of 30 caught (86.7%, bar 85%), control logic 17 of 20
================  ==============================================================

The first run of the groups, on commit 78dabb5, caught 25 of 30. Its
surviving mutant 7 makes the fabric port's unsupported reads wait for their
directory bank, against interface section 3.4, which now states that an
unsupported request never waits for its bank. The case
``unsupported_read_closed_bank`` in the parity run holds the sentence: on
the RTL the reads answer in 10 cycles against 8 on an idle block, and
with the mutant made by hand the fabric's take 22, 13 and 14 cycles. The
mutant is caught in the second run. The survivors are 6 and 21 (bit 0 of
the ready counts, which ``make proofs`` shows change no register), 14 (the
fabric's bit in the overtaking check of the cluster's reserved entry,
which only cluster writes take) and 28 (the Evict term of the write test in
the overtaking's presence rule, while an Evict never waits for a snoop and
so is never the overtaken request). No input reaches 14 or 28. The mutant
row of signoff/pending is removed, as the command asks once the group no
longer fails.

The three patched copies (ECO 1, both ECOs, ECO 2 alone) ran the twelve
runs and the new cases in -O0 builds. ``write_overtake_hang`` first waited
for every cluster read to enter the tracker, which ECO 1 does not allow,
and now waits a bounded time. ECO 2's end-of-test check wants
``PARITY_STATUS`` clear, so its patch clears it after the new parity case.

6 Route of this RTL
===================

Run int-6 is ``make final`` of commit 8539662, started after the commit's
RTL had passed the bench. The figures are the flow's own reports:

=======================================  ==========================================
Step                                     Figure
=======================================  ==========================================
Synthesis                                95,041 cells, 25,204.2 um2
Floorplan check                          46.87%, 16 chains of 132 to 1,489 flops,
                                         PASS
Placement check (flow mode)              -1.1 ps setup, -12.2 ps hold, ideal clocks
After the tree and its repair            -21.9 ps setup at SS (TNS -235.8 ps,
                                         worst ``u_fb_port.aw_in_busy``), +8.8 ps
                                         hold at FF
Global route                             no overflow (M2 54.2%, M3 51.3%)
=======================================  ==========================================

The data buffer's SRAMs were hung on the tree 50 ps ahead of the mean
register arrival, as section 3 gives. Detailed routing started 56 minutes
after synthesis began and was still running when this record was written,
so the final database, its timing and the fix stage are not recorded here.
