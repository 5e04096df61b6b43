.. ============================================================================
.. trial_place_1.rst  First placement of the full-size netlist
.. ============================================================================

=====================================
Run trial-place-1: first placement
=====================================

1 Run
=====

The RTL of revision A at 24 tracker entries was synthesized at the slow
corner and taken through the floorplan, scan swap, global placement, scan
stitching, repair and detailed placement with 8 threads (``make place``).
The RTL was the state before the memory queue, ID table and strobe store
were reduced, so the cell count below is that of the larger netlist. The
placement check passed in the ``func``, ``shift`` and flow modes, and the
floorplan check passed.

2 Figures
=========

The following table gives the figures that the run reported.

=================================  ==============================
Figure                             Value
=================================  ==============================
Cells after synthesis              112,224 (22,402 flip-flops)
Standard-cell area (synthesized)   14,773 um2
Die / core                         281.178 x 216.270 / 278.370 x 214.110 um
Starting utilization               45.94%
Worst setup slack, func, slow      -595.9 ps (8,894 endpoints)
Total negative slack               -1,493,006 ps
Worst hold slack, func             -12.5 ps (414 endpoints)
Worst setup slack, shift           +6,459 ps
Global placement overflow          68.3, 0.80% of tiles
Run time                           about 58 minutes
=================================  ==============================

3 Worst paths
=============

The worst path of ``clk`` runs from the cluster port's AW skid buffer to a
tracker entry's data-wait flag. It is the hazard-check cycle of the
tracker, which the absorption search shares, with 42 cell levels and 1,650
ps of arrival against 1,054 ps required::

    Startpoint: u_cl_port.aw_skid[139]$_SDFFE_PN0P_ (clk)
    Endpoint:   u_tracker.g_entry[5].data_wait_q$_SDFF_PN0_ (clk)
      1649.5   data arrival time
      1053.5   data required time
      -595.9   slack (VIOLATED)

The worst ``mem_clk`` path starts at the core-domain queue head of the
memory interface and fans out to five 60-load buffers before the release
logic of the ``mem_clk`` staging::

    Startpoint: u_mem_if.queue_head_q[0]$_SDFFE_PN0P_ (clk)
    Endpoint:   u_mem_if.release_q[2]$_SDFFE_PN0P_ (mem_clk)
      -52.4   slack (VIOLATED)

``cfg_clk`` has 488.6 ps of slack.

4 Diagnosis
===========

The hazard check was written as one cycle of intake choice, line
multiplexer, compare against every entry and entry update, as the
specification requires, but the absorption search was folded into the same
comparators, so the multiplexer also takes the AW skid buffer's lines and
the tracker's snoop completions. The cycle then holds the intake's grant,
two multiplexer levels, the 38-bit compare, the tail choice and the wide OR
trees of the entry's next state. The plan's estimate of 1,040 ps in RVT
(DR-9) is exceeded by 600 ps after placement.

The size is more than twice the plan: the plan's 50,000 cells left out
most of the storage (section 5 of the specification), and the core is
correspondingly 278 x 214 um instead of 246 x 189 um.

5 Next
======

The fixes that follow from the paths, for the next run: split the
absorption search from the hazard-check comparators into its own
registered compare, compare each requester's line before the intake's
multiplexer (the DR-9 fallback), and register the wide next-state OR of
the entries. Register the memory interface's queue head fan-out before it
reaches ``mem_clk``. The run was not repeated on the reduced RTL in this
session.
