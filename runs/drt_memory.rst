.. ============================================================================
.. drt_memory.rst  Where the detailed router's memory goes
.. ============================================================================

==================================================
Runs drt-*: memory of the detailed router
==================================================

1 Question
==========

Iteration 0 of the detailed route of signoff-2 took 49 minutes and grew
to 40 GB on 5 threads, and the reroute of eco-1 was killed at 46.4 GB. The
router's own lines give its memory by step::

    [INFO DRT-0267] ... pin access   memory = 1965.25 (MB), peak = 2109.02 (MB)
    [INFO DRT-0267] ... guides       memory = 2390.99 (MB)
    [INFO DRT-0267] ... track assignment  memory = 3875.89 (MB)
    Completing 10% with 0 violations.     memory = 15069.65 (MB)
    Completing 20% with 0 violations.     memory = 26064.64 (MB)
    Completing 100% with 23644 violations. memory = 39490.40 (MB)

So almost all of it is taken during routing, not by the design data.

2 Trials
========

Each trial ran the router on the global-route database of signoff-2 to
the end of iteration 0 or past its first tenth, with one change at a
time. The following table gives the router's reported memory.

==========  ================================================  =========  =========  ==========
Run         Change                                            10%        20%        End
==========  ================================================  =========  =========  ==========
signoff-2   none, 5 threads                                   15.1 GB    26.1 GB    39.5 GB
drt-t2      2 threads                                         13.4 GB    not run    not run
drt-je      5 threads, jemalloc in place of the C library's   13.2 GB    not run    not run
drt-strip   grid above M6 removed (V6 to V8 arrays, M7-M9)    13.6 GB    not run    not run
drt-gcell   global cells of 1.14 um instead of 0.57 um        7.8 GB     13.3 GB    17.4 GB
==========  ================================================  =========  =========  ==========

Neither the thread count, nor the allocator, nor the grid's via arrays
above M5 (150,675 V7 cuts) changed the memory. A profile of page faults
in drt-je put 82% of newly touched memory in the router's grid graph
(``FlexGridGraph::initGrids``), which is built for each routing window and
whose size follows the window with its halo, the tracks and the layers,
not the nets. The nets with hundreds of pins and the 12,339 hold cells
were not tried on their own, because neither sets the size of that graph.
The windows are seven global cells wide, and at 0.57 um the halo around
each is large against the window. With cells of twice the size the memory
halved at every tenth (peak 19.4 GB against 40.2 GB).

3 Decision
==========

flow/droute_pre.tcl doubles the global cells before detailed routing, and
the route runs to the router's own end on 10 threads, since the thread
count does not set the memory. Iteration 0 of drt-gcell ended with 44,317
violations against 34,945 with the small cells, so the coarser guides cost
the first iteration some quality. Whether the route converges as fast has
not been measured yet. drt-gcell took 65 minutes, beside other runs, and
is not comparable in time with signoff-2.

4 Iteration 0 on run int-1
==========================

Iteration 0 on the global-route database of int-1 (placement at density
0.50 with padding, doubled cells, 7 threads beside a CI run) ended with
38,924 violations in 40 minutes at a peak of 20.4 GB. The following table
compares the violations of iteration 0.

=========================  ===========  ===========  ===========
Violations                 signoff-2    drt-gcell    int-1
=========================  ===========  ===========  ===========
Total                      34,945       44,317       38,924
M2 end-of-line keep-out    9,483        not read     6,837
M2 shorts                  2,407        not read     1,509
=========================  ===========  ===========  ===========

The padding took 28% of the M2 keep-out violations away against the
small cells, and the total stays 11% above signoff-2. The iterations
after the first have not been run.
