.. ============================================================================
.. mend_2.rst  Copybacks ahead of writes and evictions, placed and routed
.. ============================================================================

========================================================================
Runs mend-2 and int-4: copybacks ahead of writes and evictions, laid out
========================================================================

1 Faults and cases
==================

Two faults remained after the overtaking of mend-1. A copyback that waited
in its line's order behind a write of the other agent did not go ahead,
so the hang of design review row V-4 came back in that shape (the
cluster's WriteBack of Z0 behind the fabric's WriteUnique of Z0). And a
copyback that went ahead of a read and then found its line in the bank's
eviction slot completed without taking its agent out of the eviction's
snoops, so the eviction sent CleanInvalid to an agent whose WriteBack had
already completed.

The overtaking now takes any request of the other agent that waits for
the copyback's agent's snoop port, read, dataless or write (specification,
section 8). A copyback whose lookup finds its line in the eviction slot
goes ahead of the eviction while the eviction's snoop of its agent has not
been issued, writes memory where its agent was present in the victim, and
after a WriteBack or an Evict takes its agent out of the eviction's
snoops (specification, section 9). The bank's lookup result carries a
flag for a match with its eviction slot, so the tracker needs no line
compare for this.

The cases below were written from the interface specification by an
engineer other than the RTL's author. Each ran on the RTL of commit
21d8e05 and on this RTL, in -O0 builds of the bench:

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 18

   * - Case
     - Run that holds it
     - On the RTL of 21d8e05
     - This RTL
   * - ``aw_write_hang``
     - ``order``
     - 23 of 23 requests open 20,000 cycles after the cluster raised
       AWVALID, WriteBack of X not accepted; 47 of 47 at 48 entries
     - pass, also at 48 entries
   * - ``evict_after_overtake``
     - ``evict``
     - cluster snooped (ACSNOOP 1001) for its line after the B of its
       WriteBack, SNOOPS 3 against 2; the same with Evict
     - pass
   * - ``absorbed_behind_read``
     - ``races``
     - pass
     - pass
   * - ``mem_reset_entries``
     - ``csr_slverr``
     - pass
     - pass
   * - ``aw_reserve_hang_fabric``
     - ``order``
     - not run
     - pass
   * - ``overtake_general``
     - ``evict``
     - not run
     - pass

The last four cover behaviour that no case reached before: an absorbed
copyback stays behind the request whose snoop waits, a memory reset cuts
a read's write of dirty data in each of the 18 general entries, the
fabric's copyback overtakes from the fabric's reserve entry, and a
copyback of each agent overtakes from each general entry with its port's
reserve held. Hand-made copies of this RTL with the overtaking's second
look disabled for one entry (entries 0, 1, 17, 18 and 19 in turn) fail
``order`` or ``evict``, and so do copies with the fabric's bit of that
look inverted in every entry or in entry 0. With the bit inverted in entry
18 alone, every run passes, because the cluster's reserve entry takes only
cluster writes.

The twelve runs pass on this RTL, and so do the twelve runs of the three
patched copies (ECO 1, both ECOs, ECO 2 alone) and the two cases above in
each. ``test=random`` at seeds 1 to 80 failed at seeds 7, 11, 24, 53 and
80 before the reference model was changed, each time on a ReadOnce whose
data came from a copyback that reached AW after its agent had answered
the snoop. Interface section 9 allows that data (design review, row B-4).
The model now accepts it for such a copyback, and seeds 1 to 80 pass. On
the RTL of 21d8e05 seeds 7, 11 and 73 of 1 to 80 failed the same way
with the earlier model.

The sign-off command's function groups on this tree (design, bench,
coverage, mutants; -j 5) pass except the mutant bar of the whole draw,
24 of 30 (80%, bar 85%). The control-logic draw has 17 of 20. Of the six
survivors, 6 and 22 change no register (``make proofs``), 7 and 23 move
no stated figure, and no input reaches 14 (the fabric's bit in the
cluster's reserve entry) or 21 (the eviction pass in an eviction entry,
which never makes a lookup).

