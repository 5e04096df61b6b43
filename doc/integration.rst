.. ============================================================================
.. integration.rst  SoC integration notes for rosefinch_ha
.. ============================================================================

===============================
rosefinch-ha integration notes
===============================

1 Instances
===========

The SoC contains two instances of ``rosefinch_ha``, one per DDR5
subchannel. Each instance is the home agent of the lines stored in its
subchannel. The SoC's address map must send every request for a line, from
either agent, to that line's instance, and each instance's memory interface
connects to the DRAM controller of its subchannel.

Each instance's directory covers the whole cache capacity of both agents
(specification, section 7), so any split of the address space between the
two instances is allowed. The snoops of both instances reach each agent
through the SoC interconnect, which must return every CR and CD transfer to
the instance that issued the snoop, in that instance's AC order.

The block is placed between the cluster interconnect and the DRAM
controller, with the ACE ports on its west edge, the memory interface on
its east edge, and the register port, interrupt, scan, clocks and resets on
its north edge.

2 Clocks
========

The three clocks come from one source, and the block is timed with them
aligned at its ports. The periods are given in the specification, section
2. The following table gives the phase of each clock at the boundary of the
block.

=============  ==============================================================
Port           Phase at the boundary
=============  ==============================================================
``clk``        reference
``mem_clk``    same frequency as ``clk``, rising edges aligned
``cfg_clk``    ``clk`` divided by two, rising edges aligned with every other
               rising edge of ``clk``
=============  ==============================================================

Every path between the domains is a single-cycle synchronous path, and the
block has no synchronizers. Skew between the clock ports at the boundary is
therefore not budgeted inside the block and must be held by the SoC's clock
tree. ``mem_clk`` is the DRAM controller's own clock, so the controller
side of the memory interface needs no crossing either.

In mode ``shift`` the SoC drives the 100 MHz tester clock onto all three
clock ports, bypassing the divider of ``cfg_clk``.

3 Resets
========

Each reset is synchronous and active low, and must be driven from a
register on its own clock, because the block times it as an ordinary input
with half a period of budget. The minimum lengths are given in the
specification, section 3.

``mem_rst_n`` must be the DRAM controller's own reset, so that both ends of
the memory channel reset together. A memory reset completes the cut
transactions with SLVERR and sets an interrupt status bit, and software
must treat the contents of memory as lost.

A core reset alone loses the directory. It is therefore allowed only while
both agents' caches are invalidated and their snoop channels are idle, or
when the agents are reset or flushed together with the block. An agent that
keeps a line across a core reset would never be snooped for it, and a snoop
response held during the reset would be taken as the answer to a new
snoop.

``cfg_rst_n`` may be asserted alone at any time. It clears the interrupt
enables, so software must enable the interrupt again after it.

4 Agents
========

The cluster's L2 and the fabric's coherent adapter must follow the rules
of the interface specification, section 10. They cover the holding of a
snoop response while a WriteBack or WriteClean of the same line waits on
AW, at most one write held by the AXI ID rule ahead of such a copyback,
answering such a snoop without passing dirty, one outstanding coherent
transaction per line, and full strobes on WriteBack and WriteClean. A
master that breaks the first rule loses dirty data when its write races a
snoop, and one that breaks the second can stop its own AW channel. The interrupt status bits for SLVERR responses show requests that
completed with an error, which includes every unsupported request.

5 Memory controller
===================

The DRAM controller must meet the rules of the interface specification,
section 5. It keeps requests to one line in order, which is why the block
needs no write response.

6 Scan
======

Each instance has 16 scan chains, which ``scan_in[15:0]`` and
``scan_out[15:0]`` connect to the SoC's test controller. No chain crosses a
clock domain. In mode ``shift``, ``scan_en`` is 1 and all three clock ports
carry the tester clock, with the port budgets of the specification,
section 4. The chain lengths are set at scan insertion.

7 Power
=======

The SoC's redistribution layer lands on the block's M9 straps every 40 um
in both directions, over the whole core. On the planned core of about
246 x 189 um this is about six columns by five rows of landing points per
supply net.

The IR-drop limit is shared between the levels, because their drops add.
The block's limit per rail (specification, section 14) counts from its M9
landing points down to the cells, and is itself split at M5. The drop from
the SoC supply to the landing points is in addition and must be held within
the SoC's own share of its total budget.
