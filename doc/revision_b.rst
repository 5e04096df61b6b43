.. ============================================================================
.. revision_b.rst  Revision B of rosefinch-ha: both functional ECOs
.. ============================================================================

=========================
rosefinch-ha revision B
=========================

1 Design
========

Revision B is revision A with two functional ECOs, made on the routed
database of revision A and not by a new run of the flow. ECO 1 keeps the
last four free entries of the tracker's general pool away from cluster
reads. ECO 2 adds a sticky parity status register with the bank number,
which also raises the interrupt. Both revisions ship, so revision A's RTL,
flow and database stay as they are, and revision B is derived from them by
patches and scripts.

The following table lists the revisions and how each is built.

=========================  ==========================  ====================================
Design                     Built from                  Sign-off configuration
=========================  ==========================  ====================================
Revision A                 the RTL, by the flow        ``rosefinch_ha``
A with ECO 1               revision A's database,      ``rosefinch_ha_eco1``
                           ``eco/eco1.tcl``
Revision B                 the ECO 1 database,         ``rosefinch_ha_eco2``
                           ``eco/eco2.tcl``
=========================  ==========================  ====================================

Each ECO changes only what the following sections state. Macros, pins, the
power grid and the clock tree stay as they are, and each ECO moves at most
300 existing cells.

2 ECO 1: cluster reads and the general pool
===========================================

2.1 Function
------------

A cluster read is chosen in the hazard-check cycle only while at least
five entries of the general pool are free. While four or fewer are free,
the cluster's AR request waits at the port, so the last four entries stay
open to fabric requests and to writes of either port.

Every request of the cluster's AR channel counts as a read: each ARSNOOP
code, CleanUnique and MakeUnique included, unsupported requests that are
answered with SLVERR, and prefetches (``cl_aruser[0]`` = 1) alike. Requests
of the cluster's AW channel and every fabric request keep the admission of
revision A. The following table gives the admission of each requester.

================  ==================================================  =============
Requester         Admitted while                                      Changed
================  ==================================================  =============
Cluster AR        at least 5 entries of the general pool free         yes
Cluster AW        its AW reserve or at least 1 general entry free     no
Fabric AR         at least 1 general entry free                       no
Fabric AW         its AW reserve or at least 1 general entry free     no
Eviction          one of the four eviction entries free               no
================  ==================================================  =============

The count is the registered free count of the general pool
(``TRACKER_STATUS[23:16]``), which leaves out the eviction and AW reserves.
It is updated at every edge with the allocation and the retirements of the
cycle before, and the tracker allocates at most one entry a cycle. A
cluster read chosen at five free entries therefore leaves four, and no
cluster read ever takes one of the last four. At the default size of 24
entries the general pool has 18 entries, of which the cluster's reads can
hold 14 at a time.

2.2 Behaviour at the ports
--------------------------

A waiting cluster read is held in the AR skid buffer of the cluster port.
The port accepts two requests into its skid buffer, and ``cl_arready`` is
low from the cycle after the second handshake until the read at the head
enters the tracker. Cluster reads enter in arrival order, so a waiting read
also holds every later read of the cluster. Responses, their order, the ID
rules of the interface specification (section 3.5), the snoops and the
directory are those of revision A. The AW, W, CR and CD channels of the
cluster never wait for a cluster read.

2.3 Starvation case
-------------------

An agent that keeps its reads outstanding, for example by holding RACK,
keeps their entries. In revision A the cluster could so hold all 18
entries, and a fabric read then waited until one of them retired. In
revision B the cluster holds at most 14, and the fabric always finds one
of the last four unless fabric requests and writes hold them.

2.4 Verification
----------------

The pool cases hold entries of the general pool with reads whose RACK the
testbench keeps, and read the free count from ``TRACKER_STATUS``. They run
at the end of the bench run ``races``, and alone with ``+test=pool``. The
following table lists them. Each case fails on revision A.

==================  ====================================================================
Case                Checked
==================  ====================================================================
``read_hold``       With 14 entries held by the fabric, three cluster reads are sent.
                    Two are accepted into the skid buffer, ``cl_arready`` is low and no
                    read is answered within 200 cycles, with four entries free. After
                    one entry retires, one read enters and the free count is four again.
