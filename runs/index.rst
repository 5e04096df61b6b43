.. ============================================================================
.. index.rst  Table of the implementation runs
.. ============================================================================

======================
rosefinch-ha runs
======================

Each row is one run of the flow on revision A. Slack is at the slow corner
in the ``func`` mode with ideal clocks and estimated parasitics until the
clock tree exists. The records that decided something follow the table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 12 10 12 8 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells)
   * - ``trial-place-1``
     - detailed placement
     - -595.9
     - -1,493,006
     - -12.5
     - 68.3 (GPL, 0.80% of tiles)
     - not routed
     - 14,773 synthesized, 112,224 cells

   * - ``ci-place-1``
     - detailed placement
     - -590.5
     - -1,043,201
     - -12.2
     - 137.5 (GPL, 1.42% of tiles)
     - not routed
     - 11,740 synthesized, 86,687 cells

   * - ``ci-place-2``
     - detailed placement
     - -609.2
     - -1,280,698
     - -10.0
     - 0.194 (GPL, 1.24% of tiles)
     - not routed
     - 11,728 synthesized, 86,074 cells

   * - ``timing-place-3``
     - detailed placement
     - -117.1
     - -154,665
     - -12.2
     - not recorded
     - not routed
     - 12,380 synthesized, 91,944 cells

   * - ``timing-place-5``
     - detailed placement
     - -48.8
     - -25,299
     - -12.2
     - 0.193 (GPL, 0.96% of tiles)
     - not routed
     - 12,380 synthesized, 91,944 cells

   * - ``signoff-1``
     - global route, GDS without detailed route
     - -838.5 (flow, global route)
     - -1,914,077
     - -60.5 (FF)
     - 0 (global route)
     - detailed route stopped at 42,532 violations
     - 28,743 after the tree, 126,097 instances

   * - ``signoff-2``
     - GDS, detailed route stopped after two iterations
     - -251.4 (flow, extracted)
     - -179,706
     - -42.5 (FF)
     - 0 (global route)
     - 4,778 router violations
     - 91,944 synthesized, 122,156 instances after the tree

   * - ``gates-1``
     - global route (trial RTL, not merged)
     - -254.7 (flow, global route)
     - -457,285
     - -13.5 (FF)
     - 0 (global route)
     - not routed
     - 91,709 synthesized, 12,497 hold buffers

   * - ``eco-1``
     - fixes on the routed database of signoff-2, reroute stopped
     - -251.4 (extracted, before the fixes)
     - -179,706
     - -42.5 (FF, before the fixes)
     - 0 (global route of 7,769 cleared nets)
     - detailed route ended out of memory
     - 122,156 instances, 1,084 added by the fixes

   * - ``drt-gcell``
     - iteration 0 of the detailed route of signoff-2 with doubled global
       cells (memory trial)
     - not timed
     - not timed
     - not timed
     - 0 (global route of signoff-2)
     - 44,317 router violations after iteration 0 (34,945 in signoff-2)
     - peak 19.4 GB against 40.2 GB

   * - ``cts-3``
     - clock trees on the placed database of signoff-2 (flow trial)
     - -291.6 (flow, placement, after the tree)
     - -299,400
     - +11.3 (FF)
     - not routed
     - not routed
     - 4,883 hold cells

   * - ``cts-4a``
     - clock trees of the current RTL, scripts of signoff-2, no hold repair
     - -93.5 (flow, placement, after the tree)
     - -81,091
     - -117.9 (SS, no repair)
     - 0 (global route, no hold cells)
     - not routed
     - 92,391 synthesized, 109,716 instances after the tree

   * - ``cts-4b``
     - clock trees of the current RTL with the tap buffers of cts-3
     - -163.6 (flow, placement, after the tree)
     - -277,739
     - +11.1 (FF)
     - not routed
     - not routed
     - 114,484 instances, 5,747 hold cells

   * - ``int-1``
     - global route of the current RTL and flow
     - -169.8 (flow, global route)
     - -432,222
     - -6.3 (FF, global route)
     - 0 (global route)
     - not routed
     - 90,734 synthesized, 112,773 instances, 4,143 hold cells

   * - ``int-2``
     - GDS and the whole sign-off run
     - -77.4 (func, SS, sign-off)
     - -5,744
     - -23.6 (SS), -21.1 (FF)
     - 0 (global route)
     - 0 router violations; DRC, LVS pass
     - 89,997 synthesized, 100,651 placed cells, 15,473.5 um2

   * - ``int-2c``
     - int-2's placement through the tree, with repair after the chain reorder
     - -0.5 (flow, placement, after the tree)
     - -0.5
     - -21.5 (SS)
     - not routed
     - not routed
     - 0 slew and capacitance violations (50 and 1 in int-2)

   * - ``eco-2``
     - both ECOs on int-2's global route, equivalence
     - -81.9 (flow, global route, ECO 2 on ECO 1)
     - not read
     - -31.3 (FF, global route)
     - 0 (global route)
     - not routed
     - 3 and 61 cells added, none moved

   * - ``eco-3``
     - ECO 1's detailed route on int-2's routed database, stopped
     - not read
     - not read
     - not read
     - 0 (global route)
     - 1,663 router violations after iteration 1
     - 3 cells added, none moved

   * - ``fix-2``
     - trials of the held-net reroute on int-2's routed database
     - not read
     - not read
     - not read
     - not read
     - 2 router violations after 20 iterations, then lost (fix_2.rst)
     - 1,513 nets routed again

   * - ``eco-4``
     - ECO 1 on int-2's routed database, held-net route, GDS
     - not read
     - not read
     - not read
     - 0 (global route)
     - 0 router violations; LVS passes, 2 corner-spacing violations
     - 3 cells added, none moved, 12 nets routed

   * - ``fix-3``
     - two fix passes on int-2's routed database, GDS and the sign-off run
     - -28.6 (func, SS, finishing report)
     - -553.2
     - -2.1 (FF)
     - 0 (global route)
     - 0 router violations after the second routes
     - 1,513 and 248 nets routed again

   * - ``eco-5``
     - ECO 1 and ECO 2 on fix-3's database, GDS and the sign-off runs
     - -28.8 (func, SS, ECO 1, finishing report)
     - -561.0
     - -2.1 (FF)
     - 0 (global route)
     - 0 router violations
     - 3 and 61 cells added, 12 and 104 nets routed

   * - ``fix-4``
     - the committed fix stage (two passes) on int-2's routed database, GDS
     - -17.3 (func, SS, sign-off groups)
     - -105.1
     - -1.3 (FF)
     - 0 (global route)
     - 0 router violations; LVS passes, 145 DRC and 668 routing-rule markers
     - 2,279 and 375 nets routed again

   * - ``eco-6``
     - ECO 1 and ECO 2 on fix-4's database, GDS
     - -17.3 (func, SS, sign-off groups)
     - -105.2
     - -1.3 (FF)
     - 0 (global route)
     - 0 router violations; LVS passes
     - 3 and 61 cells added, none moved

   * - ``fix-5``
     - three fix passes and one round of the rule check on int-2's routed
       database, GDS
     - -31.4 (func, SS, sign-off)
     - -233.6
     - -6.0 (FF, sign-off)
     - 0 (global route)
     - 0 router violations; LVS passes, 166 DRC and 578 routing-rule
       markers (851 pairs in the router's rule check before its round,
       581 after)
     - 2,416, 432, 388 and 1,245 nets routed again

   * - ``repair-1``
     - the 806 nets of fix-5's second rule check routed with the other nets
       unheld and without guides (trial, stopped)
     - not read
     - not read
     - not read
     - not routed globally
     - 3,972 router violations after iteration 0 (45 minutes)
     - not finished

   * - ``fix-6``
     - fix-5's cleaned routing with threshold-voltage swaps for setup and
       hold (flow/vt_swap.tcl, flow/vt_apply.tcl), GDS
     - +4.3 (func, SS, sign-off)
     - 0
     - +1.7 (FF, sign-off)
     - 0 (global route)
     - LVS passes; 166 DRC and 578 routing-rule markers, as fix-5
     - 20 cells to a faster twin, 10 to a slower one, no wire changed

   * - ``fix-7``
     - fix-5's passes' netlist routed again in full with no net held
       (flow/reroute_prep.tcl), threshold-voltage swaps with three on a
       clock path, GDS
     - +5.1 (func, SS, sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0 (global route)
     - 0 router violations after 7 iterations (71 minutes, 27.0 GB);
       SIGNOFF PASS, no routing-rule or DRC marker
     - 83 cells swapped, no wire changed by the swaps

   * - ``fix-5b``
     - a second rule-check round on fix-5 (806 nets routed again, trial)
     - not read
     - not read
     - not read
     - 0 (global route)
     - 9 router violations after 7 iterations; ended by the kernel at
       47.7 GB in the eighth
     - not finished

   * - ``eco-7``
     - ECO 1 and ECO 2 on fix-5's database, and ECO 2 alone, GDS
     - -31.4 (func, SS, sign-off of B)
     - -233.6
     - -6.0 (FF)
     - 0 (global route)
     - 0 router violations; LVS passes, 592 routing-rule markers in B
     - 3 and 61 cells added, none moved before the route

   * - ``eco-8``
     - ECO 1 and ECO 2 on fix-6's database, and ECO 2 alone, GDS
     - +4.3 (func, SS, sign-off of B)
     - 0
     - +1.7 (FF)
     - 0 (global route)
     - 0 router violations; LVS passes, 168 DRC and 594 routing-rule
       markers in B, 581 routing-rule markers in ECO 1
     - 3 and 61 cells added, none moved before the route

   * - ``eco-9``
     - ECO 1 and ECO 2 on fix-7's database, and ECO 2 alone, GDS
     - +5.1 (func, SS, sign-off of B)
     - 0
     - +2.3 (FF, sign-off of B)
     - 0 (global route)
     - 0 router violations; LVS passes, 2 DRC and 10 routing-rule markers
       in B
     - 3 and 61 cells added, none moved

   * - ``eco-10``
     - ECO 1 and ECO 2 on fix-7's database, each routed again as a whole
       netlist with no net held, swaps and slew step, GDS
     - +5.0 (func, SS, sign-off of B)
     - 0
     - +2.6 (FF, sign-off of B)
     - 0 (global route)
     - 0 router violations (75 and 77 minutes, 29.7 and 26.8 GB); ECO 1
       SIGNOFF PASS; in B 8 routing-rule markers and 1 DRC marker at the
       slew step's held route
     - 3 and 61 cells added; 25 and 7 cells swapped, 1 and 3 drivers
       resized by the slew step

   * - ``eco-11``
     - ECO 2 on ECO 1 (B) and on fix-7 (ECO 2 alone), drivers sized ahead
       of the whole-netlist route, swaps, GDS
     - +1.4 (func, SS, sign-off of B)
     - 0
     - +1.2 (FF, sign-off of B); -3.1 in ECO 2 alone
     - 0 (global route)
     - 0 router violations (71 and 76 minutes, 28.1 and 39.9 GB); B
       SIGNOFF PASS; ECO 2 alone misses hold at FF
     - 61 cells added each; 38 and 63 drivers sized ahead of the route,
       none after it

   * - ``eco-12``
     - ECO 2 on fix-7 (ECO 2 alone), drivers sized and hold repaired
       ahead of the whole-netlist route, swaps, GDS
     - +7.0 (func, SS, sign-off)
     - 0
     - +4.0 (FF, sign-off)
     - 0 (global route)
     - 0 router violations (72 minutes, 29.1 GB); sign-off passes 28
       groups and fails rtl, which passes alone (signoff_10.rst)
     - 61 cells added by the ECO and 44 delay cells ahead of the route;
       63 drivers sized, 17 cells swapped

   * - ``views-1``
     - hand-off views of the signoff-2 database
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - nine views (views_1.rst)

   * - ``views-2``
     - hand-off views of fix-5 (revision A) and of revision B on it
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - nine views each (views_1.rst, section 7)

   * - ``views-3``
     - hand-off views of fix-7 (revision A) and of revision B on it
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - nine views each (views_1.rst, section 8)

   * - ``views-4``
     - hand-off views of revision B on eco-10
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - nine views (views_1.rst, section 9)

   * - ``views-5``
     - timing models of views-3 (revision A) against flat timing
     - not timed
     - not timed
     - not timed
     - not routed
     - model check fails: setup -44.2 ps at SS, hold -21.8 ps at FF
       (no derate in the models)
     - bad FF model rejected (views_1.rst, section 10)

   * - ``views-6``
     - hand-off views of revision B on eco-11, and their model check
     - not timed
     - not timed
     - not timed
     - not routed
     - model check fails as in views-5: setup -43.6 ps, hold -21.5 ps
     - nine views (views_1.rst, section 11)

   * - ``views-7``
     - hand-off views of ECO 2 alone on eco-12, and their model check
     - not timed
     - not timed
     - not timed
     - not routed
     - model check fails as in views-5: setup -44.1 ps, hold -21.8 ps
     - nine views (views_1.rst, section 12)

   * - ``mend-1``
     - the RTL with the port mends, through placement and the floorplan
       check
     - +0.2 (after the placement repair, ideal clocks)
     - not read
     - not read
     - not routed
     - not routed
     - 93,999 synthesized cells, 25,200.8 um2, 46.86% starting
       utilization; WNS +0.195 ps after the placement repair (mend_1.rst)

   * - ``mend-2``
     - the RTL with copybacks ahead of writes and evictions, through
       placement and the floorplan check
     - +0.013 (after the placement repair, ideal clocks)
     - not read
     - not read
     - not routed
     - not routed
     - 94,997 synthesized cells, 25,197.1 um2, 46.85% starting
       utilization (mend_2.rst)

   * - ``int-4``
     - ``make final`` of commit a62b26c, the mended RTL; fix stage not run
     - -116.2 (func, SS, flow report)
     - -13,609
     - +2.7 (SS), -22.5 (FF)
     - 0 (global route)
     - 0 router violations (117 minutes on 10 threads)
     - 94,997 synthesized cells (mend_2.rst, section 3)

   * - ``mend-3``
     - the RTL with every write ahead of requests and evictions, synthesis
       and the floorplan check
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 95,041 synthesized cells, 25,204.2 um2, 46.87% starting
       utilization (mend_3.rst)

   * - ``fix-8``
     - ``make fix`` on int-4; its second pass crashed (signal 11 in the
       resizer's buffer removal)
     - -152.4 (SS, after the first pass's held route)
     - -17,057
     - +10.0 (SS), -7.7 (FF)
     - held route
     - 0 router violations
     - int-4's cells (mend_3.rst, section 3)

   * - ``int-5``
     - ``make final`` of the RTL before the last form, stopped in detailed
       routing when the RTL changed
     - -31.0 (after the tree)
     - -70.7
     - +7.8 (FF, after the tree)
     - not read
     - not routed
     - 94,873 synthesized cells (mend_3.rst, section 4)

   * - ``int-6``
     - ``make final`` of commit 8539662, lost with its machine in detailed
       routing
     - -21.9 (after the tree)
     - -235.8
     - +8.8 (FF, after the tree)
     - 0 (global route)
     - not read (lost)
     - 95,041 synthesized cells, 46.87% (mend_3.rst, section 6)

   * - ``mend-4``
     - one write at a time ahead, the chain walk and reserved-entry writes
       past held snoops, synthesis, bench and the function run
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 94,908 synthesized cells, 46.92% starting utilization
       (mend_4.rst)

   * - ``int-7``
     - ``make final`` of commit d8300c9, stopped in the tree step when
       the RTL changed
     - -15.4 (after the placement repair, ideal clocks)
     - -62.0
     - -12.3 (ideal clocks)
     - not routed
     - not routed
     - 95,314 synthesized cells, 46.96% (mend_4.rst, section 5)

   * - ``int-8``
     - ``make final`` of commit 9ef3477, detailed routing running at the
       record
     - -68.2 (global route)
     - -7,513.1
     - -7.6 (SS), -24.7 (FF), global route
     - 0 (global route)
     - not read (routing)
     - 94,908 synthesized cells, 46.92% (mend_4.rst, section 5)

   * - ``int-3``
     - ``make fix`` of commit 2efa9d8 on a new machine; the final database
       of the flow, fix stage running at the record
     - -73.8 (func, SS, flow report)
     - -10,871
     - -26.5 (SS), -23.4 (FF)
     - 0 (global route)
     - 0 router violations (125 minutes on 10 threads)
     - 90,009 synthesized cells (mend_1.rst, section 2)

``ci-place-1`` is the flow part of the CI run on a clean checkout of commit
b803a73, on the RTL with the reduced memory queue, ID tables and strobe
store. Its worst path is the same hazard-check path as in
``trial-place-1`` (cluster AW skid buffer to a tracker entry, -590.5 ps).
The whole CI run took 64 minutes.

``ci-place-2`` is the flow part of the CI run on a clean checkout of commit
4c52a35 (one command per snoop port, AW slot pass). It gave the same
figures as a separate placement of that RTL, and the whole CI run took 26
minutes on this machine.

``timing-place-1`` to ``timing-place-5`` took the hazard-check fix through
placement (timing_place.rst). ``timing-place-5`` adds setup repair with
placement parasitics to the flow and is the first placement within 5% of
the period. The CI run on a clean checkout of commit 2227523
reproduced its figures exactly and took 23 minutes.

``signoff-1`` took the placed database of commit 0e8b338, before the
hazard-check fix, through the clock trees and global routing. Detailed
routing was stopped after its first iteration at 42.7 GB, so the final
database and GDS of the run have no signal wires, and the sign-off run on
them (signoff_1.rst) is a first pass of the configuration only.

``signoff-2`` took the frozen RTL of commit 2227523 from a clean build
folder to GDS with the flow of commit 54d33f1 (signoff_2.rst). Its
placement gave -13.4 ps (TNS -185.4 ps) in ``func``, which the CI run on a
clean checkout of commit 10801c8 reproduced exactly; that CI run took 27
minutes.

``gates-1`` took a trial RTL with clock-gate enables from registers and
the widened M8 and M9 from a clean build folder to global route
(gates_1.rst). It is not merged.

``eco-1`` ran the new fix round of flow/eco.tcl on the routed database of
``signoff-2``. Reading, extraction, fixes and global route took about 15
minutes. The detailed router then worked through the whole die and was
ended by the kernel at 46.4 GB in its first iteration (eco_1.rst).

``drt-gcell`` and the other memory trials ran the detailed router on the
global-route database of ``signoff-2`` (drt_memory.rst). ``cts-3`` took
the placed database of ``signoff-2``, ``cts-4a`` and ``cts-4b`` one placed
database of the current RTL through the clock-tree stage (cts_3.rst).
``int-1`` took the current RTL and flow to global route (int_1.rst), and
the CI run on a clean checkout of c34f5ea reproduced its placement
(-13.2 ps) in 24 minutes. Its detailed route was run as a trial to the
second iteration (38,924 violations after iteration 0 and 4,324 after
iteration 1, 41 minutes each on 7 threads, 23.7 GB peak) and stopped for
int-2. A trial of setup repair on its tree reached -56.4 ps after 370
iterations.

``int-2`` took the registered ID checks and setup repair after the tree
from synthesis to GDS and the whole sign-off run (int_2.rst); its fix
stage's reroute failed. ``int-2c`` reran its tree step with repair after
the chain reorder. ``eco-2`` applied both
ECOs to a copy of int-2's global route and proved each against its
resynthesis (eco_2.rst). ``views-1`` wrote the
hand-off views of the signoff-2 database with ``make views``
(views_1.rst).

``fix-2`` tried the reroute of the fix stage's changed nets with every
other net held on int-2's routed database, and ``eco-4`` the same route
for ECO 1 (fix_2.rst, eco_4.rst). ``fix-3`` ran the two passes of ``make
fix`` on int-2's routed database and the finishing steps; its final
database is revision A's. ``eco-5`` applied ECO 1 and ECO 2 to it
(eco_4.rst). The sign-off runs of fix-3 and eco-5 are in signoff_3.rst.
``fix-4`` ran the committed ``make fix`` (extraction in its own session)
on int-2's routed database, and ``eco-6`` both ECOs on it; the sign-off
groups run on them are in signoff_4.rst and eco_4.rst. ``fix-5`` ran the
fix stage with a third pass and the router's rule check (fix_2.rst,
section 7), and ``repair-1`` tried a route of the pairs that the check
leaves with no net held. ``fix-7`` routed fix-5's fixed netlist again in full
with no net held and ended the stage with the swaps (fix_3.rst). ``eco-9``
applied both ECOs and ECO 2 alone to fix-7 (signoff_7.rst). ``eco-10``
applied ECO 1 and ECO 2 to fix-7 again, each followed by a route of the
whole netlist, and its sign-off runs are in signoff_8.rst (eco_5.rst).
``eco-11`` made B and ECO 2 alone again with their marginal drivers sized
ahead of the route (eco_6.rst, signoff_9.rst). ``eco-12`` made ECO 2
alone again with hold repaired ahead of its route as well (eco_7.rst,
signoff_10.rst).

Records:

- trial_place_1.rst: the first placement and its worst paths
- timing_place.rst: the hazard-check fix, runs timing-place-1 to 5
- signoff_1.rst: clock trees, global route and the first sign-off run
- signoff_2.rst: the frozen RTL through the clock trees, routing and GDS,
  and the complete sign-off run on it
- eco_1.rst: the first fix round on the routed database
- gates_1.rst: the trial of clock-gate enables from registers
- drt_memory.rst: where the detailed router's memory goes, runs drt-*
- ir_1.rst: the feed points on the strap crossings
- cts_3.rst: clock-tree trials cts-3, cts-4a and cts-4b
- int_1.rst: the current RTL and flow to global route
- int_2.rst: registered ID checks and setup repair after the tree
- views_1.rst: the hand-off views of the signoff-2 database
- eco_2.rst: both ECOs on int-2 through global route, with equivalence
- eco_3.rst: ECO 1's detailed route on int-2's routed database
- fix_2.rst: the fix stage's reroute with the other nets held, runs fix-2
  to fix-6 and trials repair-1 and fix-5b
- fix_3.rst: the route of the whole fixed netlist, run fix-7
- eco_4.rst: the ECO routes with the other nets held, runs eco-4 to eco-6
- signoff_3.rst: the sign-off runs of revision A (fix-3), ECO 1 and
  revision B (eco-5)
- signoff_4.rst: the sign-off groups run on fix-4, and the RTL item run
  alone on fix-3 and fix-4
- signoff_5.rst: the whole sign-off run of revision A on fix-5
- signoff_6.rst: the sign-off runs of A, ECO 1, B and ECO 2 alone on
  fix-6
- signoff_7.rst: the sign-off runs of A and B on fix-7
- eco_5.rst: the ECOs routed again as whole netlists, run eco-10
- signoff_8.rst: the sign-off runs of ECO 1 and B on eco-10
- eco_6.rst: B and ECO 2 alone sized ahead of their route, run eco-11
- signoff_9.rst: the sign-off runs of B and ECO 2 alone on eco-11
- eco_7.rst: ECO 2 alone with hold repaired ahead of its route, run
  eco-12
- signoff_10.rst: the sign-off run of ECO 2 alone on eco-12
- mend_1.rst: the port mends through placement (mend-1), and revision A's
  flow rebuilt on a new machine (int-3)
- mend_2.rst: copybacks ahead of writes and evictions, through placement
  (mend-2), and the mended RTL routed (int-4)
- mend_3.rst: every write ahead of requests and evictions (mend-3), the
  fix stage on int-4 (fix-8), and this RTL through the flow (int-5, int-6)
- mend_4.rst: one write at a time ahead and writes past held snoops
  (mend-4), and this RTL through the flow (int-7, int-8)
