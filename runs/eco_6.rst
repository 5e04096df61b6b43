.. ============================================================================
.. eco_6.rst  Revision B sized ahead of its route, run eco-11
.. ============================================================================

=====================================================
Run eco-11: revision B sized ahead of its route
=====================================================

1 Cause
=======

In run eco-10 the whole-netlist route of revision B ended with no router
violation, but it raised the load of some long nets above that of ECO
1's route, and three drivers went over the slew limit at SS. The slew
step resized them and routed their 13 nets again with every other net
held. The router does not check corner spacing against held wiring, and
sign-off found 8 routing-rule markers and 1 DRC marker at those nets
(signoff_8.rst, section 2). Between two whole-netlist routes ``net909``
rose from 35.3 to 40.9 fF, or 16%.

2 Method
========

flow/slew_fix.tcl has a second stage, ``pre``, that runs on the ECO's
placed database (``5_2_eco_grt``) ahead of the whole-netlist route. It
reads the extraction of the database that the ECO started from, sets the
design's slew limit to the library's 320 ps less ``SLEW_PRE_MARGIN`` (20%,
so 256 ps), and gives each driver of a pin over that limit the smallest
cell of its function that brings every load under it, with the same
slack rules and locked placement as the stage after the route. No wire is
laid, and the database goes to the route as ``5_3_slew_pre``. Nets that
the ECO made have no extraction there and are timed with their pins'
load alone. The stage runs in ``make eco2-route`` and ``make
eco2-alone-route``. ECO 1 keeps the flow of its signed-off run eco-10.

The slew report's reader moved to flow/slew_report.tcl, and
tests/flow/slew_report_test.tcl (``make flow-tests``, in CI) reads a good
report and three bad lines with tclsh. Each bad line stops the reader. A
copy of the reader without the stop passed all three, and the test
failed on it.

The first try of the run stopped at the stage's start with STA-0341
("incomplete command at end of file"), because slew_fix.tcl was edited
while the flow read it; OpenSTA's ``source`` reads a script as it runs.
The target was started again on the finished file.

3 Revision B
============

ECO 2 ran on ECO 1's final database of eco-10 (``eco1/5_route``, after
ECO 1's slew step), added its 61 cells and moved no existing cell. On
ECO 1's final extraction, 175 pins were within 20% of the slew limit. The
pre stage resized 38 drivers: 27 to a faster flavour of the same size
and 11 to a larger size. The placer moved them 0.6 um in all. Twelve pins
stay over 256 ps, because no equivalent cell of their drivers meets it:
``_134796_/B`` at 299.1 ps behind ``place21354`` (``BUFx4f_ASAP7_75t_SL``)
and 11 loads of ``wire27489`` (``BUFx12f_ASAP7_75t_SL``) at 259 to 265 ps.

Reroute_prep removed 102,608 wires of 102,758 signal nets. Global routing
had no overflow (M2 51.6%, M3 50.4%, 1,351,580 um). The detailed route
took 70.9 minutes on 12 threads at a peak of 27.4 GB (28.1 GB for the
step) beside ECO 2 alone's first steps. The following table gives its
violations after each iteration.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          38,944      18.6
1          4,890       20.2
2          3,682       18.1
3          82          9.3
4          8           0.5
5          8           0.1
6          0           4.1
=========  ==========  =======

The routed design has 1,144,306 um of signal wire and 1,125,843 vias. On
the flow's extraction at SS setup started at -5.5 ps (4 endpoints, -8.7
ps in all) and hold at FF at +3.2 ps. The resizer's only data-path swap
took the hold buffer ``hold25953`` to a cell of another layout again, and
it was undone. Five capture registers of the tracker's entry state went to
their SLVT twins (``u_tracker.g_entry[9].state_q[0]`` -5.5 to +2.3 ps),
seven cells were swapped in all and none moved. The slew step then found
no pin over the limit, so no net was routed with others held. The flow
ends at +1.4 ps setup at SS and +3.2 ps hold at FF. The whole target took
92.6 minutes.

4 Own checks and views
======================

On B's final database the scan shift simulation passed (17,720 flops on 16
chains, 1,702 shift cycles, tests/scan/check_scan_shift.py, 221 s), and
the SLVT share is 11.48% of 101,111 cells (tests/check_vt.py). Run views-6
wrote B's views from this database in 6.1 minutes beside ECO 2 alone's
route and passed its end check. ``make views-check VIEWS_NAME=b`` fails as
on A's views (runs/views_1.rst, section 10): setup -43.6 ps at SS and hold
-21.5 ps at FF against flat timing, and the FF model written beside the
slow corner is rejected.

