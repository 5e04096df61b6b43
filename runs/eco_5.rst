.. ============================================================================
.. eco_5.rst  The ECOs routed again as whole netlists, run eco-10
.. ============================================================================

======================================================
Run eco-10: the ECO databases routed as whole netlists
======================================================

1 Cause
=======

Until run eco-9 each ECO routed only its changed nets, with every other
net held as special wiring (flow/route_held.tcl). The detailed router does
not check corner spacing against held wiring. The sign-off runs of eco-9
on fix-7 found markers of that class between routed and held nets: 2
routing-rule markers and 1 DRC marker for ECO 1, 10 and 2 for revision B,
and 14 routing-rule markers for ECO 2 alone (signoff_7.rst, section 2).
Revision A had the same class after the fix passes (578 markers in fix-5
and fix-6). Its three attempts on held wiring are in fix_2.rst, sections
7 and 8, and the route of the whole netlist with no net held removed the
class (fix_3.rst). The ECOs now take that route too.

2 Method
========

Each ECO route target (``make eco1-route``, ``eco2-route``,
``eco2-alone-route``) now runs:

- the ECO script (eco/eco1.tcl or eco/eco2.tcl), through the placement
  of its new cells and the global route of the changed nets
  (``5_2_eco_grt``), as before;
- flow/reroute_prep.tcl on that database, and the flow's own global and
  detailed route steps in a variant of the ECO's own (``eco1_reroute``,
  ``eco2_reroute``, ``eco2_alone_reroute``) on 12 threads, with the
  routed database copied back into the ECO's variant;
- the threshold-voltage swaps of flow/vt_swap.tcl and vt_apply.tcl on its
  extraction, with ``VT_CLOCK_BUFFERS=0``: the clock-path step swaps only
  the capture register and leaves the clock buffers' masters, since an
  ECO keeps the clock tree;
- the flow's finishing steps.

The held route of the ECO scripts (``route_detailed``, ``finish_route``
and the ``ECO_DETAILED_ROUTE`` switch) and the route-again rounds of the
ECO targets are removed. ECO 2 starts from ECO 1's final routed database
(``eco1/5_route``), and ECO 1 and ECO 2 alone from revision A's
(``fix/5_route``, run fix-7). Each route needs about 30 GB, so the three
routes ran one after another, each sign-off run beside the next route.

3 ECO 1
=======

The script added its 3 cells, moved 2 cluster read pins and moved no
existing cell. Reroute_prep removed 102,639 wires of 102,697 signal nets
and 30,764 access points from 108,526 cells. Global routing took 2.7
minutes with no overflow (M2 51.6%, M3 50.5%, 1,350,104 um). The detailed
route took 74.8 minutes on 12 threads at a peak of 29.7 GB (30.4 GB for
the whole step). The following table gives its violations after each
iteration.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          38,610      19.4
1          4,580       19.3
2          3,645       19.1
3          93          10.5
4          9           1.1
5          9           0.1
6          0           5.3
=========  ==========  =======

The routed design has 1,163,139 um of signal wire and 1,246,759 vias.
On the flow's extraction at SS, setup started at -12.5 ps (9 endpoints)
and hold at FF at -2.3 ps. The data-path swaps took setup to -3.4 ps. Two
capture registers of the tracker went to their SLVT twins
(``u_tracker.wake_out_ptr[2]``, -3.4 to +1.1 ps, and
``u_tracker.mem_cmd_ptr[3]``), and three cells went to slower twins for
hold. In all, 25 cells were swapped and none moved, and the flow ended at
+1.1 ps setup at SS and +4.4 ps hold at FF. The whole target took 92
minutes.

ECO 1's first sign-off run on this database (checkout of 8ad3caf) was
ended by the kernel for memory while revision B's detailed route ran
beside it, after 19 of its groups. Frozen, equivalence, LVS, slack (36 of
36) and the bench had passed. Electrical had failed on one pin in both
modes: ``place22632/A`` at 383.4 ps at SS against 320 ps. Its net
(``net909``) runs 160 um from the input buffer ``input910`` on the west
edge. Its wire capacitance on the flow's extraction was 40.9 fF here and
35.3 fF in revision A's route, where the check had passed. The driver's
SLVT twin gave 354 ps and ``BUFx3`` 322 ps, so no swap without a wire
change could mend it.

4 Slew step
===========

