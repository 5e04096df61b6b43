.. ============================================================================
.. signoff_7.rst  Sign-off runs of A and B on fix-7
.. ============================================================================

=================================================
Sign-off runs on fix-7
=================================================

1 Revision A
============

``signoff run signoff/rosefinch_ha.toml -j 4 --record`` ran on the final
database of run fix-7 (fix_3.rst), from a checkout of commit b278bca with
the lock beside it and with signoff/pending empty. It took 58 minutes
beside B's run and ended SIGNOFF PASS with 28 groups passing and frozen,
antenna, rebuilt, levels, faults and record not applicable.
runs/signoff.csv is its record.

A first whole run on the same database, with the two pending rows of
fix-6 still listed, showed every routing rule clean and failed the
routing group only on the stale row ("nothing fails under the pending
row"). The rows were removed and that run was stopped before DRC, so the
run above is the one that counts.

The following table compares the groups that changed with fix-6.

==================  ==========================  ==========================
Group               fix-6                       fix-7
==================  ==========================  ==========================
Setup at SS         +4.3 ps                     +5.1 ps
Hold at FF          +1.7 ps                     +2.8 ps
Routing rules       578 markers                 0
DRC sample          166 markers                 0 (114 of 567 windows)
LVS                 passes                      passes
Clock-pin slew, TT  passes                      53.3 ps at worst (60)
IR drop, power      1.79%, 121.2 mW             1.79%, 121.2 mW
Mutants             26 of 30                    26 of 30
==================  ==========================  ==========================

The worst setup path at SS now runs from ``g_bank[1].u_bank.s2_tag[12]``
to ``g_bank[1].u_bank.pend_row[56]`` (+5.1 ps), and the worst hold path at
FF is the fabric input ``fb_wstrb[2]`` into ``u_fb_port.w_strb_q[2]``
(+2.8 ps). VDD drops 1.72% and VSS 1.79% (12.6 mV at the buffer group's
SRAM ``u_databuf.u_ram1``). Power and IR rest on the typical-only SRAM
models and are estimates.

The own checks on fix-7's final database pass. The SLVT share is 11.45%
of 101,047 cells (tests/check_vt.py), and the scan shift simulation
passes through the 16 chains of 132 to 1,446 flops in 1,702 shift
cycles (tests/scan/check_scan_shift.py).

2 Revision B and ECO 1
======================

ECO 1, ECO 2 on it (revision B) and ECO 2 alone were routed on fix-7 with
the committed scripts (run eco-9). ECO 1 added 3 cells and routed 12
nets, and ECO 2 added 61 cells and routed 104 nets, each with every other
net held and with no router violation. No existing cell moved before the
route. Each route and its finishing steps took 9.5 to 10.4 minutes.

B's run (``signoff run signoff/rosefinch_ha_eco2.toml -j 4 --record``, 66
minutes beside A's) ended SIGNOFF FAIL with 27 groups passing. Frozen,
equivalence, LVS, timing, power, IR, the bench, the gate-level
simulation, the RTL item and mutants pass. The following table gives
its figures.

====================  ==========================================
Figure                B on fix-7 (eco-9)
====================  ==========================================
Setup at SS           +5.1 ps
Hold at FF            +2.3 ps
Cells moved           0 (goal at most 300); clock tree, ports,
                      pins and M8 to M9 unchanged
Routing rules         10 corner-spacing markers, 8 on M2 and 2 on
                      M3
DRC sample            2 markers of M3.S.6, at the two M3 routing
                      markers
IR drop, power        1.78% (VSS), 119.2 mW
Mutants               26 of 30
====================  ==========================================

Each of the ten markers joins a net that an ECO routed with one that it
held, the case that fix_2.rst describes, and eight lie at the register
block on the north edge, where ECO 2's status register was added.
In revision A the route of the whole netlist (fix_3.rst) removed this
class. The same route of B's netlist has not been run.

ECO 1's run (``--record``, 59 minutes beside ECO 2 alone's and the CI
run) ended SIGNOFF FAIL with 27 groups passing. Setup is +5.1 ps at SS,
hold +2.7 ps at FF, no cell moved, and power 119.2 mW. It misses two
corner-spacing markers of the routing rules and one DRC marker of M3.S.6.
Both routing markers are also among B's ten (``_003177_`` and
``_061198_`` on M2, ``_008764_`` and ``_076595_`` on M3), so ECO 1's
route makes them and ECO 2's route makes the other eight.

ECO 2 alone's whole run on fix-7 (without ``--record``) counted 14
corner-spacing markers in its routing group, 10 on M2 and 4 on M3, most
of them at the register block like B's. Its frozen, equivalence, LVS,
timing, power, IR, bench and coverage groups passed, and its other
groups had not ended when this record was written. The own checks pass on the ECO databases: the
scan shift through all chains on ECO 1, B and ECO 2 alone, and their SLVT
shares of 11.45%, 11.44% and 11.44%.
