.. ============================================================================
.. gates_1.rst  Trial of early clock-gate enables to global route
.. ============================================================================

==========================================================
Run gates-1: clock-gate enables from registers, trial
==========================================================

1 Change
========

The sign-off run of signoff-2 failed setup first on the enables of four
kinds of clock gate (signoff_2.rst, section 6). Each gate's clock pin
arrives 150 to 200 ps before the registers behind it, so an enable that
comes through the allocation or arbitration logic misses its check. An RTL
change, kept out of the frozen RTL until it pays off, gave each of them an
enable from registers that is a superset of the old one:

=====================================  ===============================  ==========================================
Gate                                   Old enable                       Trial enable
=====================================  ===============================  ==========================================
Tracker entry fields                   the entry's allocation grant     entry free and the entry below it taken
Data-buffer strobe store               clear or W row hit on the line   registered clear or W request for the line
Directory bank pending row             commit or clearing               compare-stage lookup or clearing
Tracker R command                      response loaded for the port     port able to take a command
=====================================  ===============================  ==========================================

The twelve bench runs and the four-state check passed on it, and two new
assertions, that each field and strobe gate opens whenever its old enable
would, held in every run. With the field gate made to open only when the
entry below is free, the tracker's assertion failed in the bench runs, as
it should. Synthesis gave 91,709 cells (235 fewer). The run
used the flow of commit e45d454, the widened M8 and M9 included, on 8
threads from a clean build folder to global route.

2 Result
========

The following table compares the run with signoff-2 at the same stages,
in the flow's mode at SS.

===================================  ====================  ====================
Figure                               signoff-2             gates-1
===================================  ====================  ====================
Placed WNS (ideal clocks)            -13.4 ps              -37.4 ps
Mean ``clk`` register arrival        437.2 ps              483.0 ps
Gate delay buffers on ``clk``        157                   100
Setup after the tree, before repair  -198.8 ps             -217.0 ps
TNS after the tree                   -43,178 ps            -263,407 ps
Hold buffers                         12,339                12,497
Global route                         31.2%, no overflow    31.5%, no overflow
Setup at global route                -263.1 ps             -254.7 ps
TNS at global route                  -208,074 ps           -457,285 ps
Failing endpoints at global route    4,063                 5,741
Hold at FF at global route           -40.0 ps (93)         -13.5 ps (28)
===================================  ====================  ====================

The four gate kinds left the list of failing endpoints, as intended: at
signoff-2 the field gates were worst at -199.4 ps after the tree and the
strobe, pending and R gates at -131 to -140 ps. Every register group
behind the gates lost 35 to 60 ps instead. The tracker's line registers
went from -59.8 to -93.7 ps and the strobe store from -39.2 ps (284
endpoints) to -96.7 ps (1,437). The worst endpoint is now the snoop
command's gate, ``u_tracker.u_snoop_gate``, whose enable comes from the
memory interface's queue (1,440 ps of arrival).

The tree of this run is 46 ps deeper on ``clk``, with fewer delay buffers
on the gated branches, so the launching registers are clocked later
against the gated ones (``u_mem_if.queue_tail_q`` at 516 ps). Whether that
comes from the RTL change or from the tree builder's response to a
different placement was not separated: both runs would need the same
placement, which the change does not allow.

3 Decision
==========

The trial RTL is not merged. The next step is to hold the tree of the
gated branches to the free registers' arrival in cts_post.tcl whatever the
enable, and to compare both RTL versions on it at the clock-tree stage.
