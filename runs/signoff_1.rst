.. ============================================================================
.. signoff_1.rst  Clock trees, global route and the first sign-off run
.. ============================================================================

==================================================
Run signoff-1: clock trees, global route, sign-off
==================================================

1 Run
=====

The placed database of commit 0e8b338 (before the hazard-check fix) was
taken through the clock trees, global routing and detailed routing with 7
threads, using the hooks flow/cts_pre.tcl, cts_post.tcl, route_post.tcl,
final_pre.tcl and final_post.tcl. Three settings were given on the command
line for this pass only and are not part of the flow: ``TNS_END_PERCENT=5``
and ``SKIP_LAST_GASP=1`` at the tree, ``SETUP_SLACK_MARGIN=-1000`` (no setup
repair after the tree, which moved one endpoint at a time) and
``SKIP_INCREMENTAL_REPAIR=1`` at global route (its hold repair had not
finished after 26 minutes).

2 Clock trees
=============

Each clock port has its own tree of LVT ``BUFx12`` buffers, with clock wires
estimated on M5. The sixteen SRAM clock pins are taken off the net before
the tree is built and are then driven by a copy of the nearest ungated leaf
buffer of the ``clk`` register tree. The ``mem_clk`` and ``cfg_clk`` roots
are delayed until their mean register arrival is within about 10 ps of
``clk``'s. The following table gives the mean arrivals.

=========  =================  ================
Clock      SS (ps)            FF (ps)
=========  =================  ================
clk        438.0              261.7
mem_clk    438.1              269.6
cfg_clk    446.7              266.8
=========  =================  ================

Registers behind clock gates arrive earlier than free ones (365 to 452 ps
at SS), and the clock pins of the gates themselves 190 to 250 ps early, so
most of the worst setup endpoints after the tree are clock-gate enables.
The tree stage inserted 17,795 hold buffers, mostly at the SRAM inputs and
on the scan paths.

3 Figures
=========

The following table gives the flow's own figures in ``func`` with
estimated parasitics.

====================  ========  ==========================  ===========  =========
Stage                 Time      Setup SS, WNS / TNS (ps)    Hold SS/FF   Memory
====================  ========  ==========================  ===========  =========
placement             22 min    -609.2 / -1,280,698         -10.0        2.2 GB
clock tree            13:43     -777.2 / -1,679,882         -42.6/-55.8  2.6 GB
global route          7:28      -838.5 / -1,914,077         -44.8/-60.5  3.8 GB
detailed route        stopped   --                          --           42.7 GB
====================  ========  ==========================  ===========  =========

Global routing ended with no overflow (usage 28.7%, M2 41.2%). The first
iteration of detailed routing took 38:39 and left 42,532 violations, most
of them on M2::

    eolKeepOut 13,056   Recheck 5,098   Short 4,136   EOL 2,461

The second iteration stood at 32,478 violations when it was stopped at
42.7 GB, with 4.7 GB of the machine left. The flow was then finished
without detailed routing to give a GDS, so the final database has no
signal wires.

4 Sign-off run
==============

``signoff run`` on that database passed lock, design, bench, coverage
(99.7% of lines, 98.9% of branches), mutants (86.7%), size, placement,
macros, grid, drc (stock-block rule classes only) and goals. Routing, LVS,
parasitics and corners fail on the open nets, and the timing groups did
not run for want of parasitics. The netlist groups (gate simulation,
equivalence, structure, crossings, power and IR) did not run, because the
scan stitcher of that placement gave 440 scan-enable buffers the names of
their nets, so the written netlist was illegal. The stitcher now names the
nets apart. Each miss stands in signoff/pending.

5 Next
======

The hazard-check fix removes most of the repair buffers that the tree and
global route added. Hold buffers at the SRAM inputs and the gated-versus-free
skew are the next causes to remove before routing, and M2 needs a higher
global-route adjustment. Detailed routing needs either fewer threads for
its memory or a smaller netlist. The feed points of the plan (M9 straps
every 40 um) are written by flow/power_sources.tcl but are not yet given to
the IR check under ``[power]``.
