.. ============================================================================
.. fix_3.rst  Reroute of the whole fixed netlist, run fix-7
.. ============================================================================

================================================
Run fix-7: one route of the whole fixed netlist
================================================

1 Cause
=======

The fix passes route each changed net with every other net held as
special wiring, and the detailed router does not check corner and
end-of-line spacing against held wiring. Runs fix-5 and fix-6 kept 578
routing-rule markers and 166 DRC markers between routed and held nets.
Three attempts to clear them on the held wiring are recorded in
fix_2.rst, sections 7 and 8: a rule-check round (851 pairs to 581), a
route of the pairs with no net held (stopped after a 45-minute first
iteration), and a second round (ended by the kernel at 47.7 GB).

Int-2's own detailed route of the whole netlist had ended with no
violation (int_2.rst, section 4), and the fix passes of fix-5 routed
2,416, 432 and 388 of its 102,648 nets again. The fourth attempt therefore routes the passes'
netlist once more from its placement, with no net held.

2 Method
========

After the three passes, ``make fix`` now saves the passes' database as
``5_7_passes`` and runs:

- flow/reroute_prep.tcl, which removes the fill cells, every signal net's
  wire and guides and the stored access points, checks that no cell moved
  or changed master, and writes the result as the ``reroute`` variant's
  ``4_cts.odb``;
- the flow's own global and detailed route steps on that variant
  (``do-route``), with the base flow's layer adjustments, doubled
  detailed-routing windows and 12 threads;
- the threshold-voltage swaps of flow/vt_swap.tcl and vt_apply.tcl on the
  extraction of the new routing, then the finishing steps.

The rule-check rounds, flow/route_check.tcl and flow/route_repair.tcl are
removed. ``make fix-reroute`` restarts the stage from ``5_7_passes``.
The script's two checks were seen to fail on bad inputs, copies of it
that move cell ``_090140_`` by 54 nm after the first record ("a cell
moved or changed master") or leave the wire of ``net703`` ("net703 still
has a wire"). Neither wrote a database.

The first global route stopped in route_post.tcl with DPL-0033: 363 cells
of the fix passes break the placement padding of one site, which the
passes' detailed placement of new and resized cells does not keep. The
padding serves placement only, so the legality check after global routing
now runs without it.

Run fix-7 took fix-5's cleaned database as ``5_7_passes``. Its cells and
places are those of fix-5's three passes, so the run is the committed
stage from the point where the passes end.

3 Route
=======

Reroute_prep took 6 s and removed 102,648 wires and 7,660 access points
from 108,523 cells. Global routing took 3.0 minutes with no overflow
(M2 52.0%, M3 50.6%, 1,356,130 um). The detailed route took 71.3 minutes on
12 threads at a peak of 27.0 GB. The following table gives its violations
after each iteration against int-2's route of the unfixed netlist.

=========  =============  =======  =============  =======
Iteration  fix-7          Minutes  int-2          Minutes
=========  =============  =======  =============  =======
0          39,086         18.9     39,057         30.4
1          4,447          18.6     4,383          28.9
2          3,620          16.8     3,493          22.4
3          97             9.3      69             12.6
4          9              0.7      1              0.7
5          9              0.1      1              0.5
6          0              6.8      0              0.5
=========  =============  =======  =============  =======

The routed design has 1,145,562 um of signal wire and 1,133,873 vias. The
global-route congestion map is in congestion_fix7.png. The placement is
that of fix-5, so routed_fix5.png shows fix-7 too.

4 Swaps
=======

On the extraction of the new routing, setup at SS read -37.6 ps on 22
endpoints, against -31.4 ps in fix-5 on the held wiring. The data-path
swaps of vt_swap.tcl (78 cells to a faster twin) stopped with RSZ-0062 at
-8.6 ps on three endpoints, each a ``u_tracker.mem_cmd_ptr`` register
behind the tracker's memory-command clock gate, with every cell of its
data path already SLVT.

vt_swap.tcl now continues at such endpoints on the clock paths. The
capture register goes to its faster twin, the clock buffers above it to
slower twins, and those above the launching register to faster twins,
nearest first. A swap is kept only if the endpoint gains, the worst
setup slack and the total do not fall, and hold at both corners stays at
its margin or its old worst. Three swaps were kept:

=============================================  ============  ==================
Cell                                           Swap          Worst setup at SS
=============================================  ============  ==================
``u_tracker.mem_cmd_ptr[1]``                   LVT to SLVT   -8.6 to -6.7 ps
``clkbuf_2_2__f_u_tracker.memory_clk``         LVT to RVT    -6.7 to +1.8 ps
``clkbuf_0_u_tracker.memory_clk``              LVT to RVT    +1.8 to +5.1 ps
=============================================  ============  ==================

The two buffers delay the gated memory-command clock by about 8 ps at SS.
Two hold swaps to slower twins followed. The session then listed 83 swaps,
and vt_apply.tcl made them on the routed database with every one of
102,648 wires unchanged. The stage from the extraction to the GDS took 10.7
minutes.

The following table gives the flow's figures on the extraction (OpenROAD,
``func``).

=============================  ==================  ==================
Figure                         fix-6               fix-7
=============================  ==================  ==================
Router violations              578 markers at      0
                               sign-off
Setup at SS                    +4.3 ps             +5.1 ps
Hold at SS                     +19.0 ps            +14.1 ps
Hold at FF                     +3.1 ps             +4.7 ps
Cells swapped                  30                  83, 3 of them on a
                                                   clock path
=============================  ==================  ==================

Before the clock-path swaps, the sign-off run's slack group read the same
-8.6 ps as the flow, in a partial run on the first database of fix-7
that was stopped when the database was replaced.

5 Sign-off
==========

The whole sign-off run of fix-7's final database ended SIGNOFF PASS with
28 groups passing (signoff_7.rst, section 1): setup +5.1 ps at SS, hold
+2.8 ps at FF, no routing-rule marker, and no DRC marker in the deck's
114 sampled windows. The route of the whole netlist therefore closes the
class that three attempts on the held wiring left open.

The stage from the passes' database to the GDS took about 87 minutes:
6 s to strip the database, 76 minutes for the flow's route steps (3.0
of global routing, 72.8 of detailed routing and 0.3 of fill), and 10.7
for the extraction, the swaps and the finishing steps. ``make fix`` as a whole has not been
run in one piece with this step; its passes took 70 minutes in fix-5.
