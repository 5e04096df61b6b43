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
its north edge (section 4).

2 Clocks
========

The three clocks come from one source, and the block is timed with them
aligned at its ports. The following table gives the period of each clock in
both modes and its phase at the boundary of the block.

=============  ==========  ==========  ================================================
Port           ``func``    ``shift``   Phase at the boundary
=============  ==========  ==========  ================================================
``clk``        1,111 ps    10,000 ps   reference
``mem_clk``    1,111 ps    10,000 ps   same frequency as ``clk``, rising edges aligned
``cfg_clk``    2,222 ps    10,000 ps   ``clk`` divided by two, rising edges aligned
                                       with every other rising edge of ``clk``
=============  ==========  ==========  ================================================

Every path between the domains is a single-cycle synchronous path, and the
block has no synchronizers. Skew between the clock ports at the boundary is
therefore not budgeted inside the block and must be held by the SoC's clock
tree. A path between ``clk`` and ``cfg_clk`` in either direction has one
core period, because a core edge falls midway between two ``cfg_clk``
edges. ``mem_clk`` is the DRAM controller's own clock, so the controller
side of the memory interface needs no crossing either.

Every clock carries 35 ps of setup and 8 ps of hold uncertainty in both
modes. Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation
on cells and wires, and at the fast corner for hold. The SRAM timing views
are typical only, so the macros take 10%.

The block has one clock tree per clock port, and the three trees are
balanced to within about 10 ps of mean register arrival at the slow corner.
The insertion delay of the current trees has not yet been measured on a
routed database.

In mode ``shift`` the SoC drives the 100 MHz tester clock onto all three
clock ports, bypassing the divider of ``cfg_clk``, and holds ``scan_en``
at 1.

3 Resets
========

Each reset is synchronous and active low, and must be driven from a
register on its own clock, because the block times it as an ordinary input
with half a period of budget (section 5). The clock of each reset must run
while it is asserted. The following table gives the minimum asserted length
of each reset.

===============  ===========  ===========================
Reset            Clock        Minimum asserted length
===============  ===========  ===========================
``rst_n``        ``clk``      16 cycles (17.8 ns)
``mem_rst_n``    ``mem_clk``  16 cycles (17.8 ns)
``cfg_rst_n``    ``cfg_clk``  8 cycles (17.8 ns)
===============  ===========  ===========================

The other domains sample each reset at the end of its pipelined tree, so a
core reset must span at least one ``cfg_clk`` edge and the other two resets
at least one core edge. The minimum lengths leave a wide margin over this,
and one pulse of 16 core cycles on all three resets resets the whole block.
The effect of each reset alone is given in the specification, section 3.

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

4 Pins
======

Every port has a fixed place on the outline, and the south edge has none.
The west and east pins alternate between M4 and M6 pin by pin, starting
with M4, and the north pins between M5 and M7, starting with M5. The pins
of a group are spread evenly over its interval, each on the nearest track
of its layer, and each is drawn 0.5 um deep from the die edge and as wide
as a wire of its layer (0.024 um on M4 and M5, 0.032 um on M6 and M7). The
following table gives the groups, with coordinates from the lower left
corner of the die.

========  ==================================  =====  =======  =====================  ==========
Edge      Ports                               Pins   Layers   Interval (um)          Mean pitch
========  ==================================  =====  =======  =====================  ==========
West      ``cl_``                             642    M4, M6   y = 104.275 to         0.156 um
                                                              204.470
West      ``fb_``                             642    M4, M6   y = 2.080 to 102.275   0.156 um
East      ``mc_``                             603    M4, M6   y = 2.080 to 119.230   0.194 um
North     ``cfg_``, ``irq``, ``scan_en``,     146    M5, M7   x = 3.404 to 64.578    0.419 um
          ``scan_in``, ``scan_out``, clocks
          and resets
========  ==================================  =====  =======  =====================  ==========

The west intervals end 1 um from the core's mid-height (y = 103.275 um)
and 1 um inside the core's top and bottom. The east interval ends 2 um
below the directory row (y = 121.230 um), and the north interval 4 um west
of it (x = 68.578 um). The specification, section 13, gives the pin
density of the planned outline, before these intervals were set.

Within a group the ports run from south to north on the west and east
edges and from west to east on the north edge, in the channel order of the
following table. The ports of one channel are in the dictionary order of
their names, and every bus starts at bit 0.

