.. ============================================================================
.. fix_2.rst  Reroute of the changed nets with every other net held
.. ============================================================================

=============================================================
Runs fix-2 to fix-4: reroute of the changed nets, others held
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
