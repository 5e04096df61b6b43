.. ============================================================================
.. signoff_10.rst  Sign-off run of ECO 2 alone on eco-12
.. ============================================================================

=============================================
Sign-off run of ECO 2 alone on eco-12
=============================================

1 The whole run
===============

``signoff run signoff/rosefinch_ha_eco2_alone.toml -j 4 --record`` ran on
ECO 2 alone's final database of run eco-12 (eco_7.rst), from a checkout
of commit f6ad828 with an empty signoff/pending. It ran alone among the
heavy jobs, beside the views of this database (run views-7) and the own
checks, and took 118 minutes, against 59 in eco-11. It ended SIGNOFF FAIL
with 28 groups passing and one failing, ``rtl``. runs/signoff.csv holds
its record.

Every group that failed in eco-11 passes:

==============  ============================  ==============================
Group           eco-11                        eco-12
==============  ============================  ==============================
slack, setup    +5.3 ps at SS                 +7.0 ps at SS
                                              (``u_mem_if.rd_slot_valid_q[0]``
                                              to
                                              ``u_databuf.write_data_q[224]``)
slack, hold     -3.5 ps at FF                 +4.0 ps at FF (``fb_cddata[31]``
                (``fb_cddata[0]``)            to ``u_fb_port.cd_data_q[31]``)
frozen          5 clock buffers changed       passes: 105 added, 80 resized,
                                              1 moved, no clock-tree change
routing         not judged (memory)           passes, 0 markers
==============  ============================  ==============================

The other figures: DRC 0 markers in 114 of the 567 windows; LVS, equiv
(the final netlist against the resynthesised patched RTL, 6 of 6 items)
and gatesim pass; worst slew 286 ps at SS against 320; clock-pin slew
50.6 ps at TT against 60; port skew 47.1 ps on ``mem_clk`` against 55.6;
IR drop 1.79% (VSS) against 3%; power 121.2 mW; mutants 26 of 30 and 19
of 20 in control logic. The power and IR figures rest on the SRAMs'
typical-only models and are estimates.

2 The RTL group
===============

``rtl`` compares the final netlist register by register with the patched
RTL. It passed in eco-11 on this configuration, whose RTL, synthesised
netlist and ECO script are the same here; eco-12 differs only in the 44
delay cells ahead of the route, the route and the swaps. In eco-12 it
reports:

- outputs: ``cl_cdready`` and ``fb_cdready`` differ (2 of 793);
- registers: 5,081 of 17,933 next states differ, the first being
  ``u_cl_port.cd_row_half``, ``cd_written_q``, ``complete_q`` and
  ``w_beat_q``;
- 40 registers of the RTL and 32 of the netlist without a partner, among
  them every bank's ``victim_pointer`` and ``parity_add`` and both
  ports' ``cd_beat_q``, which exist under the same names on both sides;
- clocks, resets, macro inputs and ports pass.

The check's folder shows a different course from its passing runs. In
the passing runs of A, ECO 1 and B (eco-10, eco-11) it read the RTL once
(``read_slang-written``) and ran ABC with ``-C 3000``, leaving 74 points
to random cycles, and ended 46 to 64 minutes after that read. Here, 57 minutes after that
first read, it read the RTL again in an optimised form
(``read_slang-optimised``), ran ABC on an AIG three times as large with
``-C 100``, and ended 118 minutes after the run's start with 2,514 registers marked as
differing and 2,567 unmatched. The first course's result was overwritten
in the folder, so what ended it was not seen.

The equiv group passes on the same final netlist against the
resynthesised patched RTL, and the six delay cells at endpoint pins connect as intended (each
``hold_pre`` cell between its old driver and its one endpoint, read from
the database). Whether the registers named have a cell of the repair in
their logic was not traced. The cause is not found in the design; section 3
gives the group's run alone.

A second run of the group alone (``--only rtl``, its own ``--out``) was
made on the same database with the check's folder copied every minute,
to keep the first course's result (section 3).

3 The RTL group alone
=====================

``signoff run signoff/rosefinch_ha_eco2_alone.toml -j 4 --only rtl --out
build/signoff/eco2_alone_rtl`` ran on the same database from the same
checkout, with nothing else on the machine, and ended SIGNOFF PARTIAL with
``rtl`` passing 7 of 7 items (ports, outputs, registers, clocks, resets,
macros, loops) in 12.8 minutes. It took the first course only: one read
of the RTL, three ABC rounds at ``-C 3000`` within four minutes of the
read, and the same 74 points on 20,000 random cycles as in the passing
runs of A, ECO 1 and B (``u_cl_port.cd_row_ptr[5]``,
``u_cl_port.r_read_ptr[5]``, ``u_cl_port.w_done_ptr[5]`` and 71 more). Its
points.txt lists those 74 and nothing else.

So on one database, one checkout and one tool the group passes alone and
fails in the whole run, where it left its first course after 57 minutes
for a second one whose differences the first course's proof contradicts.
No memory kill was logged. Why the whole run left the first course was
not found: ECO 1's whole run of eco-10 stayed in it for 64 minutes and
passed. signoff/pending lists the group with a reason starting 'tool:';
the group's run alone and the ``equiv`` group stand in for it.

A second whole run on the same database, from a checkout of commit
f6ad828 (empty pending list), started at 01:53 with the check's folder
copied every minute. The course repeated. The check read the RTL once,
as in the passing runs, but ran every ABC round at ``-C 100`` (20 rounds
in 54 minutes, against three at ``-C 3000`` in the run alone), and at 54
minutes it read the RTL again in the optimised form, as in the first
whole run. By then 25 other groups had passed, DRC among them. The end of
that run was not awaited for this record. In both whole runs the group
ran beside others at ``-j 4``, in the run alone by itself; what sets the
conflict limit was not found in the tool's help.

4 Own checks
============

``tests/scan/check_scan_shift.py`` on the final database passes: 17,720
flops on 16 traced chains, each shifted through. ``tests/check_vt.py``
passes: SLVT 11.48% of 101,152 cells (limit 35%).
