.. ============================================================================
.. int_1.rst  Current RTL and flow through global route
.. ============================================================================

================================================
Run int-1: current RTL and flow to global route
================================================

1 Run
=====

Run int-1 took the RTL of commit 6685a35 (register-driven gate enables,
registered allocation pick, the AW pass of B-2) through placement at
density 0.50 with one site of padding, the clock trees and hold repair of
commit c34f5ea (runs/cts_3.rst) and global routing, on 8 threads. Its
synthesis and floorplan are those of the run before it on the same RTL
(cts-4a). The CI run on a clean checkout of c34f5ea gave the same placed
figures in 24 minutes.

2 Result
========

The following table gives the run against signoff-2 at the same stages,
in the flow's mode at SS.

=======================================  ====================  ====================
Figure                                   signoff-2             int-1
=======================================  ====================  ====================
Placed WNS, TNS (ideal clocks)           -13.4 ps, -185 ps     -13.2 ps, -267 ps
Setup after the tree, before repair      -198.8 ps             -143.6 ps
Failing endpoints after the tree         2,334                 4,324
Hold delay cells                         12,339                4,143
Hold after repair, SS and FF             not read              +16.7 ps, +11.0 ps
Clock-tree stage                         67 min                15 min
Global route usage, overflow             31.2%, 0              32.0%, 0
Global route wire                        1,322,727 um          1,360,957 um
Setup at global route, TNS               -263.1 ps, -208 ns    -169.8 ps, -432 ns
Failing endpoints at global route        4,063                 5,928
Hold at FF at global route               -40.0 ps              -6.3 ps (6)
=======================================  ====================  ====================

The clock gates are no longer among the failing endpoints. The worst
groups after the tree are::

    group   2 endpoints  -143.6 ps  scan_out[*]
    group 613 endpoints  -136.1 ps  g_bank[*].u_bank.pend_row[*]
    group 886 endpoints  -132.0 ps  u_tracker.g_entry[*].line_q[*]
    group  96 endpoints  -124.1 ps  u_tracker.g_entry[*].state_q[*]

The scan outputs are new. Ordering the chains by leaf left the last flop
of some chains far from its scan output (``u_mem_if.rd_tag_q[1]`` drives
``scan_out[14]`` through 398 ps of buffer and wire). The tracker's line
and state registers fail through the ID check and the hazard compare, as
in cts-4a, with the launching AW registers clocked 80 ps after the
capturing entry registers behind their field gate. After the tree the
busiest 10 um bins hold 61 to 70% of cell area (52% at placement), where
the delay cells gather. The congestion map (runs/congestion_int1.png)
keeps its hot area over the tracker.

3 Next
======

- End each chain at a flop near its scan output, or buffer the output.
- Balance the gated branches to the free registers, then turn setup
  repair back on after the tree and at global route.
- Take the ID check out of series with the hazard compare (review row
  V-5).
- Iteration 0 of the detailed route ran on this database as a trial
  (38,924 violations, drt_memory.rst, section 4); no full route was run.