==================  ====================================================================
Group               Order
==================  ====================================================================
``cl_``, ``fb_``    AR, AW, W, CR, CD, R, B, AC, ``rack``, ``wack``
``mc_``             ``req``, ``wd``, ``rd``
North               ``cfg_`` AW, W, B, AR and R, then ``irq``, ``scan_en``,
                    ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
                    ``scan_out[15]``, ``clk``, ``rst_n``, ``mem_clk``, ``mem_rst_n``,
                    ``cfg_clk``, ``cfg_rst_n``
==================  ====================================================================

The clock ports therefore lie at the east end of the north group, next to
the directory row, each on M5 with its reset beside it on M7. Both ECOs of
revision B keep the pins and their order.

5 Port budgets
==============

Every port is timed against the clock of its interface. The input and
output delays count from the mean arrival of that clock at the block's
registers once the tree is built, not from the clock port. The block's
insertion delay is therefore part of the SoC's clock balancing.

For an input, the SoC must present the new value at the port no later than
the maximum input delay after that reference edge, and must not change it
before the edge (minimum delay 0 ps). For an output, the block presents
the new value at the port by the period minus the maximum output delay
after the reference edge, and the SoC's capture path from the port, setup
included, must fit in the maximum output delay. The minimum output delay is
0 ps, so that path must also cover its register's hold time on its own.
Every input is timed as driven by ``BUFx4_ASAP7_75t_R``, and every output
into 10 fF on the cluster port, 15 fF on the fabric port and 5 fF
elsewhere.

The following table gives the budgets of mode ``func`` in ps. Resets and
scan ports have half the period of their clock, rounded up.

====================  =======================================  ===========  =========  ==========
Interface             Ports                                    Clock        Input max  Output max
====================  =======================================  ===========  =========  ==========
Cluster ACE           ``cl_*``                                 ``clk``      500        450
Fabric ACE            ``fb_*``                                 ``clk``      610        580
DRAM controller       ``mc_*``                                 ``mem_clk``  390        420
AXI4-Lite, interrupt  ``cfg_*``, ``irq``                       ``cfg_clk``  1,000      1,000
Core reset            ``rst_n``                                ``clk``      556
Memory reset          ``mem_rst_n``                            ``mem_clk``  556
Register reset        ``cfg_rst_n``                            ``cfg_clk``  1,111
Scan enable           ``scan_en``                              ``clk``      556
Scan chains 0 to 12   ``scan_in[12:0]``, ``scan_out[12:0]``    ``clk``      556        556
Scan chains 13, 14    ``scan_in[14:13]``, ``scan_out[14:13]``  ``mem_clk``  556        556
Scan chain 15         ``scan_in[15]``, ``scan_out[15]``        ``cfg_clk``  1,111      1,111
====================  =======================================  ===========  =========  ==========

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. It changes only
between the shift and capture cycles of the tester clock, so its budget
binds nothing at 900 MHz.

In mode ``shift`` every clock has a period of 10,000 ps. The following
table gives its budgets in ps.

=====================  ===================================  ===========  =========  ==========
Interface              Ports                                Clock        Input max  Output max
=====================  ===================================  ===========  =========  ==========
Every interface        every port but the clocks            its own      3,000      3,000
=====================  ===================================  ===========  =========  ==========

The time that each budget leaves inside the block is derived in the
specification, section 4.

6 Agents
========

The cluster's L2 and the fabric's coherent adapter must follow the rules
of the interface specification, section 10, on top of ACE. Each of them
must do the following:

- hold its snoop response for a line while its own WriteBack or WriteClean
  of that line has not yet been accepted on AW,
- place a WriteBack or WriteClean on AW only while at most one of its
  outstanding writes repeats the ID of an older outstanding write,
- answer a snoop to a line whose WriteBack or WriteClean is in progress
  without passing dirty,
- keep at most one coherent transaction outstanding per line,
- send WriteBack and WriteClean with all 64 byte strobes.

The second rule follows from the ID order of the interface specification,
section 3.5. A request whose ID is outstanding on its channel waits in the
port's skid buffer, and the AW skid buffer has two slots, so more writes
of one ID ahead of a copyback can stop the agent's AW channel for ever.
An agent that breaks any other rule leaves the data of the line concerned
undefined. The cluster's use of AWID must be confirmed against the second
rule, and the fabric adapter must hold back same-ID write streams ahead of a
copyback.

