.. ============================================================================
.. signoff_4.rst  Sign-off groups on run fix-4
.. ============================================================================

=====================================
Sign-off groups on run fix-4
=====================================

1 Run
=====

``signoff run signoff/rosefinch_ha.toml -j 8 --only
lvs,drc,routing,slack,clocks,electrical,parasitics,equiv`` ran on the final
database of run fix-4 (the committed ``make fix`` on int-2's routed
database, fix_2.rst section 6), from a checkout of commit c859744. It is
a partial run: the groups that fix-3 failed or that the fix stage
changes. It ended SIGNOFF FAIL (drc, lvs and clocks failed, routing and
slack open) in 44 minutes. The other groups were not run on fix-4.

2 Result
========

==================  ==============================================================
Group               Result
==================  ==============================================================
``equiv``           pass (6 items)
``lvs``             every item passes; the group failed only on the pending row
                    of gds/wires, which fix-3 needed and fix-4 does not
``electrical``      pass (13 items)
``parasitics``      pass (3 items)
``slack``           setup -17.3 ps at SS in ``func`` (12 of 37,279 endpoints,
                    0.105 ns in all), ``u_tracker.snoop_cmd_valid`` to
                    ``u_tracker.mem_cmd_ptr[1]``; hold -1.3 ps at FF in both modes
                    (one endpoint, ``u_tracker.lookup_line[13]`` to
                    ``u_snoop.g_slot[1].agents_q[0]``'s SI)
``drc``             gds/wires passes; M2.S.6 30, M3.S.6 101 (corner-to-corner
                    spacing) and M4.S.2 14 markers in 114 of 567 windows.
                    V1.M2.EN.2, 25,350 in fix-3, is gone
``routing``         corner spacing on M2 to M5 (182, 316, 21, 6), end-of-line
                    keep-out on M2 to M5 (108), end-of-line spacing on M3 to M5
                    (26), metal spacing on M4 (6); 7,823 corner-spacing markers
                    in fix-3
``clocks``          slew at TT: 9 register clock pins over 60 ps (14 in fix-3,
                    111 in int-2), worst 114.5 ps at
                    ``u_snoop.cl_snoop_line[35]``; the ``mem_clk`` port skew
                    that fix-3 broke passes (its pending row must go); the
                    group ended after 2,624 s
==================  ==============================================================

3 Cause of the remaining routing markers
========================================

With the wires no longer reordered, the router's patches survive and
the drawing items pass. The markers that remain are corner spacing,
end-of-line keep-out and spacing, and a few metal spacings between pairs
of nets. The four pairs traced (``_000971_`` and ``_049344_``,
``_002650_`` and ``net21739``, ``_000121_`` and ``_000119_``, ``_008841_``
and ``_008855_``) each pair a net whose DEF differs from int-2's, so
routed again by the fix stage, with one whose DEF is int-2's, so held.
The router checks a routed net against the held nets' special wiring for
shorts and most spacing, but not for every rule: corner and end-of-line
spacing and some metal spacing escape it, as ECO 1's trial showed on two
nets (eco_4.rst, section 2). flow/route_again.tcl can route
both nets of each listed pair again from a sign-off routing list
(``ROUTE_AGAIN_SIGNOFF``); that has not been run, and it would meet the
same limit against the nets that it holds.

4 The RTL item on fix-3 and fix-4
=================================

The ``rtl`` group compares the final netlist (the layout's, with
``scan_en`` held at 0) with the RTL. Registers pair by name, and those
that synthesis merged or recoded pair by a search on their behaviour. In
fix-3's whole sign-off run it reported ``cl_cdready``, ``fb_cdready`` and
5,082 registers different and 40 RTL registers without a partner, among
them ``u_cl_port.cd_shown_q`` and ``g_bank[0].u_bank.s2_valid``, which
synthesis merges with their twins (``u_cl_port.crready`` drives both
``cl_cdready`` and ``cl_crready``). Everything downstream of them then
failed to match.

The group was run alone (``--only rtl -j 2``) on the same files:

==========================  ==========  ========  =========================
Database                    Result      Time      Undecided points
==========================  ==========  ========  =========================
fix-3 (whole run)           fail        7,029 s   not settled
fix-3 (alone)               pass        659 s     74, settled by simulation
fix-4 (alone)               pass        661 s     74, settled by simulation
==========================  ==========  ========  =========================

Alone, the points equal those of int-2's passing run. In the whole run,
three sign-off runs side by side, the first comparison took 54 minutes
against about 4 alone, and the fallback then ran for 60 minutes without
a further solver call. The behaviour search of the command stops after a
fixed span of wall-clock time, so the merged registers were left without
a partner under that load. This is inferred from the timing, and no log
line states it. The pending row of the item is removed. A whole run that
starves the item again fails it, and the runs of ``make signoff`` still
go three side by side.
