.. ============================================================================
.. signoff_8.rst  Sign-off runs of ECO 1 and B on eco-10
.. ============================================================================

=================================================
Sign-off runs on eco-10
=================================================

1 ECO 1
=======

``signoff run signoff/rosefinch_ha_eco1.toml -j 3 --record`` ran on ECO 1's
final database of run eco-10 (eco_5.rst, sections 3 and 4), after its
slew step. It ran from a checkout of commit 010732a, with the lock beside
it and with no row of ECO 1 in signoff/pending. It took 108 minutes beside
revision B's run, B's slew step and views, and ended SIGNOFF PASS with 29
groups passing and antenna, rebuilt, levels, faults and record not
applicable. runs/signoff.csv is its record.

A first run on the database before the slew step (checkout of 8ad3caf)
was ended by the kernel for memory after 19 groups, while B's detailed
route ran beside it. It had failed electrical on one pin
(``place22632/A``, 383.4 ps at SS against 320 ps), which led to the slew
step (eco_5.rst, section 4).

Setup at SS is +1.1 ps. The swaps of an ECO keep the clock buffers'
masters, so only two capture registers of the tracker went to their SLVT
twins for the last endpoints (eco_5.rst, section 3). The frozen check
counts 26 resized cells, the 25 swaps and the slew step's driver, and
no moved cell. The own checks pass on the database: the scan shift
through all 16 chains and an SLVT share of 11.47% of 101,050 cells.

The following table compares the groups that changed with eco-9.

==================  ==========================  ==========================
Group               eco-9 (held route)          eco-10 (whole netlist)
==================  ==========================  ==========================
Setup at SS         +5.1 ps                     +1.1 ps
Hold at FF          +2.7 ps                     +1.4 ps
Cells moved         0                           0 (26 resized, 3 added)
Routing rules       2 markers                   0
DRC sample          1 marker (M3.S.6)           0 (114 of 567 windows)
Electrical          passes                      passes (after the slew
                                                step)
Clock-pin slew, TT  passes                      53.9 ps at worst (60)
IR drop, power      1.78%, 119.2 mW             1.78%, 119.2 mW
Mutants             26 of 30                    26 of 30
==================  ==========================  ==========================

2 Revision B
============

``signoff run signoff/rosefinch_ha_eco2.toml -j 3 --record`` ran on
revision B's final database of run eco-10 (eco_5.rst, section 5), after
its slew step, from a checkout of commit 19f5f26 with no row of B in
signoff/pending. It took 106 minutes beside ECO 1's run and the others of section 1, and
ended SIGNOFF FAIL with 27 groups passing, routing and DRC failing, and
antenna, rebuilt, levels, faults and record not applicable.

The routing group found 8 corner-spacing markers on M3. The slew step
(eco_5.rst, section 5) routed 13 nets again with every other net held:
the 11 nets of the three resized drivers and 2 routed nets over them.
Four markers lie on ``net909`` (``input910`` to ``place22632``), against
the held nets ``_009139_``, ``_012146_``, ``_049294_`` and ``net17698``.
One lies between ``net18555``, an input of the resized ``_117682_``, and
``_033712_``; the DRC sample's one M3.S.6 marker is the same place. One
lies between the clock leaf of the resized flop's row gate and
``net21217``. Two lie 4 um from ``_117682_``, between the fabric port's
slot-gate clock leaf and ``net18871`` or ``u_databuf.write_data[23]``.
So the slew step's held route brought back the class that the
whole-netlist route had removed, as the held ECO routes did in eco-9. On
ECO 1 the same step routed 3 nets and left no marker.

The following table gives its figures against eco-9.

==================  ==========================  ==========================
Group               eco-9 (held route)          eco-10 (whole netlist)
==================  ==========================  ==========================
Setup at SS         +5.1 ps                     +5.0 ps
Hold at FF          +2.3 ps                     +2.6 ps
Cells               61 added, 0 moved           61 added, 10 resized
                                                against ECO 1, 0 moved
Routing rules       10 markers                  8 markers, all at the
                                                slew step's nets
DRC sample          2 markers (M3.S.6)          1 marker (M3.S.6)
Electrical          passes                      passes (after the slew
                                                step)
Clock-pin slew, TT  passes                      55.2 ps at worst (60)
IR drop, power      1.78%, 119.2 mW             1.78%, 119.2 mW
Mutants             26 of 30                    26 of 30
==================  ==========================  ==========================

The own checks pass on B's database: the scan shift through all 16
chains, with ECO 2's flops in two of them, and an SLVT share of 11.47%
of 101,111 cells.

3 Cause and next step
=====================

The slew misses come from the new route: a long net can come out with
more capacitance than in revision A's route (``net909``: 35.3 fF in A,
40.9 fF in ECO 1's route). Mending them after the route needs a wire
change, and any route with held nets can leave corner-spacing markers.
The next attempt gives the drivers their size before the whole-netlist
route, on the extraction of the start database, with a margin that
covers the change between two routes (17% on ``net909``). Then no net is
held after the route. It has not been run.

4 ECO 2 alone
=============

ECO 2 alone was not routed again in this run. Each whole-netlist route
takes about 27 GB and 80 minutes, and only one can run at a time beside
a sign-off run. Its database is still that of eco-9, with the held
route, and its pending rows stand.