flow/slew_fix.tcl now follows the swaps in each ECO route target. It
reads the slow corner's slew report on the database's extraction, and
gives each driver of a pin over the limit the smallest cell of its
function, with the same pins, that brings every load of its nets 10%
under the limit. Of one size, the slowest flavour goes first. The worst
setup and hold slacks must not fall below zero or their old value. All
other cells are locked while the detailed placer legalizes the resized
ones, and the script stops if a locked cell moved. The nets whose pins
changed are then routed again with every other net held
(flow/route_held.tcl), and fill goes back in. With no pin over the limit
the database goes on unchanged. ``make eco-slew-NAME`` runs the step and
the finishing steps from the swapped database (``5_9_slew_start``).

The lock check was seen to fail on a bad input. A copy that moves one
locked cell by 54 nm after the legalization stops with "slew_fix:
_083806_ moved, although it was locked". The report parser's stop on an
unread line was not tried on a bad input.

On ECO 1 (``make eco-slew-eco1``, 12 minutes on 4 threads beside B's
route), ``input910`` went from ``BUFx2_ASAP7_75t_L`` to
``BUFx4_ASAP7_75t_SL``, the first candidate under 288 ps, with 284.4 ps at
``place22632/A``. It moved 0 um. Three nets were routed again: the
driver's two and one routed net over the cell. The router ended with 0
violations after 11 in its first iteration, in 1.2 minutes at a peak of
11.0 GB.

5 Revision B
============

ECO 2 ran on ECO 1's swapped and rerouted database (``eco1/5_route`` as
it stood before ECO 1's slew step, section 4). The script added its 61
cells, moved no existing cell and left 104 nets to route. Reroute_prep
removed 102,608 wires of 102,758 signal nets and 30,791 access points
from 108,587 cells. Global routing took 2.7 minutes with no overflow (M2
51.8%, M3 50.4%, 1,349,737 um). The detailed route took 77.1 minutes on 12
threads at a peak of 26.8 GB (27.5 GB for the step), beside ECO 1's slew
step and, for its first 25 minutes, ECO 1's sign-off run.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          38,497      22.3
1          4,481       21.8
2          3,744       19.0
3          95          10.4
4          4           1.8
5          4           0.1
6          0           1.7
=========  ==========  =======

The routed design has 1,142,449 um of signal wire and 1,125,139 vias.

The first swap step stopped on its own check: the resizer's move had
taken the hold buffer ``hold25953`` from ``HB4xp67_ASAP7_75t_R``, whose
faster twins are on the dont-use list, to ``BUFx4_ASAP7_75t_SL``, a cell
of another layout. vt_swap.tcl now undoes such a change after the setup
swaps and writes it to its log, and ``make eco-vt-NAME`` restarts an ECO
at the swaps. In the second run, setup at SS on the flow's extraction
went from -1.0 ps (3 endpoints) to +5.6 ps with the data-path swaps, and
to +4.6 ps once the buffer's change was undone. One capture register,
``u_tracker.g_entry[3].state_q[0]``, went to its SLVT twin (+5.6 ps), and
one cell went to a slower twin for hold (FF +2.6 to +5.3 ps). Seven cells
were swapped in all, and none moved.

The slew step found 5 pins over the limit at SS: the scan input of
``u_csr.g_event[6].count[4]`` (336.3 ps), two D pins of the fabric port's
write data (326.7 ps), ``place22632/A`` again (323.8 ps) and the output of
``_117682_`` (320.9 ps). It resized three drivers:
``u_fb_port.g_r_row[1].row_q[96]`` from ``SDFHx1_ASAP7_75t_L`` to
``SDFHx2_ASAP7_75t_R`` (251.8 ps), ``_117682_`` from ``AO21x1_ASAP7_75t_R``
to ``AO21x1_ASAP7_75t_L`` (268.6 ps) and ``input910`` from
``BUFx2_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_L`` (255.4 ps). Eleven nets were
routed again with the others held.

6 Result
========

ECO 1 on this route ends SIGNOFF PASS. Revision B passes every group but
routing and DRC: 8 corner-spacing markers and 1 DRC marker lie at the 13
nets that its slew step routed again with the other nets held
(signoff_8.rst). ECO 2 alone was not routed again. The next attempt for
B sizes the drivers before the whole-netlist route, so that no net is
held after it. That attempt has not been run.