``last_entries``    With 14 entries held by the cluster and both AW reserves held, two
                    fabric reads and a WriteBack from each port take the last four
                    entries (free count 0) while a cluster read waits.
``prefetch_hold``   A cluster ReadShared with ``cl_aruser[0]`` = 1 waits at four free
                    entries and enters at five.
``fabric_starve``   The cluster sends 18 reads and holds their RACK. Four fabric reads
                    sent later are answered within 1,000 cycles each.
==================  ====================================================================

The entry sweeps of the runs ``races`` and ``csr_slverr`` hold every fill
level of the general pool from 0 to 17 busy entries. In revision B the
cluster's reads hold at most 14 of them and fabric reads the rest, and a
read under test that would find four or fewer entries free comes from the
fabric. The ID-order case of the run ``order`` likewise uses fabric reads
from 15 busy IDs on.

3 ECO 2: parity status
======================

3.1 Register
------------

A directory parity error is counted per bank in revision A. Revision B
also keeps a sticky status with the bank number, at offset 0x014 of the
register port. The following table defines ``PARITY_STATUS``. Its reset
value is 0.

=======  ==========  ======  ========================================================
Bits     Field       Access  Meaning
=======  ==========  ======  ========================================================
0        error       RW1C    set when a failed way is found in any bank
2:1      bank        RO      bank of the first failed way since bit 0 was last clear,
                             0 while bit 0 is clear
31:3                 RO      0
=======  ==========  ======  ========================================================

A write with ``cfg_wstrb[0]`` = 1 and ``cfg_wdata[0]`` = 1 clears both
fields. Every other write leaves the register as it is. When several banks
fail in one cycle, the lowest bank number is kept. A failed way found in
the same cycle as a clear sets bit 0 again, with that way's bank. A read
accepted after the B response of the clearing write sees the clear, as for
``IRQ_STATUS``.

A failed way is written back as the unknown code with good parity, so one
bit flip sets the status once. After a clear, later lookups of the same
set do not set it again.

3.2 Clock domains
-----------------

A failed way gives a pulse of one ``clk`` cycle, which can fall between
two edges of ``cfg_clk``. The status is therefore kept in the ``clk``
domain, set at the edge after the pulse, and read by the register block
as it stands. The clear reaches the ``clk`` domain as a toggle, as the
clears of revision A do. Both paths are single-cycle paths between
related clocks, timed by STA.

3.3 Interrupt
-------------

``irq`` is high while ``PARITY_STATUS[0]`` is set, ORed with the enabled
bits of ``IRQ_STATUS``. The parity status has no enable bit. ``irq`` is
registered on ``cfg_clk``, so it rises at the second ``cfg_clk`` edge
after the parity pulse at the latest and falls in the same way after a
clear.

3.4 Resets
----------

The following table gives the effect of each reset on the new state.

===============  ==============================  ===================================
Reset alone      ``PARITY_STATUS``               ``irq``
===============  ==============================  ===================================
``rst_n``        cleared                         low, with the status clear
``mem_rst_n``    kept                            unchanged
``cfg_rst_n``    Kept. A clear whose AW and W    low during the reset, high again
                 were both taken may still act.  after it while bit 0 is set
===============  ==============================  ===================================

3.5 Verification
----------------

The bench run ``parity`` is review row R2-5 in revision B. One bit of a
directory row is flipped, and the next lookup of the set sets
``PARITY_STATUS`` to the bank and bit 0, and ``irq`` with ``IRQ_ENABLE``
clear. After a write of 1, the register reads 0, ``irq`` falls, and later
lookups of the set leave it clear while the parity counter stays at one.

The parity status cases follow in the same run, and run alone with
``+test=parity_status``. A failure in bank 2 and then one in bank 1 leave
bank 2 in the register. Writes of 0 to bit 0, and a write of 1 without the
byte 0 strobe, leave it set. The failing lookup is then sent at each of
four offsets from a ``cfg_clk`` edge, so that the one-cycle parity pulse
falls twice in each phase of ``cfg_clk``, and every offset must set the
status with its bank and raise ``irq``. The run ``parity`` and the
cases alone fail on revision A, where the offset reads 0.

