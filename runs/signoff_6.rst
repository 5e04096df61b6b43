.. ============================================================================
.. signoff_6.rst  Sign-off runs of A, ECO 1, B and ECO 2 alone on fix-6
.. ============================================================================

=================================================
Sign-off runs on fix-6
=================================================

1 Revision A
============

``signoff run signoff/rosefinch_ha.toml -j 4 --record`` ran on the final
database of run fix-6 (fix_2.rst, section 8), from a checkout of commit
ae06804 with the lock beside it, so the lock item was compared and
passed. The run took 63 minutes beside the ECO routes and two other
sign-off runs. It ended SIGNOFF FAIL with 25 groups passing. The slack
group failed only on its two pending rows, setup and hold, under which
nothing fails any more, so both rows are removed. Routing and DRC stay
open under their rows. runs/signoff.csv is its record.

The following table compares the groups that changed with fix-5.

==================  ==========================  ==========================
Group               fix-5                       fix-6
==================  ==========================  ==========================
Setup at SS         -31.4 ps, 13 endpoints      +4.3 ps
Hold at FF          -6.0 ps, 5 endpoints        +1.7 ps
LVS                 passes                      passes (after vt_apply.tcl)
Routing rules       578 markers                 578 markers
DRC sample          166 markers                 166 markers
IR drop, power      1.79%, 121.2 mW             1.79%, 121.2 mW
Mutants, RTL item   pass                        pass
==================  ==========================  ==========================

The worst setup path is still ``u_tracker.snoop_cmd_valid`` to
``u_tracker.mem_cmd_ptr[1]``, now at +4.3 ps, and the worst hold path at
FF is a fabric snoop-data input (+1.7 ps), whose port buffers are now
RVT. The wiring is that of fix-5, so the routing and DRC markers are the
same pairs between routed and held nets.

The first sign-off run of fix-6 stopped in LVS with 62 open nets, the
nets of the cells that the resizer had swapped (fix_2.rst, section 8).
It was ended there, and its ECO routes were made again on the repaired
database.

The own checks on fix-6's final database pass: the SLVT share is 11.39%
of 101,047 cells (tests/check_vt.py), and the scan shift simulation
passes through the 16 chains of 132 to 1,446 flops in 1,702 shift cycles
(tests/scan/check_scan_shift.py).

2 Revision B and the ECO configurations
=======================================

ECO 1, ECO 2 on it (revision B) and ECO 2 alone were routed again on
fix-6 (run eco-8) with the committed scripts, among them two changes to
ECO 2:

- Its new flops take revision A's escaped names
  (``u_csr.parity_bank\[1\]$_SDFFE_PN0P_``). The unescaped names of
  run eco-7 matched no cell in the parasitics' pin names, which left
  seven nets with partial parasitics and stopped power and IR.
- Its event inverters are INVx2 instead of INVx5. The INVx5 on bank 2's
  parity-error flop loaded the flop's scan-chain output to 323 ps at SS
  against 320. An INVx1 was tried first and gave 374 ps on the 146 um
  wire to the register block at global route.

Each ECO route ended with no router violation, and none moved an existing
cell before the route. Three sign-off runs ran at a time from a checkout
of commit ae06804 with the lock beside it, B with ``--record``. Two of
them were first ended by the kernel for memory when four ran side by
side, and ECO 2 alone's run was stopped after its eighteenth group to
give its memory to A and B.

=============  ===================  ===================  ===================
Group          ECO 1                B (both ECOs)        ECO 2 alone
=============  ===================  ===================  ===================
frozen, equiv  pass                 pass                 pass
LVS            pass                 pass                 pass
electrical,    pass                 pass (B's slew pin   pass
parasitics                          of eco-7 is gone)
slack          pass                 pass                 pass
power, IR      pass                 pass                 pass
bench,         pass                 pass                 pass (bench)
coverage
gatesim, RTL   pass                 pass                 not run
routing        581 markers          594 markers (group   not run
                                    run alone; the whole
                                    run's tile was ended
                                    by the kernel)
DRC sample     166 markers          168 markers          not run
mutants        26 of 30 (86.7%)     26 of 30 (86.7%)     not run
=============  ===================  ===================  ===================

B's run ended SIGNOFF FAIL with 27 groups passing, power 119.2 mW, and
failed only DRC and the unfinished routing group. Its ``--record`` wrote
B's rows of runs/signoff.csv. B's mutant group passes. Survivor 15 of eco-7 (bit 13 of the cluster
port's AR ID table read inverted) is now caught by the bench case
``ar_id_full``, which keeps 14 cluster reads waiting on held fabric
snoops and answers them one at a time. The survivors are 6, 7, 19 and 20
(README, open items).

The routing group of B did not end: one tile of its rule check took about
11 GB and was ended by the kernel with two sign-off runs beside it.
``signoff run --only routing`` then ran the group alone on B's database
(14 minutes) and counted 594 markers, 592 in eco-7. ECO 1 has 581 markers,
three more than A. ECO 1's run ended SIGNOFF FAIL with 27 groups passing
(setup +4.3 ps, hold +0.5 ps): routing and DRC as A, and its record item,
since runs/signoff.csv has no row for it (the run was not made with
``--record``).
