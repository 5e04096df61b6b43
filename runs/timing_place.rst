.. ============================================================================
.. timing_place.rst  Placed timing of the hazard-check fix
.. ============================================================================

===========================================
Runs timing-place-1 to 5: hazard-check fix
===========================================

1 Runs
======

Each run took the RTL through synthesis, floorplan, placement and the
placement checks with ``make place`` (4 threads for runs 1 to 4, 6 for
run 5). Slack is at the slow corner in ``func`` with ideal clocks and
placement parasitics. The base is the placed database of commit 0e8b338,
which CI run ``ci-place-2`` reproduced exactly.

2 Cause
=======

The worst paths of the base ran from the cluster port's skid buffers to
the tracker entries (-609.2 ps). The hazard-check cycle carried the
intake's grant, a multiplexer of the requesters' lines, the compare against
every entry, the absorption search on the same comparators and the entries'
next-state logic. The memory interface's binary queue head fanned out to
about 300 loads before the ``mem_clk`` staging (-52.4 ps in
``trial-place-1``).

3 Changes
=========

The following table gives the changes of each run and its result. Hold
was -12.2 ps in each run before the tree.

================  =============================================  ========  ============
Run               Change                                         WNS (ps)  TNS (ps)
================  =============================================  ========  ============
base (0e8b338)    none                                           -609.2    -1,280,698
timing-place-1    compare per requester ahead of the grant,       -370.0      -945,557
                  absorption search on its own comparators in
                  two cycles, one-hot queue head in the memory
                  interface
timing-place-2    ID checks of both skid slots side by side,      -138.8      -156,714
                  counters without a carry chain per event,
                  reset tree leaves kept apart, bank bypass
                  select decided a cycle early, round-robin as
                  a select of fixed-priority picks
timing-place-3    free and used counts selected, successor        -117.1      -154,665
                  index without the eviction term, pop pointer
                  from the AW request, intake data multiplexer
                  on the ungated choice
timing-place-4    one-level round-robin, admission closed while   -128.5      -150,330
                  an entry searches (not kept)
timing-place-5    RTL of run 3, setup repair with placement       -48.8        -25,299
                  parasitics after repair_design
================  =============================================  ========  ============

Synthesis of run 3 gave 91,944 cells (17,684 flops, twelve macros) and
12,380 um2 of standard cells, about 5,900 cells and 900 um2 more than the
base. Synthesis had merged the eight leaf registers of the core reset tree
into one, which then drove the whole domain, so the leaves are now kept.
The own Verilator build of the bench passes all twelve runs on the RTL of
run 3 with the testbench of commit ca8a84d. The ``resets`` run fails in
the sign-off command's coverage and mutant builds, whose random stimulus
differs. Run at seeds 1 to 20 in the own build, ``resets`` fails at seed 7
with this RTL and at seeds 14 and 18 with the RTL before the fix, with the
same two symptoms (a memory write beat offered ahead of its request, and
stale read data after a reset), so the fault is older than the fix and is
listed in signoff/pending.

4 Remaining paths
=================

After run 3 the worst ``clk`` path runs from the memory interface's queue
tail through the memory command ready and the line port's round-robin into
the tracker's admission (-117.1 ps). The hazard-check cycle follows at
about -114 ps (cluster AW skid slot ID bit to a tracker entry's state), of
which about 440 ps is the grant's wire from the intake near the ports to
entries 40 to 100 um further east. The bank's compare cycle (macro output,
parity, victim choice, pending-write row) misses by 78 to 93 ps, and the
data buffer's strobe path by about 57 ps. ``mem_clk`` has +146.3 ps and
``cfg_clk`` +678.7 ps. The cluster AR input of the hazard check misses by
70 ps, so the margin of two gate levels for the first ECO is not there yet.

5 Setup repair after placement
==============================

The flow repaired setup only at the floorplan, without wires. Run
``timing-place-5`` adds ``repair_timing`` with placement parasitics after
``repair_design`` (flow/resize_post.tcl), which took 3:42 with 6 threads.
Worst slack went from -117.1 to -48.8 ps and TNS from -154,665 to -25,299
ps, within 5% of the period (-55.6 ps). The worst path is now the bank's
compare cycle, from the macro output of bank 0 to its slot tag register.
The starting utilization is 46.01%, the global placement overflow 0.193,
and the placement and floorplan checks passed in every mode. The shift mode
has +6,447 ps of setup slack.

The cluster AR input of the hazard check was 70 ps short in run 3, so it
had no margin of two gate levels for the first ECO, and it was not
measured separately in run 5. The SRAM timing rests on typical-only models, so these figures are
estimates.