4 Building revision B
=====================

4.1 Sources
-----------

The RTL and testbench of revision B are revision A's with two patches
applied in a copy, ``eco/eco1.patch`` and then ``eco/eco2.patch``. ECO 1
changes the intake (``ha_intake``), and ECO 2 the register block
(``ha_csr``). Each patch also carries its tests. The revision A files are
never edited, so the flow still rebuilds revision A's database from them.

The sign-off bench allows twelve runs, so the new cases are added to
existing runs and the run list of ``tb/bench.json`` is the same in every
copy. The following table lists the copies that are built and benched.

==============  ==========================  ==================================
Copy            Patches                     New cases, and the run they are in
==============  ==========================  ==================================
``eco1``        ``eco1.patch``              pool (``races``)
``eco2``        ``eco1.patch``,             pool (``races``), parity status
                ``eco2.patch``              (``parity``)
``eco2_alone``  ``eco2.patch``              parity status (``parity``)
==============  ==========================  ==================================

Every run must pass in each copy. With revision A's RTL, the patched bench
must fail ``pool``, ``races``, ``parity_status`` and ``parity``.

4.2 ECO scripts
---------------

Each ECO is an OpenROAD script that runs on a routed database in the
flow's ``run`` target. It finds registers by name and logic by tracing
nets from them, and never by the generated names of gates or nets. The
following table lists the cells that each ECO adds or changes.

======  ===============================  ==========================================
ECO     Added                            Changed connections
======  ===============================  ==========================================
1       3 gates                          the ``can_alloc_read`` inputs of the
                                         cluster's read terms
2       5 scan flops, 47 gates, 9 delay  D of ``irq`` and of ``rdata[2:0]``, the
        cells                            SI pins of two chain neighbours
======  ===============================  ==========================================

ECO 1 finds the gates that ``u_tracker.can_alloc_read`` feeds. Those whose
other inputs come only from the cluster port's AR registers are the
cluster's read terms, of which synthesis makes two, and their
``can_alloc_read`` pins move to a new gate that also stalls at four or
fewer free entries (from the QN pins of ``u_tracker.free_count``). The
free count is a register, so the new gates run beside the port and bank
terms, and the term gains one level only on the path from
``can_alloc_read``.

ECO 2 builds the address decodes from ``u_csr.aw_head`` and
``u_csr.ar_head``, the write condition from the skid counts, ``bvalid``
and ``w_head``, and the status from the four ``parity_error`` registers of
the banks. Each of these flops drives one wire to the register block,
through an inverter placed beside it, and the choice of the lowest bank
reads only the inverted events. Offset 0x014 read 0 in revision A, so its
fields are ORed into the D pins of ``u_csr.rdata[2:0]``, and the status
into the D pin of ``u_csr.irq``. The resets are taken from the buffer of
each reset tree nearest to the register block. The read data flops are
clocked behind the gated read clock, up to 170 ps after the status flops,
so each field passes two delay cells and the interrupt path one, to meet
hold. The toggle into ``clk`` also passes two, where revision A's toggles
pass one, because it missed hold at FF by 18 ps without them.

A new flop takes the clock net and scan enable net of an existing flop of
the same domain in the register block (``w1c_seen[0]`` for ``clk``,
``w1c_toggle[0]`` for ``cfg_clk``), so it joins an existing leaf of the
tree. It enters that flop's scan chain just ahead of it: the new flop's SI
takes the net on the neighbour's SI pin, and the neighbour's SI takes the
new QN. The clk chain grows by four flops and the cfg_clk chain by one.

The gates of ECO 1 start at the mean position of the cells they connect
to. The cells of ECO 2 start at the register block's ``w1c_seen[0]``,
except the four inverters of the bank events, which start at the banks'
``parity_error`` flops and drive the long wires. Every other cell is locked
while the detailed placer legalizes the new ones, so only new cells move,
and is then released. The fillers are removed first. The wires of every
net whose pins changed are removed, and the global router, which leaves
routed nets alone, routes exactly those nets.

