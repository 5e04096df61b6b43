.. ============================================================================
.. signoff_3.rst  Sign-off runs of fix-3 and eco-5
.. ============================================================================

==========================================
Sign-off runs of runs fix-3 and eco-5
==========================================

1 Runs
======

``signoff run signoff/rosefinch_ha.toml -j 4 --record`` ran on revision
A's final database of run fix-3 (int-2's routed database after the two
passes of ``make fix``), and the runs of ECO 1 and ECO 2 on run eco-5's
databases beside it. Each read the checkout of this commit's parent with
fix.tcl as run in fix-3 (extraction inside the session).

2 Revision A
============

The run ended SIGNOFF FAIL after 1 hour 57 minutes on 4 jobs, with two and
later three other runs beside it. By group:

==================  ==============================================================
Group               Result
==================  ==============================================================
``slack``           setup -28.6 ps at SS in ``func`` (60 of 37,279 endpoints, 0.553
                    ns in all), ``u_cl_port.aw_skid[139]`` to
                    ``u_tracker.g_entry[9].state_q[0]``; hold -2.1 ps at FF in
                    both modes (two endpoints, ``u_tracker.snoop_cmd_agents[1]``
                    to the next flop's SI); int-2: -77.4 ps and -23.6 ps
``clocks``          slew at TT: 14 register clock pins over 60 ps (111 in int-2),
                    worst 146.4 ps at ``u_snoop.cl_snoop_line[35]``; port skew
                    of ``mem_clk``: ``u_mem_reset.second_stage`` 58.6 ps after
                    the mean of the port registers (at most 55.6 ps)
``electrical``      slew and capacitance pass (45 pins and one pin failed in
                    int-2); the run failed the group only because their pending
                    rows were still listed
``lvs``             gds/wires: ten wires of the database missing from the GDS
``drc``             V1.M2.EN.2 25,350, M3.S.6 1,347, M2.S.6 212, V1.S.3 15, M4.S.2
                    4, M2.S.2 1, and gds/wires, in 114 of 567 windows
``routing``         corner spacing on M2 to M7 (730, 5,233, 1,619, 225, 15, 1),
                    end-of-line keep-out and spacing on M3 and M4 (31), metal
                    spacing (6)
``equiv``,          pass
``gatesim``,
``bench``,
``coverage``,
``mutants``
``ir``, ``power``   pass
``size``,           pass
``structure``,
``placement``,
``grid``,
``design``,
``crossings``,
``macros``,
``parasitics``,
``corners``,
``sdc``,
``constrained``,
``exceptions``
``rtl``             fails: 2 of 793 outputs (``cl_cdready``, ``fb_cdready``) and
                    5,082 of 17,928 registers reported different from the RTL,
                    40 RTL registers and 32 netlist registers without a partner
                    (``g_bank[*].u_bank.victim_pointer``, ``parity_add``); took
                    7,029 s. ``equiv`` (synthesized against final netlist)
                    passes, and int-2's run matched the same synthesized netlist
                    to the RTL, so the fix stage's netlist is expected to match;
                    not traced
``goals``           pass (8 items)
``record``          16 figures written to runs/signoff.csv
==================  ==============================================================

The own checks on the same database: scan shift through the 16 chains
passes (1,702 shift cycles, chains of 132 to 1,446 flops), and the SLVT
share is 11.32% of 101,036 cells.

3 Cause of the drawing errors
=============================

The ``lvs`` item gds/wires and the ``drc`` rule items fail on wires that
int-2's database had right: int-2's own sign-off run passed both
(int_2.rst). Between the two, flow/fix.tcl extracted the database in the
session that saved it. The extractor puts every net's wires in path
order, and the reordered wires lost the router's patches. The first
V1.M2.EN.2 marker, at (138.64, 74.71) um, lies on net ``_069194_``,
whose wire in int-2's DEF ends with the M2 patch ``NEW M2 ( 138645
74709 ) RECT ( -23 -9 0 9 )`` over that V1; in fix-3's DEF the net is one
reordered path without it. The 25,350 enclosure markers of V1 by M2 are
of this kind; the corner-spacing markers on M2 and M3 were not traced
one by one. fix-3's DEF has 6,447 nets that end in a point without
extension, int-2's none, and where such a point follows another 3 nm
away on one layer (``VIA23 ( 193800 * ) ( 193797 * 0 )``, seven nets)
the GDS draws the wire 6 nm shorter than the database: the ten wires of
gds/wires.

The committed flow extracts in a session of its own that never writes
the database (flow/extract.tcl), and fix.tcl reads that SPEF. Run fix-4
runs the committed flow from int-2's routed database; its figures are
not part of this record.

4 ECO 1 and revision B
======================

The runs of ``rosefinch_ha_eco1`` (ECO 1 on fix-3) and
``rosefinch_ha_eco2`` (revision B) were ended from outside once their
drawing items had failed as for revision A, so that fix-4 could run;
neither reached ``drc``, ``routing``, ``clocks`` or the bench's mutants.
What they had judged by then:

==================  ================================  ================================
Group               ECO 1 on fix-3                    Revision B
==================  ================================  ================================
``frozen``          pass (8 items; 3 cells added,     pass (9 items; 61 cells added,
                    none moved)                       none moved)
``equiv``           pass, against the patched RTL     pass, against the patched RTL
``lvs``             gds/wires as revision A           gds/wires as revision A, and two
                                                      shorts: ``_003645_`` to
                                                      ``eco2_toggle_next`` to
                                                      ``net18545``, ``_015560_`` into
                                                      ``u_csr.parity_seen``
``slack``           setup -28.8 ps (61 endpoints),    as ECO 1
                    hold -2.1 ps at FF
``electrical``      pass                              one scan-in pin at 0.3222 ns
                                                      against 0.32 ns
``parasitics``      pass                              seven nets with open or partial
                                                      parasitics
``crossings``,      pass                              pass
``bench``,
``coverage``
``ir``, ``power``   pass                              not finished
==================  ================================  ================================

ECO 2's shorts and open nets come from wires held over its new cells
(eco_4.rst, section 3); ECO 2 alone on fix-3 was ended by the kernel in
its route and has no sign-off run.
