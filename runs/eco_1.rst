.. ============================================================================
.. eco_1.rst  First fix round on the routed database of signoff-2
.. ============================================================================

=================================================
Run eco-1: fixes and reroute on the routed design
=================================================

1 Run
=====

flow/eco.tcl was run once on the routed database of run signoff-2
(``5_route.odb`` of the base variant, 122,156 instances), in the ``eco``
flow variant with 5 threads. It reads the database, extracts it with the
flow's RCX rules for both corners, makes its fixes, clears the wires of
every net on a new, moved or resized cell and of every net that the router
had left in a violation, routes those nets again and writes the result for
the flow's finishing steps. The run was stopped by the kernel, out of
memory, in its detailed route, so no database came out of it.

2 Fixes
=======

The following lines are the script's own and the resizer's counts::

    eco: routed at slow: setup -251.4 ps (tns -179706.2), hold -3.1 ps (tns -5.1)
    eco: routed at fast: setup 210.4 ps (tns 0.0), hold -42.5 ps (tns -1301.1)
    eco: 15 clock nets split
    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 31 buffers in 18 nets.
    [INFO RSZ-0046] Found 1057 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1038 hold buffers.
    eco: 7769 nets routed again (5271 on changed cells)

The extracted figures before the fixes equal the flow's final report of
signoff-2 to the tenth of a picosecond, so the script reads the database
as the finishing step did. Fifteen leaf nets whose clock pins were over
55 ps at SS were split, each by a twin of its buffer that takes the far
half of the sinks. The two nets that were left have fewer than four sinks
or a driver that is not a buffer, one of them the ``mem_clk`` root net of
``u_mem_reset.first_stage``. The hold repair worked to the flow's margin of
15 ps, so it found ten times as many endpoints as the 107 that fail at FF.

3 Routing
=========

The global router skips nets that still have wires, and it routed the
7,769 cleared nets without overflow (159,463 um). An incremental global
route is of no use here, since clearing a net's wires does not mark it
for the incremental router. The detailed router then read the whole design
and worked through every region of the die, not only those of the cleared
nets::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:06:25, memory = 23330.80 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:14:22, memory = 40928.16 (MB).

The kernel ended it at 46.4 GB a few minutes later. At that rate its first
iteration would have taken about 70 minutes, as long as the first
iteration of the full route in signoff-2 (49 minutes), and the memory grew
about 1.7 GB a minute where the full route had peaked at 43.2 GB. A
sign-off run that shared the machine was ended by the kernel first.

4 Next
======

Reading, extraction, the fixes and the global route took about 15 minutes,
and the fixes are kept. ``make eco`` runs the router on 3 threads
(``ECO_CORES``) and is not part of ``make signoff`` until a run completes.
The script also writes the fixed database before routing
(``5_1_eco_fixed.odb``), so that the route can be started again from
there.
