.. ============================================================================
.. fix_2.rst  Reroute of the changed nets with every other net held
.. ============================================================================

=============================================================
Runs fix-2 to fix-6: reroute of the changed nets, others held
=============================================================

1 Cause
=======

The fix stage of run int-2 (run fix-1, int_2.rst section 5) repaired
setup and hold on the routed database but could not route the changed
nets again: the detailed router, given the database with the other
101,112 nets still wired, counted 1,282,577 violations in its first
iteration and was ended by the kernel at 29.8 GB. ECO 1's route (run
eco-3, eco_3.rst) showed the reason: the router reads every net that has
a guide and routes it again, touched or not, so a change of a dozen nets
costs a route of the whole die.

2 Method
========

flow/route_held.tcl routes only the nets whose pins changed. Each other
routed net is held for the route:

- its wires are copied into special wiring (segments and patches as
  rectangles, vias at their origins), and the net is made special, so
  that the router keeps the copy as it is and routes around it;
- its guides are put aside and put back afterwards, since the router
  reads the guides of special nets too and stops on them (DRT-0218 in a
  trial that kept them);
- its wire is taken off the net and put back after the route. In the
  first complete trial the held nets had lost their wires after the
  route, which the next round showed (1,511 held nets with wires, against
  101,076 before it).

The database's access points, which the base route stored, are removed
before each route: with them, a route of three nets on int-2's routed
database ended in a segmentation fault as the router wrote its result,
and with them removed it passed (two trials of 1.5 minutes each). The
first complete trial with them kept stopped the same way with DRT-0300
("Preferred access point is not found") after 13 minutes of routing.

The nets to route are those whose pins changed: each net's pins are
recorded with their cells' masters, places and orientations before the
fixes and compared afterwards. This also finds the nets of split clock
leaves and of removed buffers: 1,513 nets on int-2, against 1,477 found
from the changed cells alone in run fix-1.

The router cannot mend a violation between a routed net and a held one,
since it does not move held wires. flow/route_again.tcl therefore routes
the nets of each violation left, in a session of its own, from their
guides, with every other net held; the Makefile runs it up to twice.
Within one session a second global route gave a guide that missed a pin
(DRT-0218), and so did the held net's own guides, because the router
chose its access points again around the held wires and reached the pin
from the global cell beside its guide (DRT-0215, then DRT-0218). A second
route therefore widens the nets' guides over each pin's cell and half a
global cell around it on M1 to M3, and runs no global route.

The flow's stages each set the platform's dont-use list themselves, and
``load_design`` does not, so the fix stage and the ECO scripts now set it
after loading. Pass 1 of run fix-3 ran without it and repaired a long
reset wire with two HB1xp67 delay cells (section 3).

3 Run fix-3, pass 1
===================

Pass 1 ran flow/fix.tcl on int-2's routed database (commit fafd2e7's RTL
and flow, 12 threads), before the dont-use list was set. Its repairs were
those of run fix-1, since its inputs were the same: 31 clock leaf nets
split, 21 buffers inserted and 7 cells resized for slew and capacitance,
178 cells resized for setup (162 of them to a faster Vt, 150 s) and 65
hold buffers.

=============================  ===================  ===================  ===================
Figure (func, OpenROAD)        int-2 routed         repaired, estimated  rerouted, extracted
=============================  ===================  ===================  ===================
Setup at SS                    -77.4 ps, 469 ep.    +0.1 ps              -101.9 ps, 104 ep.
Setup TNS at SS                -5,746.5 ps          0                    -708.6 ps
Hold at SS                     -19.3 ps             +16.4 ps             +15.2 ps
Hold at FF                     -19.1 ps, 2 ep.      +10.8 ps             -4.5 ps, 1 ep.
=============================  ===================  ===================  ===================

Before the reroute the changed nets carry the resizer's estimate and the
others their extraction. The reroute of the 1,513 nets took 17 minutes
of detailed routing at a peak of 26.2 GB; its violations by iteration
were 2,654, 354, 264, 12, 3, 3 and then 2 to the twentieth, both shorts
on M2 between a routed net and a held one. The second route took the
four nets of those two shorts, widened their guides by 60 pin guides,
and ended with no violation in 2 minutes (peak 12.5 GB).

