.. ============================================================================
.. cts_3.rst  Clock-tree trials: gate taps, chain order and hold margin
.. ============================================================================

==============================================================
Runs cts-3, cts-4a and cts-4b: clock trees and hold repair
==============================================================

1 Changes tried
===============

The clock-tree stage of signoff-2 took 67 minutes, 50 of them in hold
repair, which inserted 12,339 delay cells, most of them on scan-in pins.
The chains are stitched by position at global placement, so a Q-to-SI pair
often straddles two leaves or gate branches with tens of picoseconds of
skew. Five changes were tried in flow/cts_post.tcl, hold_repair.tcl,
scan_stitch.tcl and config.mk:

- Each clock gate hangs on a tap buffer beside the tree buffer whose
  arrival, less the gate's own delay to its registers, meets the free
  registers' mean, in place of the strings of delay buffers at its clock
  pin.
- After the tree, each chain is ordered again leaf by leaf, keeping its
  own flops and so its domain, and ending near its scan output.
- A free register that a port drives and that is clocked more than 30 ps
  from its clock's mean moves onto a leaf near the mean.
- The hold margin is derived from the shift of hold slack at FF between
  the placement estimate and extraction of signoff-2 (the table in
  config.mk), 16 ps, and scan inputs fed from their own leaf, whose slack
  moved by at most 6.3 ps, are repaired to 7 ps.
- Leaves hold at most 12 registers within 30 um, and the scan-enable tree
  is sized by the load of its pins, clock-gate SE pins included.

2 Results
=========

Run cts-3 took the placed database of signoff-2 (the RTL before the
register-driven gate enables). Runs cts-4a and cts-4b took one placed
database of the current RTL (run4 in the build cache, density 0.50 with
padding). cts-4a used the scripts of signoff-2 with hold repair switched
off, cts-4b all five changes. Figures are in the flow's mode at SS with
placement parasitics.

=========================================  ===========  ===========  ===========  ===========
Figure                                     signoff-2    cts-3        cts-4a       cts-4b
=========================================  ===========  ===========  ===========  ===========
Setup after the tree, before setup repair  -198.8 ps    -291.6 ps    -93.5 ps     -163.6 ps
Setup TNS                                  -49.8 ns     -299.4 ns    -81.1 ns     -277.7 ns
Failing setup endpoints                    2,334        not read     2,511        4,489
Worst gate branch against free registers   +36.8 ps     +60.6 ps     not read     73.2 ps
Hold delay cells                           12,339       4,883        no repair    5,747
Hold at FF after repair                    not read     +11.3 ps     no repair    +11.1 ps
Stage time                                 67 min       18 min       12 min       26 min
``u_mem_reset.first_stage`` to mem_clk     +66.7 ps     -16.5 ps     not read     moved
mean
=========================================  ===========  ===========  ===========  ===========

The tap buffers did not balance the gated branches. The delay of a long
tap was underestimated (66 ps taken against 34 ps predicted over 92 um),
so a gate's registers ranged from -42 to +61 ps against the free mean,
and setup after the tree fell by 70 to 90 ps in both trials. The worst
path of cts-4a runs from an AW skid register behind its slot gate,
clocked at 511 ps, to a tracker state register clocked at 411 ps, through
1,048 ps of logic: the ID check that selects the AW request, then the
hazard compare. At zero skew it would miss by 2 ps.

The chain order, the port-register move and the derived margin cut the
delay cells by a factor of 2.1 to 2.5, not the order of magnitude that was
aimed at. Most of the remaining cells sit on scan inputs across leaf
boundaries and on D pins, which the gate spread makes worse. The leaf
settings left 65 register clock pins over 60 ps at TT (66 before), on the
leaves of small gated branches such as the snoop slots. The scan-enable
tree was sized on the placed database of signoff-2 only, where no SE pin
was over 320 ps any more (worst 115 ps, 127 pins over before).

3 Decision
==========

The flow keeps the gate delay strings of signoff-2 and takes the other
four changes. The shift simulation passed on the cts-3 database, and a
check that every chain holds only flops of its own clock was added to it
and seen to fail on a wrong chain split. Setup repair after the tree
stays off until the gated branches are balanced. Run int-1 runs this
combination from placement.
