.. ============================================================================
.. ir_1.rst  Static IR drop with the feeds on the strap crossings
.. ============================================================================

=====================================================
Run ir-1: feed points on the M8-M9 crossings
=====================================================

1 Cause
=======

The sign-off run of signoff-2 failed static IR drop on both rails::

    drop/VDD: 5.1204 % (at most 3), 35.8 mV at u_databuf.u_ram1.u_macro (232.718, 18.048)
    drop/VSS: 3.0079 %

The drop map looked like a gradient from west to east, which feeds every
40 um cannot make by themselves. The feeds, the M8 and M9 straps and their
vias were drawn over the map. Every feed point stood on an M9 strap midway
between two M8 straps of its rail (feeds at y = 20, 60 and so on, VDD M8
straps at 17.3 to 18.9 and 27.3 to 28.9 um), so its whole current ran
along several micrometres of M9 before the first via down. The feed at
(231.4, 20) carried 14 mA. The twelve SRAMs draw most of the block's power
and all of them lie east of x = 68 um, so the eastern feeds carried five
to seven times the current of the western ones and the map followed the
macros.

The vias from M7 to M9 stand at every crossing, over the SRAM rows too
(500 and 120 on VDD), and the last VDD column at x = 231.4 um was not the
cause.

2 Fix
=====

flow/power_sources.tcl now puts each feed point where an M8 and an M9
strap of its own rail cross, every 40 um from the M8 strap nearest half a
pitch above the core edge, and stops with an error where no crossing
exists. The M8 pitch must divide 40 um, which pdn.tcl says. The grid of
commit e45d454 stays as it is. signoff/power_sources.toml was written
again by the flow's grid step (60 VDD and 70 VSS points).

3 Result
========

Both rows were measured by the sign-off command's ``ir`` item. The second
ran on the final database of signoff-2 with its M8 and M9 rebuilt by the
current pdn.tcl, not on a new run of the flow.

=================================  ==============  ==============
Grid and feeds                     VDD drop        VSS drop
=================================  ==============  ==============
signoff-2, feeds between straps    5.12%           3.01%
e45d454 grid, feeds on crossings   1.72%           1.79%
=================================  ==============  ==============

The worst points are now 12.0 mV at ``u_ram0`` and 12.5 mV at ``u_ram1``.
runs/ir_vdd_feeds.png shows the VDD drop with the feeds and straps drawn
over it. The SRAM powers in the check are the typical-only models'
(8.55 and 8.05 mW per macro), so both figures are estimates. A full run
of the flow with this grid, and its DRC, have not been made yet.
