.. ============================================================================
.. eco_4.rst  ECO routes with every other net held
.. ============================================================================

========================================================
Runs eco-4 to eco-6: ECO routes with the other nets held
========================================================

1 Change
========

The ECO scripts' detailed route (``route_detailed`` in eco/eco_steps.tcl)
now routes the touched nets and any other net whose pins changed with
every other net held, as the fix stage does (flow/route_held.tcl,
fix_2.rst section 2). The Makefile's route targets then run
flow/route_again.tcl up to twice for the nets of any violation left. The
scripts set the platform's dont-use list after loading the database.

2 Run eco-4: ECO 1 on int-2's routed database
=============================================

ECO 1 ran on int-2's routed database (``make eco1-route`` with
``ECO_START`` at int-2's base ``5_route``, 3 threads) to check the held
route before revision A's final database existed. It added its 3 cells,
moved none, and routed the 12 nets that they touch: the detailed route
took 1 minute 39 seconds at a peak of 7.6 GB and ended with no router
violation, against 20 minutes an iteration and 1,663 violations after two
iterations in run eco-3, which routed the whole die again.

``signoff run --only routing,lvs`` on its final database:

- ``lvs`` passed (7 of 7 items), so the held nets' wires came back whole;
- ``routing`` failed with two corner-spacing violations that the router
  had not reported, each between a net of the ECO and a held net::

      Corner Spacing/M2: _003177_ and _061198_ at 60.962 170.505 um
      Corner Spacing/M3: _003179_ and net18476 at 60.435 170.443 um

The router checks a routed net against a held net's special wiring, but
not for this rule. flow/route_again.tcl therefore also takes a sign-off
routing check's violation list (``ROUTE_AGAIN_SIGNOFF``) and routes both
nets of each entry again. OpenROAD's own checker (``drt::check_drc``)
was tried as a stand-in: on a box around the two markers it reported
nothing, and on the whole die it was ended by the kernel at 49 GB, so it
is not used.

3 Run eco-5: both ECOs on revision A's final database
=====================================================

ECO 1 ran on the final database of run fix-3 (``make eco1-route``, 12
threads), ECO 2 on ECO 1's result (``make eco2-route``), and ECO 2 alone
on fix-3 (``make eco2-alone-route``, 8 threads).

ECO 1 added 3 cells and moved none, and routed 12 nets in 46 seconds of
detailed routing (peak 13.0 GB; 32 violations after the first iteration,
none after the second). The whole target took 12 minutes with the
finishing steps. Its new paths had +281.1 ps of setup and +69.6 ps of hold
at global-route estimates. The finishing step's report read -28.8 ps of
setup at SS (TNS -561.0 ps, 61 endpoints) against -28.6 ps (60
endpoints) for fix-3, and -2.1 ps of hold at FF as in fix-3.

Revision A's margin on the cluster AR input, which ECO 1's stall joins,
was measured on fix-3's final database with its extraction (OpenROAD, SS,
``func``): the worst path from the ``cl_ar*`` ports ends at
``u_cl_port.ar_in_busy`` with +5.8 ps, the address registers have +220
ps, and the worst path from the port's AR registers into the tracker
ends at an entry's ``decided_q`` with -6.8 ps, one of the allocation
paths that fix-3 leaves open (fix_2.rst section 4).

ECO 2 added its 61 cells, moved none, and routed 104 nets (0 router
violations). Its finishing report read the same setup and hold as ECO 1.
ECO 2 alone on fix-3 was ended by the kernel in its detailed route, when
three sign-off runs and the route together used the machine's 47 GB; it
was not run again on fix-3.

The sign-off runs of eco-5 (signoff_3.rst, section 4) found, besides the
drawing errors inherited from fix-3:

- ECO 2: two shorts, ``_003645_`` to ``eco2_toggle_next`` to
  ``net18545``, and ``_015560_`` into the inside of the new flop
  ``u_csr.parity_seen``, whose held M2 wire crosses the cell; seven nets
  with open or partial parasitics (``scan_enable_net_0_190``,
  ``clknet_leaf_112_clk_regs``, ``eco2_parity_failed_n``,
  ``eco2_parity_bank_0_n``, ``eco2_bank_0_next`` and two more); one
  scan-in pin 0.3222 ns against 0.32 ns.
- ECO 1 and ECO 2: ``frozen`` and ``equiv`` pass (3 and 61 cells added,
  none moved).

A held wire cannot move, and the router does not check it against a cell
placed under it. The route now also takes every routed net with a wire
or via on M1 or M2 over a new, moved or resized cell
(``nets_over_cells`` in flow/route_held.tcl): 16 nets over ECO 2's 61
cells. That route was started on eco-5's ECO 1 database and stopped,
since that database carries fix-3's drawing errors; it has not been run
to the end.

4 Run eco-6: both ECOs on run fix-4
====================================

``make eco1-route`` and ``make eco2-route`` ran on fix-4's final
database (6 threads each, beside the sign-off groups of fix-4). ECO 1
added its 3 cells and routed its 12 nets and the 3 routed nets over its
new cells, ECO 2 its 61 cells and its 104 nets and the 16 routed nets over
its cells; neither moved an existing cell, and both routes ended with no
router violation. The targets took 11 and 12 minutes with the finishing
steps. The finishing step's report of revision B read -17.3 ps of setup
at SS (13 endpoints) and -1.3 ps of hold at FF, as for fix-4.