The worst setup paths after the reroute, grouped by start and end
(OpenROAD on the pass's extraction):

=====================================================  =========  ==========
Start and end                                          Endpoints  Worst
=====================================================  =========  ==========
``mem_rst_n`` to ``u_mem_reset.first_stage``           1          -111.9 ps
``u_mem_if.rd_tag_q[*]`` to ``scan_out[*]``            1          -41.9 ps
``g_bank[*].u_bank.pend_row[*]`` to ``slot_tag[*]``    4          -26.1 ps
``u_cl_port.aw_skid[*]`` to tracker ``state_q[*]``     14         -18.3 ps
``u_mem_if.discard_busy`` to the strobe store          53         -16.4 ps
=====================================================  =========  ==========

The first path runs 225 um from the reset port's buffer on the north
edge to the first stage of the memory reset synchroniser, which the tree
step had placed with the east port registers. The pass's slew repair
buffered that wire with two HB1xp67 delay cells (slews of 317 and 384
ps), because the dont-use list was not set. The other paths cross nets
that the pass routed again, whose wires came out longer than the
estimate that their repair used.

4 Run fix-3, pass 2
===================

Pass 2 ran flow/fix.tcl again on pass 1's routed database, with the
dont-use list set (12 threads). On the extraction of pass 1's routing it
split 9 more clock leaf nets, repaired 8 slew violations (6 buffers, 7
cells resized), resized 31 cells for setup (24 to a faster Vt, 92 s) and
added 33 hold buffers, and then routed the 248 nets whose pins had
changed.

=============================  ===================  ===================  ===================
Figure (func, OpenROAD)        pass 1, extracted    repaired, estimated  rerouted, extracted
=============================  ===================  ===================  ===================
Setup at SS                    -101.9 ps, 104 ep.   -0.0 ps, 1 ep.       -28.6 ps, 60 ep.
Setup TNS at SS                -708.7 ps            -0.0 ps              -551.7 ps
Hold at SS                     +15.2 ps             +17.4 ps             +17.7 ps
Hold at FF                     -4.5 ps, 1 ep.       +4.4 ps              -2.1 ps, 2 ep.
=============================  ===================  ===================  ===================

The detailed route of the 248 nets took 13 minutes at a peak of 22.3 GB:
the router still works through every window of the die, so its time
and memory follow the die more than the number of nets. Its violations
by iteration were 439, 18, 11, 3, 3 and then 2 to the twentieth; the
second route took the four nets of those two and ended with none in 1.6
minutes. The whole pass, with the finishing steps, took 35 minutes. The
finishing step's own report read -28.6 ps of setup at SS (TNS -553.2 ps,
60 endpoints) and -2.1 ps of hold at FF.

The failing paths after pass 2 are the tracker's allocation paths:

=====================================================  =========  ==========
Start and end                                          Endpoints  Worst
=====================================================  =========  ==========
``u_cl_port.aw_skid[*]`` to tracker ``state_q[*]``     20         -28.6 ps
``u_tracker.snoop_cmd_agents[*]`` to ``state_q[*]``    4          -25.6 ps
``u_tracker.snoop_cmd_agents[*]`` to ``wake_valid``    1          -17.6 ps
``u_fb_port.ar_head_q`` to tracker entry registers     18         -13.8 ps
``u_cl_port.ar_head_q`` to tracker entry registers     4          -6.5 ps
=====================================================  =========  ==========

The worst path has about 1,000 ps of logic (the AW ID compare as an OR
tree, then the allocation pick), and its capture clock at the tracker
entry arrives 90 ps before the launch clock at the cluster port's skid
register (366.5 ps against 456.9 ps). The repair of each pass reaches
zero on estimated wires and loses 20 to 30 ps when the changed nets are
routed around the held ones, so a pass that repairs to a margin of that
size, or a third pass, is the next step. The paths themselves need the
allocation cone's logic depth cut in the RTL and the gated branches
balanced against the free ones in the tree, both open.

5 Changes after the run
=======================

Both passes of run fix-3 extracted the database inside flow/fix.tcl, at
the start and again after the reroute (the "rerouted" figures above).
The extractor puts every net's wires in path order, and the database
that the pass then saved carried that order into the DEF, where 6,447
nets now end in a stub without extension, none of them in int-2's DEF.
Where such a stub follows a point of the same wire 3 nm away
(``VIA23 ( 193800 * ) ( 193797 * 0 )``, seven nets found in the DEF of
fix-3), the GDS drew the wire 6 nm shorter than the database, and the
sign-off run's ``gds/wires`` item failed on ten wires
(signoff_3.rst). The reordered wires had also lost the router's
patches, which broke 25,350 enclosures of V1 by M2 in the sign-off
run's DRC (signoff_3.rst, section 3). The committed flow extracts in a
session of its own (flow/extract.tcl) that reads the database and never
writes it, and flow/fix.tcl reads that SPEF; the final timing comes from
the finishing step's report. That flow has not yet been run in full.

6 Run fix-4: the committed flow
===============================

