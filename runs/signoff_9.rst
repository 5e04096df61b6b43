.. ============================================================================
.. signoff_9.rst  Sign-off runs of B and ECO 2 alone on eco-11
.. ============================================================================

=================================================
Sign-off runs on eco-11
=================================================

1 Revision B
============

``signoff run signoff/rosefinch_ha_eco2.toml -j 4 --record`` ran on
revision B's final database of run eco-11 (eco_6.rst, section 3), from a
checkout of commit 05184ad with no row of B in signoff/pending. It took
62 minutes, for its first 12 minutes beside ECO 2 alone's detailed route
and then beside ECO 2 alone's sign-off run, and ended SIGNOFF PASS with 29
groups passing and antenna, rebuilt, levels, faults and record not
applicable. runs/signoff.csv holds its record.

The following table compares its figures with eco-10, where the slew
step's held route had left the routing and DRC markers.

==================  ==========================  ==========================
Group               eco-10 (slew after route)   eco-11 (sized before)
==================  ==========================  ==========================
Setup at SS         +5.0 ps                     +1.4 ps
Hold at FF          +2.6 ps                     +1.2 ps
Cells               61 added, 10 resized        61 added, 45 resized, 2
                    against ECO 1, 0 moved      moved, against ECO 1
Routing rules       8 markers                   0
DRC sample          1 marker (M3.S.6)           0 (114 of 567 windows)
Electrical          passes                      passes, worst slew 298 ps
                                                at SS (320)
Clock-pin slew, TT  55.2 ps at worst (60)       51.7 ps at worst (60)
IR drop, power      1.78%, 119.2 mW             1.78%, 119.2 mW
Mutants             26 of 30                    26 of 30
==================  ==========================  ==========================

The 45 resized cells are the 38 drivers of the sizing ahead of the route
and the 7 swaps. The two moved cells are drivers that the legalizer moved
by 0.6 um in all. The worst setup path runs from the cluster port's AR address
register ``u_cl_port.ar_addr_q[40]`` to ``u_tracker.g_entry[3].state_q[0]``,
one of the entry-state registers that went to SLVT (eco_6.rst, section
3). The worst hold path at FF is the fabric input ``fb_cddata[0]`` to
``u_fb_port.cd_data_q[0]``, the path that fails in ECO 2 alone (section
2).
The own checks pass on the database (eco_6.rst, section 4).

2 ECO 2 alone
=============

``signoff run signoff/rosefinch_ha_eco2_alone.toml -j 4 --record`` ran on
ECO 2 alone's final database of run eco-11 (eco_6.rst, section 5), from a
checkout of commit 7b40bce with no row of ECO 2 alone in signoff/pending.
It took 59 minutes beside B's run and ended SIGNOFF FAIL with 26 groups
passing. runs/signoff.csv holds its record. The following table gives the
groups that did not pass.

============  ==============================================================
Group         Finding
============  ==============================================================
frozen        5 clock buffers changed master (``delaybuf_4_clk`` and four of
              the ``u_w_low_gate`` branch, ``BUFx12_ASAP7_75t_L`` to ``_R``)
slack         hold at FF -3.5 ps from ``fb_cddata[0]`` to
              ``u_fb_port.cd_data_q[0]``, 2 endpoints, in both modes
routing       not judged: the kernel ended the rule check's router for memory
              after 28 minutes, while a timing query of this work ran beside
              both sign-off runs
============  ==============================================================

DRC (0 markers in 114 of 567 windows), LVS, equivalence, electrical
(worst slew 304.9 ps at SS), clocks (51.7 ps of clock-pin slew at TT
in B, 53.7 ps here), IR drop (1.79%), power (121.2 mW), the bench and
the mutants passed. The frozen check counts 61 added, 88 resized and 1
moved cell.

The clock buffers came from the hold step of the swaps, which took the
cells of the launch clock path as candidates (eco_6.rst, section 5). With
that fixed and the swaps run again on the same route, ``signoff run
--only frozen,routing,slack`` passes frozen and fails hold at FF by 5.1 ps
from ``u_fb_port.w_low_data_q[103]`` to ``u_fb_port.w_row_data[103]`` (8
endpoints, -19.7 ps in all). The launch registers sit behind the
``u_w_low_gate`` branch, whose slowed buffers had mended these paths.

The launch registers' slower twins then mended those 8 endpoints
(eco_6.rst, section 5). On that database ``signoff run --only
frozen,slack`` passes frozen and fails hold at FF by 3.1 ps from
``fb_cddata[0]`` to ``u_fb_port.cd_data_q[0]`` (2 endpoints, -3.3 ps in
all), which signoff/pending now lists. The following table gives the
three attempts on ECO 2 alone.

==========================  ==============  ================================
Attempt                     Hold at FF      Other groups
==========================  ==============  ================================
eco-9, held route           passes          14 routing-rule, 2 DRC markers
eco-11, clock buffers       -3.5 ps, 2      frozen fails, routing not judged
eco-11, launch registers    -3.1 ps, 2      frozen and routing pass (routing
                                            judged on the database before)
==========================  ==============  ================================

The input path's capture register ``u_fb_port.cd_data_q[0]`` sits on the
fabric port's gated clock branch (``u_cd_pin_gate``), 56 ps after the strobe register
whose clock pin the input delay is given from. A delay cell ahead of the
register would mend it, but an ECO adds no cell after the route. Hold
repair on the placed database ahead of the whole-netlist route, as the
sizing does for slew, is the next attempt, and it has not been run.

