.. ============================================================================
.. int_2.rst  Registered ID checks and repair after the tree
.. ============================================================================

=========================================================
Run int-2: registered ID checks and repair after the tree
=========================================================

1 Run
=====

Run int-2 took the RTL and flow of commit 6b667fb from synthesis through
placement, the clock trees and global routing on 6 to 8 threads, and then
into detailed routing on 11 threads. Against run int-1 it changes three
RTL paths and two flow settings, each taken from int-1's failing
endpoints after the tree, grouped by startpoint:

======================================  =========  =========  =============================
Startpoint group (int-1, after tree)    Endpoints  Worst      Cause
======================================  =========  =========  =============================
``u_cl_port.aw_id_busy_q``              2,771      -135.3 ps  ID check, pass select, line mux
``g_bank[*].s2_use_pending``            412        -136.1 ps  bypass mux ahead of the parity tree
``u_tracker.g_entry[*].state_q``        208        -131.0 ps  round robin into the search gate
``u_mem_if.rd_tag_q``                   1          -143.6 ps  chain end 398 ps from ``scan_out[14]``
======================================  =========  =========  =============================

The fixes are:

- The ports' ID checks are computed against the next ID and the next
  table and registered (review row V-5). The bench's cycle counts are
  unchanged, and an assertion compares every registered check with the
  check against the current table.
- Each directory way is decoded from the macro row and from the pending
  row side by side, and the bypass select picks the result.
- The wake and search gates open for any entry in their state while
  their output register is free.
- Setup is repaired after the tree, before hold, for at most 150
  iterations. A trial of the same repair on int-1's tree reached -68.6 ps
  in 30 iterations and -56.4 ps in 370, at about 12 to 18 s an iteration,
  so the RTL paths above were left for the RTL.
- Synthesis runs with ``-nordff`` (90,009 cells against 90,734), so that
  no read pointer is copied into a flop with a generated name.

2 Result
========

The following table gives int-2 against int-1 at each stage, in the
``func`` mode at SS unless stated.

=======================================  ====================  ====================
Figure                                   int-1                 int-2
=======================================  ====================  ====================
Cells at synthesis                       90,734                90,009
Placed WNS, TNS (ideal clocks)           -13.2 ps, -267 ps     -3.9 ps, -8 ps
Setup after the tree, before repair      -143.6 ps, -285.5 ns  -158.7 ps, -64.6 ns
Failing endpoints before repair          4,324                 2,403
Setup after repair                       not run               -0.5 ps, -0.5 ps
Hold after repair, SS and FF             +16.7 ps, +11.0 ps    -21.5 ps, -20.1 ps
Hold delay cells                         4,143                 4,090
Clock-tree stage                         15 min                20 min
Global route usage, overflow             32.0%, 0              32.1%, 0
Global route wire                        1,360,957 um          1,348,093 um
Setup at global route, TNS               -169.8 ps, -432 ns    -88.0 ps, -15.4 ns
Hold at FF at global route               -6.3 ps (6)           -25.1 ps (2)
=======================================  ====================  ====================

The setup repair after the tree took 220 s for 150 iterations (the first
80 took the worst path from -158.7 to -26.0 ps), and hold repair 322 s.
Before repair the worst path was ``scan_out[14]``, whose chain still ends
398 ps of wire from its port; the repair buffers it.

The two hold misses are the fabric port's ``fb_awid[3]`` and
``fb_awid[5]`` into ``u_fb_port.aw_id_q`` (-21.5 ps at SS). The same pins
now also feed the registered ID check of the input register, whose setup
is tight, and the repair left them.

At global route the worst paths are the data buffer's
``write_row_q`` into ``u_ram3.wmask_in`` (-88.0 ps, 16 endpoints; the
SRAMs are clocked 100 ps ahead of the registers), then state_q into
``u_tracker.lookup`` (-77.4 ps) and the fabric write order pointer into
``w_beat_q`` (-64.3 ps). The 88 ps shift from the tree to global route
compares with 26 ps in int-1. Global route is not repaired in the flow,
so these are left to the fix stage on the routed database.

The congestion map at global route (congestion_int2.png) keeps the hot
area over the tracker, south-west of the directory row, with no global
cell over capacity and M2 and M3 at 51% and 50% usage.

3 Next
======

- Route to the router's end and extract (section 4, when run).
- Run the fix stage on the routed database with setup repair added
  (flow/eco.tcl), for the SRAM write-mask paths and the two hold misses.
- End chain 14 at a flop near its port.