Run fix-4 ran ``make fix``'s recipe of commit 7b32cb7 on a copy of int-2's
routed database (12 threads): each pass extracts in a session of its own,
sets the dont-use list, and routes the changed nets with the routed nets
over changed cells, every other net held. Both passes and the finishing
steps took 42 minutes.

=============================  ======================  ======================
Figure                         pass 1                  pass 2
=============================  ======================  ======================
Start, setup at SS             -77.4 ps, 469 ep.       -40.0 ps, 73 ep.
Start, hold at FF              -19.1 ps, 2 ep.         -5.5 ps, 4 ep.
Repairs                        31 leaves split, 21     9 leaves split, 2
                               buffers and 7 resized   buffers, 32 resized
                               (slew), 172 resized     (setup), 35 hold
                               (setup), 65 hold        buffers
                               buffers
Repaired, estimated            +0.1 ps, hold +10.8 ps  +0.1 ps, hold +8.3 ps
Nets routed                    1,512 changed and 767   235 changed and 140
                               over 656 changed cells  over 95 changed cells
Detailed route                 12.4 min, 26.8 GB;      6.9 min, 24.7 GB;
                               4,564, 641, 414, 13,    1,061, 127, 86, 4, 4,
                               1, 1, 0 violations      0 violations
=============================  ======================  ======================