5 ECO 2 alone
=============

``make eco2-alone-route`` started when B's route had ended and ran beside
B's last steps and views. ECO 2 added its 61 cells to revision A's
database of fix-7 and moved no existing cell. On fix-7's final
extraction 276 pins were within 20% of the slew limit. The pre stage
resized 63 drivers, 48 to a faster flavour and 15 to a larger size, and
the placer moved them 0.1 um in all. Sixty-nine pins stay over 256 ps, at
most 294.9 ps, behind ``place16813`` (``BUFx10_ASAP7_75t_L``) and
``place22590`` (``BUFx6f_ASAP7_75t_L``), for which no equivalent cell
meets it.

Reroute_prep removed 102,605 wires of 102,755 signal nets and 30,764
access points. Global routing had no overflow (M2 51.8%, M3 50.4%,
1,349,480 um). The detailed route took 75.5 minutes on 12 threads and
ended with 0 violations after 38,566, 4,527, 3,541, 99, 13 and 19 in its
first six iterations. Its peak was 27.4 GB until the last iteration, which
reached 39.0 GB (39.9 GB for the step). The routed design has 1,142,287 um
of signal wire and 1,125,048 vias.

On the flow's extraction, setup at SS started at -5.2 ps (4 endpoints)
and hold at FF at -8.2 ps (10 endpoints, -31.7 ps in all). The swaps took
setup to +5.3 ps and hold to -1.5 ps, with 12 of their 25 cells slowed
for hold. Five of those were clock buffers (``delaybuf_4_clk`` and four
buffers of the fabric port's ``u_w_low_gate`` branch). The hold step
takes the cells of a path from its pins, which run from the endpoint back
past the launch register up its clock path, and ``VT_CLOCK_BUFFERS=0``
had held back only the setup step. The slew step found no pin over the
limit. The whole target took 95 minutes.

vt_swap.tcl now leaves out every cell that drives a clock net when
``VT_CLOCK_BUFFERS=0``. ECO 1 and B slowed no clock cell for hold (their
swap lists were read against their start databases), so their databases
do not change. Revision A runs with ``VT_CLOCK_BUFFERS=1`` and does not
change either. ``make eco-vt-NAME`` now takes the variant's 5_route again
from its reroute variant, because the swaps write 5_route. On ECO 2 alone's
eco-11 route the fixed step swaps 20 cells, 7 of them for hold and none on
the clock tree, and leaves hold at FF at -5.1 ps (7 endpoints, -17.8 ps in
all). Six of the misses end at the fabric port's write row data
(``u_fb_port.w_row_data[103]`` at -5.1 ps, and 104, 110, 112, 122 and
98), which the five clock buffer swaps had mended, and one is the
input path from ``fb_cddata[0]`` (-1.5 ps).

The hold step now also tries the launch register's slower twin, which
delays every path from that register. It comes before the path's data
cells, and after its clock buffers where those may be swapped. A rerun
of the step on the start databases of fix-7 (``VT_CLOCK_BUFFERS=1``) and
of ECO 1 in eco-10 gave swap lists equal to theirs. On ECO 2 alone's
route (``make eco-vt-eco2_alone``, 13 minutes) the step swaps 27 cells,
14 of them for hold, none on the clock tree, and leaves hold at FF at
-1.5 ps on one endpoint, the input path from ``fb_cddata[0]``. Its two
buffers (``input652`` and ``place22848``) are already RVT, the slowest
flavour, and the path has no launch register.

6 Weaknesses
============

- The pre stage leaves a driver unchanged when no equivalent cell meets
  the reduced limit, although a larger one would lower the slew. Such a
  pin can still go over 320 ps in the route, and the stage after the
  route would then route a net with others held.
- ECO 1 was not routed again with the pre stage. Its signed-off route of
  eco-10 had one slew miss, fixed by a held route of three nets that left
  no marker.
- The setup margin at SS on the flow's extraction is +1.4 ps.
- Hold misses that a new route leaves in an ECO can only be mended by
  slower data-path cells, since the clock tree is frozen. Hold repair
  ahead of the route, with a margin as for slew, has not been written.