A new route can leave a long net slower than the route that it replaces
(``net909`` gained 16% of load between two routes). For revision B and
ECO 2 alone, ``flow/slew_fix.tcl`` therefore first sizes, on the ECO's
placed database and the extraction of its start, every driver of a pin
within 20% of the SS slew limit (``SLEW_PRE_MARGIN``), with the same rules
as after the route, and lays no wire. ECO 1 keeps the flow of its
signed-off run without this stage.

The route of the whole netlist lays the clock wires anew as well, so hold
can move by several picoseconds where a leaf comes out longer, and an ECO
adds no cell after its route. For ECO 2 alone, ``flow/hold_pre.tcl``
therefore repairs hold on the sized database, with the same extraction,
to ``HOLD_PRE_MARGIN`` (13 ps) at both corners: ``repair_timing`` puts
delay cells at drivers, and an endpoint that it leaves behind a long wire
gets a delay cell at its own pin. Only the new cells move. The margin
covers the largest loss that eco-11's route gave an endpoint under 10 ps
(9.7 ps) and the 1.7 ps between the flow's extraction and sign-off
(runs/eco_7.rst). Revision B and ECO 1 keep the flows of their
signed-off runs without this step.

The cells then keep their places, and the whole netlist is routed again
with no net held, as in revision A's fix stage. ``flow/reroute_prep.tcl``
takes the fill cells and every signal wire, guide and stored access point
off the ECO's database, fails if a cell moved or changed master, and
writes the result as the start of a flow variant of the ECO's own
(``eco1_reroute``, ``eco2_reroute``, ``eco2_alone_reroute``). There the
flow's global and detailed route steps run as in the base flow, to the
router's own end, on ``ECO_ROUTE_CORES`` threads (12 by default). The
routed database is copied back into the ECO's variant. The
threshold-voltage swaps of ``flow/vt_swap.tcl`` then repair setup and
hold on its extraction. They keep the clock buffers' masters
(``VT_CLOCK_BUFFERS=0``), because an ECO keeps the clock tree, and the
hold swaps then leave out every cell that drives a clock net and may
slow a path's launch register instead. After the
route, ``flow/slew_fix.tcl`` gives each driver of a pin over the slew limit at SS the
smallest cell of its function that brings its loads 10% under the limit
(``SLEW_MARGIN``). Every other cell is locked while the new size is
legalized, and the nets whose pins changed are routed again with every
other net held. With no pin over the limit, the database goes on
unchanged. The flow's finishing steps write ``6_final.odb`` and
``6_final.gds``. ``make eco-slew-NAME`` restarts an ECO at the slew step. Each route
costs about what revision A's does, so only one ECO is routed at a time.

An earlier form of the route took only the changed nets and held every
other net as special wiring. The router does not check corner spacing
against held wires. The sign-off runs of eco-9 found markers of that
class between routed and held nets: 2 for ECO 1, 10 for revision B and
14 for ECO 2 alone (runs/eco_4.rst, runs/signoff_7.rst).

4.3 Revision A with ECO 2 alone
-------------------------------

ECO 2 uses no cell or net of ECO 1. Applied to revision A's database, with
``eco/eco2.patch`` applied alone to revision A's sources, it gives a design
with the parity status and revision A's admission. The patch applies
without ECO 1, with line offsets in the testbench and no fuzz.

4.4 Build steps
---------------

Every result lies under ``build/flow/results/asap7/rosefinch_ha`` in a
flow variant of its own, where the sign-off configurations' ``[files]``
find it. Revision A's database is the fix stage's ``fix/5_route``
(``ECO_START``). ``fix/6_final`` serves as well, because the scripts
remove the fill cells first. The following table
lists the make targets of revision B.

