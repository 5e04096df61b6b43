.. ============================================================================
.. signoff_5.rst  Whole sign-off run of revision A on fix-5
.. ============================================================================

==========================================
Sign-off run of revision A on run fix-5
==========================================

1 Run
=====

``signoff run signoff/rosefinch_ha.toml -j 4 --record`` ran on the final
database of run fix-5 (fix_2.rst, section 7), from a checkout of commit
d60b857 whose folder has no lock beside it, so the lock item was not
compared. The three locked limit files of that checkout equal the lock
byte for byte. The run took 58 minutes, beside ECO 1's and ECO 2's
routes and then B's sign-off run, and ended SIGNOFF FAIL: 23 groups
passed, clocks failed only on its stale pending row, and routing, DRC
and slack stay open under their pending rows. runs/signoff.csv is its
record.

2 Result
========

The groups that do not pass, and those that changed since fix-4, are
given below.

==================  ==============================================================
Group               Result
==================  ==============================================================
``slack``           setup -31.4 ps at SS in ``func`` (13 of 37,279 endpoints,
                    0.234 ns in all), ``u_tracker.snoop_cmd_valid`` to
                    ``u_tracker.mem_cmd_ptr[1]``; hold -6.0 ps at FF in both
                    modes (5 endpoints, ``fb_cddata[31]`` to
                    ``u_fb_port.cd_data_q[31]``)
``routing``         578 markers: corner spacing on M2 to M4 (128, 303, 19),
                    end-of-line keep-out on M2 to M5 (3, 12, 72, 12),
                    end-of-line spacing on M3 to M5 (4, 20, 1), metal spacing
                    on M4 (4); fix-4 had 665
``drc``             M2.S.6 30, M3.S.6 120, M4.S.2 14 and M5.S.2 2 in 114 of
                    the 567 windows (fix-4: 30, 101, 14 and none)
``clocks``          every item passes: clock-pin slew at TT 48.4 ps at worst
                    (114.5 ps and 9 pins over 60 ps in fix-4), port skew of
                    ``mem_clk`` 46.0 ps at SS against 55.55 ps (55.5 ps in
                    fix-4); the group failed on its pending row, which must go
``rtl``             pass (7 items, 3,187 s into the run)
``ir``              VDD 1.72%, VSS 1.79% (an estimate: typical-only macro
                    power)
``power``           121.2 mW at TT on the workload run
==================  ==============================================================

Size, placement, structure, grid, design, crossings, LVS, equivalence,
electrical, parasitics, corners, macros, coverage, bench, gate-level
simulation, the constraint groups, mutants and the goals pass as well.

3 Causes
========

The clock-pin slew is closed by the fix stage's leaf buffer moves: the
leaves that fix-4 left 90 um from their registers now have their buffer
among them.

The hold misses are the fabric port's snoop-data inputs. Their input
delay refers to the clock of the port registers (0.236 ns at FF at
``u_fb_port.rack_fifo_q[13][2]``), while ``u_fb_port.cd_data_q[31]``
is clocked through the gated ``cd_pin_clk`` branch and a split leaf
(``clkbuf_4_2__f_u_fb_port.cd_pin_clk_split``, 64 ps) at 0.301 ns. The
hold repair of the fix stage stopped on it with RSZ-0064 in passes 2 and
3. The split buffer stands at the mean place of its registers, so its
input wire is long, and a port register's capture clock came 65 ps
after the reference.

The setup paths are those of fix-4, 14 ps worse after fix-5's reroutes
(fix_2.rst, section 7). The routing and DRC markers lie between nets
routed by the fix stage and nets that it held, as in fix-4.

4 Own checks
============

The project's own checks ran on fix-5's final database after the
sign-off run. The scan shift simulation passed (17,715 flops on 16
chains, 1,702 shift cycles, chains of 132 to 1,446 flops), and the SLVT
share is 11.37% of 101,047 cells against 35%. The four-state check was
not run on this checkout.
