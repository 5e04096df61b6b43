.. ============================================================================
.. signoff_2.rst  First full pass of the frozen RTL to GDS and sign-off
.. ============================================================================

==================================================
Run signoff-2: frozen RTL to GDS and sign-off
==================================================

1 Run
=====

The RTL of commit 2227523, frozen at this run, was taken from a clean
build folder through synthesis, floorplan and placement with ``make final``
(8 threads) and the flow of commit 54d33f1. Detailed routing ran on 5
threads. Two stages were started twice, and only the second start of each
is in the figures below:

- The placement checks stopped ``make final``, because the floorplan
  check's chain trace followed a logic gate off two good chains. The own
  trace through buffers found all 16 chains complete (17,684 flops), the
  check was corrected (commit 54d33f1), and the stages from the clock tree
  on were run with the flow's own stage targets on the same placed
  database.
- The first clock-tree start repaired setup after the tree. It moved WNS
  from -198.8 to -133.1 ps in 20 minutes at about 12 s an iteration on the
  clock-gate enables and was stopped. The flow now repairs only hold there.
- The first detailed route was stopped in its second iteration at 40.4 GB.
  Its first iteration had taken 49 minutes and left 34,945 violations. The
  flow now ends after the first iteration (``DETAILED_ROUTE_END_ITERATION``
  of 1), so that a routed database reaches sign-off.

The CI run on a clean checkout of commit 10801c8 reproduced the placed
figures exactly (-13.4 ps, TNS -185.4 ps) and took 27 minutes.

2 Placement
===========

Setting ``scan_en`` free in the flow had left its own setup path timed at
900 MHz. Its tree to 17,700 flops takes about 330 ps after the clock tree,
so 13,000 SE endpoints failed after the tree and took the repair's effort.
Both sign-off modes hold ``scan_en`` constant, so the flow mode no longer
checks its setup (its hold is still checked).

==========================  ====================  ====================
Figure (func, SS)           timing-place-5        signoff-2
==========================  ====================  ====================
WNS                         -48.8 ps              -13.4 ps
TNS                         -25,299 ps            -185.4 ps
Hold (ideal clocks)         -12.2 ps              -12.7 ps
GPL overflow                0.193                 0.193
==========================  ====================  ====================

3 Clock trees
=============

The tree builder hangs each clock gate on the port's tree as a plain sink.
A snapshot of the stock tree on the placed database of timing-place-5,
taken before repair, showed the registers behind gates at 390 to 490 ps
against a median of 451 ps for all registers at SS,
and the gates' own clock pins at 236 to 402 ps. Clock-gate enables led the
setup misses (-306.7 ps), and the SRAMs were clocked 10 to 50 ps after the
registers. flow/cts_post.tcl now does three things before repair:

- Each gate whose registers arrive early gets tree buffers at its clock
  pin, one for every 25 ps missing (157 buffers on ``clk``).
- Each SRAM is clocked about 100 ps before its port's mean register
  arrival, from a twin of the nearest tree buffer that arrives early
  enough. The SRAM inputs had 240 ps of setup slack, and the read data
  starts the longest paths.
- Hold repair may use the HB delay cells.

The following table compares that snapshot with the tree of this run
before repair, in the flow's mode at SS with placement parasitics.

================================  ==================  ==================
Figure                            stock tree          own balancing
================================  ==================  ==================
WNS                               -306.7 ps           -198.8 ps
TNS                               -1,007,290 ps       -49,803 ps
Failing endpoints                 about 17,900        2,334
SRAM clock pins to clk registers  +10 to +50 ps       -71 to -90 ps
================================  ==================  ==================

The first column was timed with the SDC before the scan-enable change, so
it includes those endpoints. Its SRAM offsets are against the median late
arrival of the registers, those of the second column against the mean
register arrival (``make stage-report``). Hold repair then inserted 12,339
HB4xp67 delay cells (17,795 buffers in run signoff-1), in 50 of the
stage's 67 minutes. The mean
register arrivals after the tree were 437.2 ps (``clk``), 437.6 ps
(``mem_clk``) and 446.7 ps (``cfg_clk``) at SS.

4 Global route
==============

Global routing ended without overflow, with M2 and M3 adjusted to 0.45 and
0.35. The congestion picture (congestion_grt.png) shows the hot area over
the tracker, west of the centre. The following table gives the flow's
report::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      777944     346495   44.54%      0
    M3      1239246    575935   46.47%      0
    M4      1146936    427279   37.25%      0
    M5      1218932    280063   22.98%      0
    M6      902105     263283   29.19%      0
    M7      909709      41419    4.55%      0
    Total   6194872    1934474  31.23%      0

With global-route parasitics (``make stage-report``), ``func`` read setup
-263.1 ps (TNS -208,074 ps, 4,063 endpoints) at SS and hold -40.0 ps (93
endpoints) at FF. ``shift`` was clean (hold +11.4 ps at FF).

5 Detailed route
================

Detailed routing ran iterations 0 and 1 on 5 threads, 2 hours 8 minutes
for the stage at a peak of 43.2 GB. The first iteration left 34,945
violations, most of them on M2 (end-of-line keep-out 9,483, recheck 5,861,
shorts 2,407), and the second left 4,778. The following lines are the
router's count after the second iteration::

    Viol/Layer      M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl        0    0    0    0  115    0   62    0   12    0    2    0
    EOL              0  297    0   48    0   43    0    1    0    0    0    0
    Metal Spacing  228   85    0  728    0   96    0   18    0    5    0    2
    Recheck         18  438    0  317    0   36    0    0    0    0    0    0
    Short            0  155    3  106    0   60    0    3    0    0    0    0
    eolKeepOut       0 1488    0  190    0  207    0   15    0    0    0    0