====================  ==================================  =======================================
Target                Writes                              From
====================  ==================================  =======================================
``eco-src``           ``build/eco/NAME_src``              the sources and both patches
``eco-synth``         ``NAME_synth/1_2_yosys.v``          each copy, with the flow's synthesis
``eco-flop-names``    nothing                             the three netlists and revision A's
``eco1-grt``          ``eco1/5_2_eco_grt.odb``            ``ECO_START``
``eco2-grt``          ``eco2/5_2_eco_grt.odb``            ``eco1/5_2_eco_grt.odb``
``eco2-alone-grt``    ``eco2_alone/5_2_eco_grt.odb``      ``ECO_START``
``eco1-route``        ``eco1/6_final.odb`` and GDS        ``ECO_START``
``eco2-route``        ``eco2/6_final.odb`` and GDS        ``eco1/5_route.odb``
``eco2-alone-route``  ``eco2_alone/6_final.odb`` and GDS  ``ECO_START``
``eco-equiv``         ``build/signoff/NAME_equiv``        the ECO database at ``ECO_EQUIV_STAGE``
====================  ==================================  =======================================

``eco-flop-names`` fails when a flop of a resynthesis has a generated name
or a register of revision A is missing from it.

5 Sign-off of the ECOs
======================

Each ECO has its own sign-off configuration with the limits of revision A,
a ``[frozen]`` table whose start is the database that the ECO is applied
to, and a goal of ``cells_moved`` at most 300. The flops that ECO 2 adds are listed
as exceptions of the frozen clock tree, because they are new sinks of
existing leaves.

The final netlist of each ECO is proved equal to the resynthesised,
patched RTL, and to that RTL directly. Both proofs pair registers by name
and prove each register's next-state function, the outputs, clocks and
resets as combinational problems. Pairing registers reduces sequential
equivalence to combinational equivalence of the logic between them, which
holds when both designs encode their state the same way. This is the
register-matching method of *Equivalence Verification of Sequential
Circuits and its Application in FPGAs* (Fudan University master's thesis,
sections 1.3 and 2.2, and chapter 5). The product machine of its section
2.3 gives the outputs that are compared. Sequential equivalence from reset
states is described in *Simulation and Verification of Digital Circuits*
(Pan Zhongliang, sections 10.1 to 10.3).

The ECO keeps every register of revision A under its name, and ECO 2
names its five flops as synthesis names the new registers. ECO 1 adds no
register and changes one combinational term, so its proof is the proof of
revision A with that term changed. Scan is compared in functional mode,
with ``scan_en`` held at 0.

5.1 Register names
------------------

Pairing by name needs every register to carry its RTL name. Synthesis of
revision A leaves 27 flops with generated names (``_159701_`` and up in
the signoff-2 netlist), and a new synthesis numbers them differently, so
the proof cannot pair them, and the registers that read them are reported
as different.

Each of these flops is a copy of a read pointer that addresses an array
held in flops. Yosys (``memory_dff``) merges the pointer register into the
array's read port as a registered address, and ``memory_map`` takes it out
again as a new flop named after the array (``$\wack_fifo_q$rdreg[0]``).
The pointer itself stays, because its own increment reads it. The copy's
output net has no RTL name, so the flow's ``rename -wire`` step cannot
name it, and the netlist writer numbers it. Both copies of a pointer have
the same D net. The following table lists the pointers that are copied.

==========================  ====  ==========================================
Pointer                     Bits  Arrays read through the copy
==========================  ====  ==========================================
``u_cl_port.rack_read_q``   5     ``rack_fifo_q``
``u_cl_port.wack_read_q``   5     ``wack_fifo_q``
``u_cl_port.wq_rd_q``       2     ``wq_ptr_q``, ``wq_last_q``
``u_fb_port.rack_read_q``   5     ``rack_fifo_q``
``u_fb_port.wack_read_q``   5     ``wack_fifo_q``
``u_fb_port.wq_rd_q``       2     ``wq_ptr_q``, ``wq_last_q``
``u_mem_if.drain_read_q``   3     ``drain_queue_q``
==========================  ====  ==========================================

Synthesis must therefore run with ``-nordff`` added to ``SYNTH_ARGS``
(``-noabc -nofsm -nordff``), which keeps every register out of the read
ports. The arrays are then read through multiplexers from the named
pointers, the 27 copies are not made, and every other flop keeps its name.
The setting must hold for revision A's database that the ECOs start from
and for both resyntheses. The flow sets it from run int-2 on, and the
resyntheses of both copies keep every register of int-2's netlist under
its name. The signoff-2 and int-1 databases were built without it and
still hold the copies, so neither can be the start of an ECO proof.