Neither pass left a router violation, so neither second route ran. The
finishing step's report read -17.3 ps of setup at SS (TNS -105.7 ps, 13
endpoints) and -1.3 ps of hold at FF (one endpoint). The final DEF has no
net that ends in a point without extension (6,447 in fix-3's), and
178,548 patches against int-2's 178,552.

7 Run fix-5: a third pass and the rule check
============================================

Fix-4 left three kinds of miss that the fix stage makes itself. Register
clock pins over the slew limit sat on leaves whose buffer stayed where
the split had left it (``u_snoop.cl_snoop_line[35]``, two registers 93 um
from their buffer). Setup was -17.3 ps after repairs that reached +0.1 ps
on estimated wires. The corner and end-of-line spacing markers lay between
nets that the stage routed and nets that it held. The stage now:

- moves each slow leaf's buffer to the mean place of its registers, both
  halves of a split leaf included, and moves a leaf of fewer than four
  registers instead of leaving it;
- runs a third pass, which repairs setup to a margin of 8 ps;
- reads the released routing with the router's rule check
  (flow/route_check.tcl), a quarter of the die at a time, and routes both
  nets of every pair that it finds again (route_again.tcl), with the
  other nets held.

The rule check was first run on fix-4's database. Its first strip held
208 markers, among them all 125 pairs of the sign-off routing list that
lie in that strip. The rest are markers that name one net only (notches
and ends of a net's own patches), which the sign-off list does not count
and route_again.tcl leaves alone. A strip took 1.8 minutes on 3 threads
at 18.6 GB and 40 s on 12.

Run fix-5 ran this flow on int-2's routed database (12 threads) in 70
minutes before the finishing steps.

=============================  ==================  ==================  ==================
Figure                         pass 1              pass 2              pass 3
=============================  ==================  ==================  ==================
Start, setup at SS             -77.4 ps, 469 ep.   -35.9 ps, 313 ep.   -39.5 ps, 45 ep.
Start, hold at FF              -19.1 ps, 2 ep.     -15.6 ps, 7 ep.     -1.0 ps, 1 ep.
Leaves split, buffers moved    31, 0               5, 0                0, 1
Cells resized for setup        172                 36                  81
Hold buffers                   65                  45                  2
Repaired, estimated            +0.1 ps, hold       +0.1 ps, hold       +8.0 ps, hold
                               +10.8 ps            -1.2 ps             -1.0 ps
Nets routed                    2,416               432                 388
Detailed route                 12.5 min, 26.8 GB   6.9 min, 23.1 GB    6.2 min, 21.4 GB
=============================  ==================  ==================  ==================

The hold repair of passes 2 and 3 stopped with RSZ-0064 on one endpoint,
``u_fb_port.cd_data_q[31]``, at -1.0 ps. The rule check then found 851
pairs on 1,245 nets (680 corner spacing, 134 end-of-line keep-out, 31
end-of-line spacing, 6 metal spacing) and 381 markers of one net. Their
route took 15.5 minutes at 24.8 GB, and its violations by iteration were
3,429, 1,006, 869, 52, 12, 7 and 0. A second check found 581 pairs on 806
nets. None of them was at the place or between the nets of a first-round
pair, and each joined a net routed in that round with a held one, so the
router's blind spot against held wiring makes new pairs at about two
thirds of the rate at which it removes them. The second round's route
was ended by the kernel for memory, beside the trial below. The committed
flow runs one round, which is the database that was finished.

The finishing step's report of fix-5 reads -31.4 ps of setup at SS (13
endpoints, TNS -233.6 ps) and -4.6 ps of hold at FF (5 endpoints), both
worse than fix-4. The third pass reached +8.0 ps on estimated wires, and
its reroute and the rule check's reroute of 1,245 nets lost the rest.
Neither loss was measured on its own.

Two trials routed the pairs without holding the other nets. The router
routes again every net that has a guide, so the other nets lost their
guides and kept their wires as regular wiring, which the router then
reads as its own and checks against every rule (flow/route_repair.tcl,
``make fix-repair``). With no guide at all it stops (DRT-0626).

- On fix-4's database, 71 nets of the sign-off list at x < 40 um, 3
  threads: iteration 0 ended with 1,839 violations, about the markers
  that the rule check finds on the whole die, and was stopped in
  iteration 1.
- On fix-5 after the first round, the 806 nets of the second check, 12
  threads: iteration 0 took 45 minutes over the whole die and ended with
  3,972 violations; iteration 1 had covered 30% of the die when it was
  stopped to give its memory to the sign-off run and the ECO routes.

Whether its repair iterations clear the pairs is not known.

8 Run fix-6: threshold-voltage swaps on the cleaned routing
============================================================

Each reroute of the fix stage loses setup that its repair reached on
estimated wires, and fix-5 ended at -31.4 ps of setup at SS and -6.0 ps
of hold at FF in its sign-off run. A swap between a cell's RVT, LVT and
SLVT twins keeps the outline and the pin shapes, so it needs no wire and
leaves the extraction valid. The fix stage now ends with
flow/vt_swap.tcl on the extraction of its cleaned routing:

- setup is repaired with the resizer's swap move alone
  (``repair_timing -sequence vt_swap``) to a margin of 5 ps;
- each hold miss at FF under 3 ps gets one cell of its data path swapped
  to the slower twin, from the endpoint back, where the cell's setup
  slack keeps 35 ps;
- the script stops if a cell moved, was added or removed, or changed to
  a master of another outline or other pins.

The resizer's swap move marks the cell's nets for an incremental global
route. Without a global route in the session its first swap ended in a
segmentation fault in the global router (two trials), so the script runs
one first and then sets the parasitics' source to the extraction.

The resizer's swaps also took the wires off the nets of every cell that
they swapped. The first sign-off run of fix-6 stopped in LVS with 62 open
nets, each on a cell that the setup repair had swapped, while the nets of
the hold swaps, made with ``replace_cell``, kept their wires. The session
therefore writes only its list of swaps, and flow/vt_apply.tcl makes them
on the start database with odb's ``swapMaster``, comparing every net's
wire before and after. The figures below are those of the second run.
The check was seen to fail on two bad inputs: a swap of ``_090182_`` from
INVx1 to INVx3 (another outline) and a copy of the script that destroys
the wire of ``net703`` after the swaps ("1 nets lost or changed their
wires"). On fix-6 it swapped 30 cells and found all 102,648 wires
unchanged.

Run fix-6 is this step on fix-5's cleaned routing (``make fix-vt``, 12
threads): about 7 minutes for the extraction, the swaps and their
application, and 7.5 for the finishing steps. The flow's figures on
the extraction, before and after:

=============================  ==================  ==================
Figure (OpenROAD, extracted)   fix-5               fix-6
=============================  ==================  ==================
Setup at SS                    -31.4 ps, 13 ep.    +4.3 ps
Setup TNS at SS                -233.6 ps           0
Hold at SS                     +10.4 ps            +19.0 ps
Hold at FF                     -4.6 ps, 5 ep.      +3.1 ps
Cells swapped                  -                   20 to a faster twin,
                                                   10 to a slower one
=============================  ==================  ==================

The setup swaps stopped 0.7 ps short of the margin (RSZ-0062, no further
swap gained) on the worst path, ``u_tracker.snoop_cmd_valid`` to
``u_tracker.mem_cmd_ptr[1]``. The hold swaps took
two rounds. Sign-off's hold at FF read 1.4 ps worse than the flow's on
fix-5 (-6.0 against -4.6 ps), and its setup the same.

A second round of the rule check ran on fix-5 first (trial fix-5b). It
found 744 markers and routed the 806 nets of their pairs again. Its router iterations took
26.6, 21.4, 23.3, 5.6 and 4.5 minutes with 2,330, 1,178, 1,072, 226 and
66 violations left, then 9 twice, and the kernel ended it for memory in
the eighth iteration (the router's stubborn-tile pass) at 47.7 GB, with
nothing else of size running. The committed flow keeps one round, and
fix-6 starts from fix-5's first round.