2 Placement
===========

The first form of the eviction pass compared the result's line with the
slot's line at two pipeline stages and kept the copyback's agents in a
separate drop register in front of the snoop command. Its synthesis gave
96,463 cells and 25,416.3 um2, 47.26% starting utilization, and the
floorplan check failed (limit 47%). The synthesis moves by more than
100 um2 for changes of a few gates, so every form was synthesized whole:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL
     - Cells
     - Area (um2)
     - Utilization
   * - commit 21d8e05
     - 93,999
     - 25,200.8
     - 46.86%
   * - overtaking of writes alone
     - 95,735
     - 25,328.0
     - 47.10%
   * - line compares, drop register
     - 96,463
     - 25,416.3
     - 47.26%, FAIL
   * - slot flag from the bank
     - 95,523
     - 25,319.0
     - 47.08%
   * - eviction snoop held off by readiness, command agents in a register
     - 95,442
     - 25,308.0
     - 47.06%
   * - entry kind from the entry's pool (this RTL)
     - 94,997
     - 25,197.1
     - 46.85%, PASS

The last form states that only the eviction entries take victims, so each
entry's eviction flag, its op field's victim code and its first snoop set
follow from its index. The flag had been decoded from the op field in
every entry, and the staged-write confirm, the error merge and the final
state of each entry depended on it.

Run mend-2 is the flow of this RTL through placement on 6 threads. The
placement repair started from 1,216 failing endpoints at -95.5 ps (worst
``g_bank[3].u_bank.s2_use_pending[0]``) and ended at +0.013 ps. The
placement check reads -2.8 ps in the flow mode, against -0.6 ps for
mend-1, and the func and shift modes are clean. The floorplan check
passes with 46.85% and 16 chains of 132 to 1,489 flops.

Section 3 gives the route of this RTL. Its fix stage, the ECOs and the
sign-off runs were not made, and the figures in the README's targets
table for those stages are of the RTL before the mends.

3 Route of the mended RTL (int-4)
=================================

Run int-4 is ``make final`` of commit a62b26c in the working checkout, 8
threads for the flow and 10 for the detailed router, started right after
the commit. It is the flow's final database of the mended RTL before the
fix stage, and the fix stage, the ECOs and the sign-off runs were not made
on it. The flow recorded the digest of its files, so ``make reuse`` on a
new checkout of this RTL and flow keeps these results.

=======================================  ====================  ====================
Figure                                   int-3 (2efa9d8)       int-4 (a62b26c)
=======================================  ====================  ====================
Synthesis to the final database          3 h 08 min            2 h 46 min
Detailed route                           125 min, 10 threads   117 min, 10 threads
Global-route overflow                    0                     0
Router violations                        0                     0
Setup at SS                              -73.8 ps              -116.2 ps
Setup endpoints failing                  491                   436
Setup TNS at SS                          -10,870.9 ps          -13,609.0 ps
Hold at SS, FF                           -26.5 ps, -23.4 ps    +2.7 ps, -22.5 ps
=======================================  ====================  ====================

The figures are the flow's final report. The worst setup paths run from
the data buffer's row register into the write masks of its 128x64 macros
(``u_databuf.write_row_q[1]`` to ``u_databuf.u_ram3.u_macro/wmask_in[15]``,
-116.2 ps, and the other three macros' masks down to -86.6 ps). On the
worst path the launch register's clock arrives at 512.1 ps and the
macro's ``wclk`` at 370.9 ps, so 141 ps of the path is clock skew, and a
BUFx3 that drives 12 loads on a long net adds 216.5 ps. No tracker path
is among the 40 worst. The fix stage closed int-2's -77.4 ps,
but it has not been run on int-4, so whether it closes these paths is not
known. The routed picture is runs/routed_int4.png (flow/layout_picture.py
on the final database).
