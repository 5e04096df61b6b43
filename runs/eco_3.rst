.. ============================================================================
.. eco_3.rst  ECO 1 on int-2's routed database through detailed route
.. ============================================================================

====================================================
Run eco-3: ECO 1 on int-2 through detailed routing
====================================================

1 Run
=====

The ECO scripts now go on from the global route of the touched nets to a
detailed route of the die, fill and the variant's ``5_route``, and the
route targets then run the flow's finishing steps. ECO 1 was run on a copy
of int-2's routed database (``5_route.odb`` and ``5_route.sdc``, 0
violations after 95 minutes of detailed routing on 11 threads, peak
26.2 GB), copied into ``build/flow/results/asap7/rosefinch_ha/base``. The
command was the following, from the checkout's root::

    make eco1-route ECO_ROUTE_CORES=6

The detailed route ran with ``-droute_end_iter 20`` (``ECO_ROUTE_END_ITERATION``)
in the doubled windows of ``flow/droute_pre.tcl``. It was to be stopped
at 26 GB of resident memory or after 60 minutes.

2 Change and global route
=========================

The edit and its global route behaved as in run eco-2. The script's own
lines were the following::

    eco1: 3 cells added, 2 cluster read pins moved
    eco1: 0 existing cells moved or resized
    eco1: 12 nets to route again
    [INFO GRT-0014] Routed nets: 12
    [INFO GRT-0018] Total wirelength: 392 um

On a routed database the global router takes only the 12 nets whose
wires were removed, in 11 seconds, and every other net keeps its guide.
Load, edit, placement and global route took 35 seconds. The paths through
the new cells met at global-route estimates, with +280.7 ps of setup at
SS and +68.9 ps of hold at FF.

3 Detailed route
================

The first run was stopped from outside the run at 06:42, 5 minutes into
the detailed route (20% of iteration 0, 19.2 GB), when the machine's free
memory fell under 4 GB beside another detailed route. The second run,
started at 07:06 with 25 GB available, is the one reported here.

The router read all 1,113,826 guides and assigned tracks for as many
wires as the base flow's route (420,433 vertical against 420,420), so it
routes every net that has a guide again, not only the touched ones. At
70% of iteration 0, 15 minutes in, it stopped on an untouched scan enable
net::

    [ERROR DRT-1231] Pin g_bank\[1\].u_bank.slot_set\[6\]$_DFF_P_/SE does not have access point
    eco1: DRT-1231, wires of 1 nets removed: scan_enable_net_0_261

The net still had its guide, so it was routed again without a new global
route, and the second attempt passed the same point. The following table
gives the router's violations at the end of each iteration, against the
base route of int-2.

=============  =====================  ======================  ===========================
Iteration      ECO 1, attempt 2       int-2 base route        Time (ECO 1, 6 threads)
=============  =====================  ======================  ===========================
0              1,704                  39,057                  20.5 min (attempt 1: 15.5
                                                              min to DRT-1231)
1              1,663                  4,383                   19.3 min
2              1,663 at 20%           3,493                   stopped after 2.6 min
=============  =====================  ======================  ===========================

Iteration 0 of the second attempt began with the 641 violations that the
first attempt had found by then. Its 1,704 lie mostly on M1 and M2::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5
    Metal Spacing      675    976      3      0      2      0      6
    Short                0      5     12      0      2      0      0
    eolKeepOut           0      0      3      0      6      0      0

Iteration 1 repaired the few violations above M2 and none of the 675 on
M1 and 976 on M2, which stayed exactly as they were. M1 is not a routing
layer here, so these involve shapes that the router does not rip up. The
resident memory peaked at 25.5 GB, and the router's own figure at
25.1 GB. The run was stopped at 60 minutes, early in iteration 2, so no
``5_route.odb`` was written for ECO 1.

4 Router on a routed database
=============================

The same steps were tried on the platform's ``gcd`` design (440 nets),
routed by the flow, with two inverters put into one net. The following
table compares a detailed route that keeps every guide with one in which
the guides of the untouched, routed nets were cleared first.

=====================  ===================  ==========================================
Guides                 Tracks assigned      Result
=====================  ===================  ==========================================
kept                   2,383 wires, as in   0 violations after 4 iterations (31 s);
                       the base route       430 of 440 untouched nets changed length
cleared                3 wires              4 violations rising to 74 by iteration 35,
                                            stopped after 10 minutes
=====================  ===================  ==========================================

With its guide, an untouched net is routed again. Without it, the router
keeps its wires but cannot move them, and the violations beside the new
nets are never repaired. The scripts keep every guide.

5 Not run
=========

The detailed route of ECO 1 did not end within 60 minutes, so neither
``eco1/5_route.odb`` nor the finishing steps (``do-finish do-gds``), and
no sign-off item (``routing``, ``lvs``, ``frozen``, ``equiv`` with
``-D start=5_route``) was run on it. ECO 2 and ECO 2 alone were not
routed. Fill, ``global_connect`` and the output of ``finish_route`` have
not run on the real design. The fallback was seen to name the right net
on DRT-1231, and to give up after the third attempt when the router was
replaced by a stub that always fails.

At this rate a detailed route of one ECO takes at least as long as the
base flow's, well over an hour on 6 threads, and iteration 1 gained
nothing on the M1 and M2 spacing violations. Where those 1,651
violations lie and which shapes they involve has not been read (the
router's report is written from iteration 5 on). Whether the route
converges with more iterations, and whether the ``[frozen]`` check
accepts a die whose untouched nets were all routed again, is open.
