.. ============================================================================
.. eco_7.rst  ECO 2 alone with hold repaired ahead of its route, run eco-12
.. ============================================================================

=================================================================
Run eco-12: ECO 2 alone with hold repaired ahead of its route
=================================================================

1 Cause
=======

In run eco-11 ECO 2 alone (revision B without ECO 1) routed with no
violation, but hold at FF missed by 3.1 ps in sign-off (-1.5 ps on the
flow's extraction) from the input ``fb_cddata[0]`` to
``u_fb_port.cd_data_q[0]`` (eco_6.rst, section 5; signoff_9.rst,
section 2). Timing the same path on the placed ECO with revision A's
extraction, and on the routed ECO with its own, shows where the slack
went:

==============================================  ==========  ==========
Item on the path, FF                            Placed, ps  Routed, ps
==============================================  ==========  ==========
Data arrival at ``cd_data_q[0]/D``              292.91      296.38
Leaf ``clkbuf_4_2__f_u_fb_port.cd_pin_clk``     39.54       52.79
Capture clock at the register                   273.48      287.26
Hold slack                                      +8.29       -1.45
==============================================  ==========  ==========

The route of the whole netlist lays the clock nets anew too, and the leaf
net of the fabric port's ``cd_pin_clk`` branch came out 13 ps slower,
while the data path gained 3.5 ps. The data path's two buffers were
already at RVT, the slowest flavour, the path starts at a port, and an
ECO keeps its clock tree, so the swaps after the route could not mend
it. The ECO adds no cell after its route, because a route of a few nets
with the others held leaves corner-spacing markers (eco_4.rst).

Over every hold endpoint at FF, the largest loss from the placed estimate
to the routed extraction among those that end under 10 ps was the 9.7 ps
of this path. Others of the fabric port's write path lost 7 to 8.5 ps
(``w_row_data[103]`` +9.47 to +1.89 ps). The flow's extraction read
1.7 ps more hold slack than sign-off on this path.

2 Method
========

flow/hold_pre.tcl runs in ``make eco2-alone-route`` after the slew sizing
ahead of the route (``5_3_slew_pre``) and writes ``5_3_hold_pre``, which
the route of the whole netlist takes. It reads revision A's final
extraction, as the sizing does. Nets that the ECO made have no extraction
there and are timed with their pins' load alone.

- ``repair_timing -hold`` puts delay cells in to ``HOLD_PRE_MARGIN`` (13
  ps) at both corners with a setup margin of 0. The margin is the 9.7 ps
  loss above, the 1.7 ps between the flow and sign-off, and 1.6 ps more.
- repair_timing puts its cells at the driver. It leaves an endpoint whose
  driver sends a long wire to it, since a delay cell there would break the
  slew limit (the input buffers of ``fb_cddata`` and ``fb_wstrb`` send
  about 160 um). Each endpoint still under the margin gets a delay cell at
  its own pin (``insert_buffer -load_pins``). It gets the smallest of
  ``HB1xp67`` to ``HB4xp67`` (RVT) that brings its hold to the margin at
  both corners without lowering the worst setup slack below min(0, its
  value), or else the largest. The nets that the cell splits lose their
  extraction and are timed without wire, so the choice errs towards more
  delay. The paths concerned have over 200 ps of setup slack at SS.
- The new cells are legalized with every other cell locked, and the step
  fails if a locked cell moved. That legalization is now the procedure
  ``place_only`` in flow/place_only.tcl, which slew_fix.tcl uses too. On
  eco-11's placed database the sizing stage with it wrote the same log,
  line for line, as before.

ECO 1 and revision B keep the flows of their signed-off runs (eco-10,
eco-11), without this step.

A trial on eco-11's placed ECO 2 alone showed that
``sta::with_output_to_variable`` runs its body in a scope of its own: the
first form of the endpoint count read no variable there and counted
nothing. The command is now written out with its values, and a line with
a slack that the reader does not parse stops the step.

3 ECO 2 alone
=============

``make eco2-alone-route`` ran alone on the machine. ECO 2 added its 61
cells to revision A's database of fix-7 and moved no existing cell. The
sizing ahead of the route gave eco-11's result: 276 pins within 20% of the
slew limit, 63 drivers resized, 69 pins left over 256 ps (at most 294.9
ps).

On revision A's extraction, 45 endpoints had hold under 13 ps at FF, the
worst +4.71 ps (``u_cl_port.w_row_data[61]``), and none at SS. Setup at SS
stood at +5.10 ps. repair_timing put in 38 ``HB4xp67_ASAP7_75t_R`` and
stopped with RSZ-0064 at ``u_fb_port.w_strb_q[2]`` (+5.03 ps). The
following table gives the six endpoints that then took a cell at their
pin.

=====================================  ===========  ==============  ===========
Endpoint                               Before, ps   Cell            After, ps
=====================================  ===========  ==============  ===========
``u_fb_port.w_strb_q[2]/D``            5.03         ``HB3xp67_R``   21.44
``u_fb_port.cd_data_q[14]/D``          6.29         ``HB2xp67_R``   16.75
``u_fb_port.cd_data_q[0]/D``           8.29         ``HB3xp67_R``   16.35
``u_fb_port.w_data_q[42]/D``           9.41         ``HB2xp67_R``   15.42
``u_fb_port.w_strb_q[3]/D``            11.82        ``HB2xp67_R``   13.08
``u_fb_port.cd_data_q[15]/D``          12.64        ``HB3xp67_R``   21.60
=====================================  ===========  ==============  ===========

After the step no endpoint was under 13 ps at either corner on that
estimate, and setup at SS stayed at +5.10 ps. The placer moved the 44 new
cells 14.4 um in all, at most 3.1 um. The step took 2 minutes.

Reroute_prep removed 102,605 wires of 102,799 signal nets and 30,764
access points. Global routing had no overflow (M2 51.7%, M3 50.3%,
1,348,604 um). The detailed route took 71.8 minutes on 12 threads and
ended with 0 violations. Its peak was 28.4 GB (29.1 GB for the step),
against 39.9 GB in eco-11. The following table gives the violations after
each iteration.

=========  ==========
Iteration  Violations
=========  ==========
0          38,062
1          4,544
2          3,711
3          71
4          7
5          6
6          6
7          0
=========  ==========

The routed design has 1,141,409 um of signal wire and 1,126,651 vias.

On the flow's extraction, setup at SS started at -0.6 ps (1 endpoint) and
hold at FF at +5.6 ps, with no hold miss. The swaps took 17 cells to
their SLVT twin for setup, two of them capture registers in the step on
the clock path (``u_tracker.wake_out_ptr[2]`` and
``u_tracker.g_entry[3].state_q[0]``), none for hold and no clock buffer;
one swap that repair_timing made to another layout (``hold25953``,
revision A's delay cell, to a buffer) was undone. They left setup at +6.5
ps and hold at +5.6 ps at FF (+16.8 ps at SS). The slew step found no pin over the
limit. The whole target took 94.5 minutes.

4 Sign-off
==========

The whole sign-off run (signoff_10.rst) passes 28 groups. Hold at FF is
+4.0 ps (``fb_cddata[31]`` to ``u_fb_port.cd_data_q[31]``, not one of the
repaired endpoints) and setup at SS +7.0 ps; frozen, routing (0 markers)
and DRC (0 markers in the sample) pass. The ``rtl`` group fails in the
whole run, after a course of the check unlike its passing runs, and
passes 7 of 7 items when run alone on the same database; it stands in
signoff/pending with a reason starting 'tool:'.

5 Weaknesses
============

- The margin of 13 ps rests on one route's shifts (eco-11). A new route
  lays the clock leaves anew, and a shift larger than the margin would
  show only after the route.
- The pin-side cells are chosen on nets timed without wire, so they
  overshoot (+13 to +21.6 ps on the estimate, against 13).
- Revision B and ECO 1 were not routed again with this step. Their
  signed-off hold margins at FF are +1.2 and +1.4 ps.