Design review rows V-1 to V-4, all serious, concern these rules and are
still open, so the rules may change. V-1 is a hang of an agent under the
hold rule, V-2 an absorbed copyback that overtakes an older WriteNoSnoop of
its line and ID, and V-3 the lack of evidence that the cluster's L2 meets
the second rule. V-4 is a hang of AW with every rule followed. Its cases
in which a write waits for a snoop response that its own agent holds are
fixed, except for a WriteNoSnoop behind an eviction that has snooped both
agents. AW can still stop behind writes that wait for snoops that the
other agent holds, because each agent can place up to 255 such writes
ahead of its WriteBack.

An agent can receive a CleanInvalid for a line whose ReadClean,
ReadNotSharedDirty, ReadShared, ReadUnique, CleanUnique or MakeUnique it
has outstanding, before any R beat of that request, where the other
agent's WriteNoSnoop, WriteUnique or WriteLineUnique of the line went
ahead of it (specification, section 8). ACE agents answer such a snoop
from their cache's state.

The interrupt status bits for SLVERR responses show requests that
completed with an error, which includes every unsupported request.

7 Memory controller
===================

The DRAM controller must meet the rules of the interface specification,
section 5. It keeps requests to one line in order, which is why the block
needs no write response.

8 Scan
======

Each instance has 16 scan chains, which ``scan_in[15:0]`` and
``scan_out[15:0]`` connect to the SoC's test controller. No chain crosses a
clock domain. Chains 0 to 12 are clocked by ``clk``, chains 13 and 14 by
``mem_clk`` and chain 15 by ``cfg_clk``. In mode ``shift``, ``scan_en`` is
1 and all three clock ports carry the tester clock, with the budgets of
section 5. The chain lengths are set at scan insertion.

9 Power
=======

9.1 Landing points
------------------

Signals use M1 to M7, and M8 and M9 carry only the power grid. The SoC's
redistribution layer lands on the block's M9 straps every 40 um in both
directions, with the two rails 20 um apart. Each landing column of a rail
is a pair of 2 um M9 straps 5 um apart, with a point on each strap, and
each point sits where an M8 and an M9 strap of its own rail cross. The
rows start at the M8 strap nearest half a pitch above the core's lower
edge.

The die is 268.542 x 206.550 um, with the core from (1.404, 1.080) to
(267.138, 205.470). The following table gives the landing points of each
supply on it, from the lower left corner of the die. The block's IR figures
hold only with the feeds at these points.

======  ================================================  ========================  ======
Supply  M9 straps, x (um)                                 Rows, y (um)              Points
======  ================================================  ========================  ======
VDD     28.904 and 33.904, then every 40 um up to         18.080 to 178.080,        60
        228.904 and 233.904 (6 columns, 12 straps)        every 40 um (5 rows)
VSS     8.904 and 13.904, then every 40 um up to          23.080 to 183.080,        70
        248.904 and 253.904 (7 columns, 14 straps)        every 40 um (5 rows)
======  ================================================  ========================  ======

9.2 IR drop and power
---------------------

The IR-drop limit is shared between the levels, because their drops add.
The block's limit is 3% of the supply on each rail, counted from its M9
landing points down to the cells and split into 1.5% from M9 to M5 and
1.5% from M5 to the cells (specification, section 14). The drop from the
SoC supply to the landing points is in addition and must be held within
the SoC's own share of its total budget.

The following table gives the static drop on the worst rail and the
power on the workload at TT from the sign-off runs of the databases that
ship, revision A on run fix-7 and revision B's two steps on runs eco-10
and eco-11 (the records of sign-off runs 7 to 9). On fix-7 VDD drops 1.72%
and VSS 1.79%, 12.6 mV at the buffer group's SRAM ``u_databuf.u_ram1``.
These figures are estimates, because the SRAM models are typical only.

==============  ===================  =====  ===========  ==========
Database        Revision             Limit  Worst drop   Power, TT
==============  ===================  =====  ===========  ==========
fix-7           A                    3%     1.79% (VSS)  121.2 mW
eco-10          A with ECO 1         3%     1.78%        119.2 mW
eco-11          B                    3%     1.78%        119.2 mW
==============  ===================  =====  ===========  ==========

The power is lower with ECO 1, whose stall of cluster reads spreads the
workload over 4,566 cycles in place of 3,146 (runs/signoff.csv). ECO 2
alone reads 121.2 mW over 3,146 cycles.

The checks count 8.55 and 8.05 mW per SRAM macro, taken from the
typical-only models. The specification, section 14, and the sign-off
limits give 6 mW for each 256x128 macro and 3 mW for each 128x64 macro
(60 mW for the twelve). These figures disagree, and the disagreement is
not yet resolved. The power figures above use the models' macro power.

