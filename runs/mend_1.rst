.. ============================================================================
.. mend_1.rst  Port mends and a rebuild of revision A's route
.. ============================================================================

===================================================
Runs mend-1 and int-3: port mends, revision A again
===================================================

1 Port mends
============

Three faults at the ports were found against the interface specification:
WriteBack, WriteClean and Evict with AWDOMAIN 00 were answered OKAY, a read
whose snoop passed dirty data was answered OKAY when a memory reset dropped
that write from the staging registers, and the AW channel stopped behind a
WriteBack that waited in the AW reserve for a snoop of its own agent
(design review, row V-4). Each has a bench case that fails on the RTL of
commit 2efa9d8 and passes on the mended RTL (-O0 builds of the bench):

.. list-table::
   :header-rows: 1
   :widths: 22 16 44 18

   * - Case
     - Run that holds it
     - Error on the RTL before
     - Mended RTL
   * - ``awdomain_copyback``
     - ``csr_slverr``
     - unsupported request answered 00 (20 errors)
     - pass
   * - ``mem_reset_drain``
     - ``csr_slverr``
     - response 00 with IRQ_STATUS 00000000 (20 errors)
     - pass
   * - ``aw_reserve_hang``
     - ``order``
     - 22 of 22 requests open 20000 cycles after AWVALID
     - pass, also at 48 entries

The twelve runs pass on the mended RTL, and so do the twelve runs of the
three patched copies (ECO 1, both ECOs, ECO 2 alone). ``test=random`` also
passes at seeds 3 to 6, 8 to 10 and 12. It fails at seeds 7 and 11 with a
read that returned a copyback's data where the copyback reached AW after
the fabric had answered the snoop (seed 11: answer at cycle 2,424, AW at
2,436; seed 7: WriteClean, answer at 6,939, AW at 6,947). Interface
section 9 allows that data, and the reference model does not yet accept it
(design review, row B-4).

Run mend-1 is the flow of the mended RTL through placement on 6 threads,
in three forms of the check that finds a copyback to move ahead. The
placement repair is the flow's ``repair_timing`` after global placement,
with ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - RTL of 2efa9d8
     - Predecessor compare
     - One-cycle scan
     - Registered scan
   * - Cells at synthesis, macros included
     - 90,009
     - 98,994
     - 94,697
     - 93,999
   * - Area at synthesis
     - 24,757.5 um2
     - 25,666.1 um2
     - 25,258.0 um2
     - 25,200.8 um2
   * - Starting utilization (floorplan check)
     - 46.01%
     - 47.7% (floorplan step)
     - 46.97%, PASS
     - 46.86%, PASS
   * - Endpoints failing before the repair
     - 385
     - not placed
     - 3,081
     - 576
   * - WNS after the repair
     - +0.004 ps
     - not placed
     - -25.1 ps (158 endpoints)
     - +0.195 ps

The first form compared each chained entry's stored predecessor against
every entry. The second examined one read a cycle, whose successor is the
candidate copyback, but its round robin, successor select and check ran
in one cycle into the chain registers (worst endpoint
``u_tracker.g_entry[16].successor_q[1]`` at -33.1 ps during the repair).
The third, committed, registers the scan pick and the found pair, so each
step starts from registers. The rest of the increase is the staged-write
queue, the wait of a read for its copyback's retirement and the two write
completion compares per entry (18,046 flops against 17,715).

2 Revision A again (int-3)
==========================

Run int-3 is ``make fix`` from a clone of commit 2efa9d8 (the RTL before
the mends) on a new machine, with 8 threads for the flow, 10 for the
detailed router and 10 for the fix stage. It checks that the committed
flow rebuilds revision A's routed database.

=======================================  ====================  ====================
Figure                                   int-2                 int-3
=======================================  ====================  ====================
Synthesis to the final database          3 h 10 min            3 h 08 min
Detailed route                           98 min, 11 threads    125 min, 10 threads
Router violations                        0                     0
Setup at SS                              -77.4 ps              -73.8 ps
Setup endpoints failing                  469                   491
Hold at SS, FF                           -23.6 ps, -21.1 ps    -26.5 ps, -23.4 ps
=======================================  ====================  ====================

int-2's timing is from its sign-off run and int-3's from the flow's final
report, so the two extractions differ.

The fix stage of int-3 (three passes, the route of the whole netlist and
the swaps) was still running when these records were written, so no
sign-off run was made on it. int-3 is not the layout of the mended RTL,
which has not been routed.