The routed design has 1,111,528 um of signal wire and 1,239,810 vias. Fill
and the GDS followed (routed.png shows the cell density of the final
database). The flow's final report, in the flow's mode with the extracted
parasitics, gave the following figures.

======================  ====================  ====================
Corner                  Setup WNS / TNS       Hold WNS
======================  ====================  ====================
SS                      -251.4 / -179,706 ps  -3.1 ps
FF                      +210.4 ps             -42.5 ps
======================  ====================  ====================

Setup misses at 3,416 endpoints and hold at 107.

6 Sign-off
==========

The complete sign-off run on the final database (``signoff run`` of every
group, both modes, SS, TT and FF) ended SIGNOFF FAIL, and every miss now
stands in signoff/pending with its figure. Its slack items are given in
the following table, worst path first.

=============  =================================  ===============================================
Mode, corner   Setup (endpoints missing)          Hold (endpoints missing)
=============  =================================  ===============================================
func, SS       -251.4 ps (3,416), a tracker       -3.1 ps (2)
               entry's field-gate enable
func, TT       +114.1 ps                          -27.6 ps (23)
func, FF       +208.9 ps                          -42.5 ps (107), fabric read-data row scan-in
shift, SS      +6,374.5 ps                        -3.1 ps (2)
shift, FF      +6,663.8 ps                        -42.5 ps (107), the same scan-in pins
=============  =================================  ===============================================

The worst setup path starts at ``u_fb_port.ar_head_q`` (clock pin at
442 ps) and reaches ``u_tracker.g_entry[14].u_field_gate.u_icg/ENA`` at
1,519 ps through 1,077 ps of allocation logic. The gate's own clock pin
arrives at 270 ps, and the check needs a further 85 ps of setup::

    0.4420 ^ u_fb_port.ar_head_q$_SDFFE_PN0P_/CLK (SDFHx2_ASAP7_75t_L)
    1.5187 ^ u_tracker.g_entry[14].u_field_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    1.3810 ^ u_tracker.g_entry[14].u_field_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -0.0848  library setup time
    -0.2514  slack (VIOLATED)

The failing endpoints group as follows at SS: the tracker entries' line
registers (804, worst -144 ps), their other fields (about 1,200), the
data-buffer strobe registers (516, -84 ps), the port ID tables (500,
-109 ps) and the enables of 74 clock gates (tracker fields -251 ps,
strobes -149 ps, bank pending -150 ps, responses -143 ps). The worst hold
path is a scan-in pin whose launching register sits behind another row's
clock gate and is clocked 100 ps earlier, with one HB4xp67 between::

    0.2229 ^ u_fb_port.g_r_row[1].row_q[215]$_DFF_P_/CLK
    0.2946 v u_fb_port.g_r_row[0].row_q[215]$_DFF_P_/SI  (after hold30207, HB4xp67)
    -0.0425  slack (VIOLATED), FF

The other misses, in the sign-off run's own words:

- ``ir``: ``drop/VDD: 5.1204 % (at most 3), 35.8 mV at
  u_databuf.u_ram1.u_macro (232.718, 18.048)``, VSS 3.0079%. The drop map
  (ir_vdd.png, made by flow/layout_picture.py from the run's voltage file)
  rises from under 1% in the west to over 3% east of x = 200 um, where the
  memory interface and the data buffer lie and the last VDD strap of M9
  stands at x = 231.4 um.
- ``electrical``: 548 pins over the slew limit at SS, worst the SE pins
  of the bank clock gates at 0.48 ns (``scan_en``).
- ``clocks``: 70 register clock pins over 60 ps at TT (worst 125.2 ps on
  a snoop-slot leaf net), and ``u_mem_reset.first_stage`` 62.7 ps after
  the ``mem_clk`` mean at SS, against 55.6 ps.
- ``routing``: 2,796 markers on 1,691 nets and 300 shorts, ``lvs``: 166
  shorts, ``drc``: 149 markers on M4 and V3 to V6, all from the two-iteration
  route.
- ``gatesim``: ``core_reset`` failed on the final netlist from every start.
  The testbench asserted the core reset in the time step of a rising clock
  edge, and the zero-delay models of the two netlists resolve that race
  differently (the synthesised model read the new reset in both stages of
  the synchronizer, the final model in only one). The test now asserts it
  after a falling edge, as the other reset tests do, and a gate-level run
  of the same netlists (``signoff run --only gatesim``) then passed every
  test from every start.

Structure and crossings passed once the constant outputs and unread inputs
that the interface defines were listed with their reasons, and the three
clocks were declared related (one source, aligned at the ports). Equivalence
with the synthesised netlist and with the RTL, power (122.1 mW on the
workload at TT, an estimate, since the macros are typical-only), the
corners, parasitics, constraints and exceptions passed.

7 Next
======

- Finish detailed routing. M2 carries most of what is left. Where the
  violations lie has not been mapped yet; global routing showed its
  hottest gcells over the tracker.
- The clock-gate enables of the tracker entries, the search gate and the
  data-buffer strobe gates lead the setup misses after the tree (-130 to
  -230 ps in the runs of this record). They call for RTL changes (an enable one stage earlier or a
  coarser gate), since repair after the tree moved them slowly.
- Hold at FF (-42.5 ps, 107 endpoints) after extraction, and the slew
  and clock-pin misses: the fix round on the routed database (eco_1.rst).
- IR drop: wider M8 and M9 straps in the next run.