10 Revisions and views
======================

10.1 Revisions
--------------

Revision A is the base design, built from the RTL by the flow. Revision B
is revision A with ECO 1 and ECO 2, made on revision A's routed database
and not by a new run of the flow (revision B document, section 1). Both
revisions ship. The following table gives what each ECO changes at the
boundary. Ports, pins, the power grid and the clock tree are those of
revision A.

=====  ============================================================================
ECO    Change seen by the SoC
=====  ============================================================================
1      A cluster read, prefetch included, waits at the port while four or fewer
       entries of the tracker's general pool are free, so ``cl_arready`` can stay
       low longer than in revision A
2      ``PARITY_STATUS`` at offset 0x014 of the register port (0 in revision A),
       sticky, ORed into ``irq`` without an enable bit
=====  ============================================================================

10.2 Views
----------

Each revision is handed off as the views of the following table, which
``make views`` builds from its final database. None of them is committed.
Each Liberty corner is written in its own session.

==============  ====================  ====================  ==================
View            Revision A            Revision B            Source
==============  ====================  ====================  ==================
GDS             final database        ECO 2 database        layout
LEF abstract    final database        ECO 2 database        outline and pins
Liberty, SS     final database, SPEF  ECO 2 database, SPEF  timing model, SS
Liberty, FF     final database, SPEF  ECO 2 database, SPEF  timing model, FF
Netlist         final database        ECO 2 database        gate-level Verilog
SPEF            final database        ECO 2 database        extraction
SDC, ``func``   block constraints     as revision A         mode ``func``
SDC, ``shift``  block constraints     as revision A         mode ``shift``
==============  ====================  ====================  ==================

The timing models are nominal at their corner. The model writer applies no
timing derate, and the FF model carries the late FF delays. ``make
views-check`` compares both models of revision A with flat timing of the
netlist and SPEF at the same corner on 24 inputs, 24 outputs and the three
clocks (run views-5). The following table gives the worst differences,
model minus flat.

=====================  ========  ===========================================
Value                  Worst     Effect at the top
=====================  ========  ===========================================
SS clock to output     -8.4 ps   within the 2% tolerance
SS setup requirement   -44.2 ps  setup at the block's inputs optimistic
SS insertion, max      -24.4 ps  clock skew to the block understated
FF clock to output     +18.9 ps  hold at the block's outputs optimistic
FF hold requirement    -21.8 ps  hold at the block's inputs optimistic
FF insertion, min      +12.4 ps  clock skew to the block understated
=====================  ========  ===========================================

The models can therefore serve budgeting only. The top must be signed off
with the block's netlist and SPEF read flat, at each corner in a session
of its own.

The SRAM layouts are not part of the platform, so the twelve macros are
empty cells in the GDS. Revision A's final database is that of the fix
stage (``make fix``, flow variant ``fix``): the flow's routed database
with its last setup, hold, slew and clock-pin repairs, the whole netlist
routed again, and threshold-voltage swaps (runs/fix_3.rst). Revision B's is that of ECO 2 applied
to ECO 1 (``make eco2-route``, variant ``eco2``), and a revision B without
ECO 1 is ECO 2 applied to revision A (``make eco2-alone-route``, variant
``eco2_alone``). Each is handed off with ``make views VIEWS_RESULTS=...``
pointing at its variant's results. The open sign-off items of each
revision are listed in the README and in signoff/pending.

10.3 ECO 1 approval
-------------------

ECO 1 keeps the last four free entries of the general pool from cluster
reads, prefetches included (revision B document, section 2.1). It is not
yet approved by the processor team. Revision B as shipped contains ECO 1,
and if ECO 1 is not approved, revision B is built from revision A with
ECO 2 alone.

ECO 2 uses no cell or net of ECO 1, so it can be applied to revision A's
database with only the ECO 2 patch on revision A's sources, which gives the
parity status with revision A's admission (revision B document, section
4.3). That copy is benched with the others, and its database is judged by
the configuration ``rosefinch_ha_eco2_alone`` (revision B's limits,
frozen against revision A's database). It is not signed off. Its route
of run eco-12, with hold repaired ahead of it, passes every sign-off
group but one: setup +7.0 ps at SS, hold +4.0 ps at FF, frozen, routing
and DRC pass. The comparison of its final netlist with its RTL (the
``rtl`` group) fails in that run, and passes when run alone on the same
database; the comparison with the resynthesised RTL passes
(runs/signoff_10.rst).
Its views were built as run views-7. Revision B with ECO 1 is signed off.