Sign-off groups on these databases (``--only``, checkout of commit
c859744):

==================  ==============================  ==============================
Group               ECO 1 on fix-4                  Revision B on fix-4
==================  ==============================  ==============================
``frozen``          pass (8 items)                  pass (9 items)
``equiv``           pass                            pass
``lvs``             pass (7 items)                  pass (7 items); the two
                                                    shorts of eco-5 are gone
``slack``           setup -17.3 ps (12 ep.),         as ECO 1
                    hold -1.3 ps at FF, as fix-4
``electrical``      not run                         one scan-in pin
                                                    (``u_cl_port.g_cd_stage[3].
                                                    beat_q[8]``) at 0.3224 ns
                                                    against 0.32 ns, as in eco-5
``parasitics``      not run                         seven nets with no or partial
                                                    parasitics, the same as in
                                                    eco-5 (``scan_enable_net_0_
                                                    190``, ``clknet_leaf_112_
                                                    clk_regs``, three ``eco2_*``
                                                    nets and two more), though
                                                    LVS traces them whole; not
                                                    traced
==================  ==============================  ==============================

The other groups, ``drc`` and ``routing`` among them, were not run on
the ECO databases.

5 Run eco-7: both ECOs and ECO 2 alone on run fix-5
===================================================

``make eco1-route eco2-route`` ran on fix-5's final database with 10
threads, beside fix-5's sign-off run, and ``make eco2-alone-route`` with
6 threads after it. ECO 1 added its 3 cells and routed 14 nets, ECO 2 its
61 cells and 120 nets, with no router violation and no existing cell
moved before the route. Each target took 10 minutes with the finishing
steps, its detailed route 38 s (ECO 1, 11.9 GB) and 71 s (ECO 2, 12.5
GB). ECO 2 alone on revision A ran to its end for the first time. Its
first start was ended by the kernel for memory, beside two sign-off runs
and the views.

Revision B's whole sign-off run (``signoff/rosefinch_ha_eco2.toml``,
checkout of commit d60b857, 4 jobs) gave:

==================  ==============================================================
Group               Revision B on fix-5
==================  ==============================================================
``frozen``          pass (9 items)
``equiv``, ``lvs``  pass
``slack``           setup -31.4 ps (13 endpoints), hold -6.0 ps at FF, as fix-5
``routing``         592 markers (578 in fix-5), the same kinds
``electrical``      one scan-in pin (``u_cl_port.g_cd_stage[3].beat_q[8]``) at
                    0.3233 ns against 0.32 ns, as in eco-5 and eco-6
``parasitics``      the seven nets of eco-5 and eco-6 with no or partial
                    parasitics, though LVS traces them whole; not traced
``power``, ``ir``   stopped: the parasitics name a net
                    ``u_csr.parity_bank[1]$_SDFFE_PN0P_`` that the layout's
                    netlist lacks (a net that ECO 2's script names after its
                    new status flop); not traced
``drc``             M2.S.6 30, M3.S.6 120, M4.S.2 14 and M5.S.2 2, as fix-5
``mutants``         25 of 30 caught (83.3%, bar 85%) on B's RTL: survivors 6, 7,
                    15 (one bit of the cluster port's AR ID table), 19 and 20
``record``          stopped: runs/signoff.csv has no row of this configuration
==================  ==============================================================

The slew pin's input net is the output of
``g_bank[2].u_bank.parity_error`` (an SDFHx1's QN), to which ECO 2 adds
the inverter ``eco2_event_2_gate``, an INVx5 that its script chooses, so the
flop's weak output drives the extra load. The seven nets and the net that
stops the power run all touch ECO 2's new status flops. The power run's log shows the
parasitics reader failing on pin nodes of ``u_csr.parity_bank[1]``
(STA-1650, "net ... not found"), though the layout's netlist names that
flop as it names the synthesized ones. The cause lies in how ECO 2's
script names or connects its flops and was not found.

The run took 61 minutes and ended SIGNOFF FAIL, 20 groups passing, the
RTL item, the clock group, gate-level simulation and the bench among
them. The mutant draw of B differs from A's in survivor 15, which no
test of the B bench sees.

The whole runs of ECO 1 and of ECO 2 alone were started on the same
checkout after it (3 jobs each) and had not ended when this record was
written, 60 minutes in. The groups that had ended by then:

==================  ==============================  ==============================
Group               ECO 1 on fix-5                  ECO 2 alone on fix-5
==================  ==============================  ==============================
pass                size, placement, structure,     size, placement, structure,
                    grid, design, frozen, equiv,    grid, design, frozen, equiv,
                    crossings, LVS, macros,         crossings, LVS, macros,
                    parasitics, electrical,         corners, coverage, bench,
                    corners, power, IR, coverage,   gate-level simulation
                    bench, gate-level simulation
fail                slack and routing, as A         slack and routing, as A;
                                                    electrical, parasitics,
                                                    power and IR as B
==================  ==============================  ==============================

ECO 1 alone passes the electrical, parasitics, power and IR groups, so
B's misses there come from ECO 2.
