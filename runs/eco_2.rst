.. ============================================================================
.. eco_2.rst  Both ECOs on int-2 to global route, with equivalence
.. ============================================================================

===================================================
Run eco-2: revision B on int-2 through global route
===================================================

1 Run
=====

The patched sources of ECO 1 and of ECO 1 and 2 were synthesised again
with the flow's settings (``-noabc -nofsm -nordff``), and both ECO scripts
were run on a copy of the global-routed database of run int-2, which was
built from the same RTL and flow with ``-nordff``. ECO 2 was run on ECO 1's
result and once more alone on revision A. Each run ended at global
routing, and the equivalence item of each ECO's sign-off configuration was
run on the result. The commands were the following, from the checkout's
root, with int-2's ``5_1_grt.odb``, ``5_1_grt.sdc`` and ``1_2_yosys.v``
copied into ``build/flow/results/asap7/rosefinch_ha/base``::

    make -j3 eco-synth
    make eco-flop-names
    make eco1-grt ECO_START_STAGE=5_1_grt
    make eco2-grt
    make eco2-alone-grt ECO_START_STAGE=5_1_grt
    make eco-equiv ECO_EQUIV_STAGE=5_2_eco_grt ECO_EQUIV_CORES=2
    signoff run signoff/rosefinch_ha_eco1.toml --only rtl -j 3 -D stage=5_2_eco_grt \
      --out build/signoff/eco1_rtl
    signoff run signoff/rosefinch_ha_eco1.toml --only frozen,goals -D stage=5_2_eco_grt \
      -D start=5_1_grt --out build/signoff/eco1_frozen

The last two were run for ECO 2 as well, with ``-D start=5_2_eco_grt``.

Each synthesis took under 5 minutes on one thread, and each ECO run 4 to
6 minutes on at most 3, most of it in global routing.

2 Register names
================

Every flop of the three resyntheses carries its register's name, and every
register of int-2's netlist is found in each. The check reads the flop
instances of each netlist and compares their names, less the mapping
suffix, with revision A's::

    eco1_synth/1_2_yosys.v: 0 generated, 0 of revision A missing, new:
    eco2_synth/1_2_yosys.v: 0 generated, 0 of revision A missing, new: u_csr.parity_bank[0]
        u_csr.parity_bank[1] u_csr.parity_failed u_csr.parity_seen u_csr.parity_toggle
    eco2_alone_synth/1_2_yosys.v: 0 generated, 0 of revision A missing, new: (the same five)

The same check fails on the netlist of signoff-2, which was synthesised
without ``-nordff``::

    1_2_yosys.v: 27 generated, 58 of revision A missing, new:
      _159701_ _159702_ _159703_ ...

The five new flops have exactly the names that ``eco2.tcl`` gives them
(``u_csr.parity_toggle$_SDFFE_PN0P_``, ``u_csr.parity_seen$_DFF_P_``,
``u_csr.parity_failed$_SDFF_PN0_``, ``u_csr.parity_bank[1:0]$_SDFFE_PN0P_``).

3 Cells
=======

The following table gives the scripts' own counts. No existing cell moved
or changed master in any run, against the goal of at most 300.

=====================  ===========  =============  =================================
ECO                    Cells added  Cells moved    Pins moved to new nets
=====================  ===========  =============  =================================
ECO 1 on revision A    3            0              2 (``can_alloc_read`` terms)
ECO 2 on ECO 1         61           0              ``irq``, ``rdata[2:0]``, 2 SI
ECO 2 on revision A    61           0              ``irq``, ``rdata[2:0]``, 2 SI
=====================  ===========  =============  =================================

ECO 1 found two cluster terms behind ``u_tracker.can_alloc_read``, where
the design expected one. Synthesis had duplicated the term, so both pins
moved to the new stall gate::

    eco1: _113178_ (AO221x1_ASAP7_75t_L) pin C: cluster 1, fabric 0
    eco1: _112080_ (OR3x1_ASAP7_75t_R) pin A: cluster 0, fabric 1
    eco1: _112017_ (AOI221x1_ASAP7_75t_SL) pin C: cluster 1, fabric 0
    eco1: 3 cells added, 2 cluster read pins moved

ECO 2 added 58 cells in its first run. Two faults of that version were
fixed, and both runs of ECO 2 above are of the fixed script.

The toggle into ``clk`` had no delay cell and missed hold at FF by 18.1 ps
(``u_csr.parity_toggle`` to ``u_csr.parity_seen``). Revision A's toggles
pass one ``HB4xp67`` there. The new toggle now passes two, which gives
+73.3 ps.

The logic that picks the lowest bank read the QN nets of the banks'
``parity_error`` flops directly, so each of those nets ran to the register
block as well as to the new inverter beside the flop. Bank 2 lies 146 um
from the block, and its QN pin then read 684 ps of slew and 54.7 fF at
placement estimates (limits 320 ps and 46.1 fF). That logic now reads only
the inverted events at the block, and the four inverters are x5.

4 Global route
==============

Int-2's database holds guides but no wires, so the global router of each
ECO run routed every net, not only the 12 to 104 nets that the scripts
touched. The following table compares the results with int-2's own global
route.

=====================  ============  ============  =============  ==========
Database               Wire (um)     Nets          Usage          Overflow
=====================  ============  ============  =============  ==========
int-2 ``5_1_grt``      1,348,093     102,252       32.12%         0
ECO 1                  1,348,341     102,255       32.12%         0
ECO 2 on ECO 1         1,349,410     102,316       32.15%         0
ECO 2 on revision A    1,347,507     102,313       32.10%         0
=====================  ============  ============  =============  ==========

The scripts' timing on global-route parasitics, in the flow's SDC with
both corners, is given in the following table. Every path through a new
cell meets. The block's worst figures are revision A's own misses and
move by about 10 ps from one full reroute to the next (ECO 2 on ECO 1
read -84.6, -63.4 and -81.9 ps in the three runs of this trial).

=====================  =====================  =====================  ===================
ECO                    Setup, new paths (SS)  Hold, new paths (FF)   Block setup, hold
=====================  =====================  =====================  ===================
ECO 1                  +72.6 ps               +109.7 ps              -73.9, -29.8 ps
ECO 2 on ECO 1         +427.6 ps              +17.9 ps               -81.9, -31.3 ps
ECO 2 on revision A    +427.6 ps              +17.6 ps               -71.5, -30.7 ps
=====================  =====================  =====================  ===================

The closest hold path of ECO 2 runs from bank 0's ``parity_error`` to
``u_csr.parity_failed``, within the flow's hold margin of 16 ps. The
slowest ECO 1 path runs from ``u_tracker.free_count[1]`` through the new
stall gate into the tracker's entry registers.

Bank 2's ``parity_error`` QN pin also drives a scan wire of 137 um to
``u_cl_port.g_cd_stage[3].beat_q[8]`` and already reads 408.7 ps of slew in
int-2 at placement estimates. ECO 2 adds one inverter input there, and the
pin reads 440.9 ps. The event wire that the inverter drives reads 182 ps.

5 Equivalence
=============

Each ECO database at global route was compared with the resynthesis of
its own patched RTL (``-D stage=5_2_eco_grt``)::

    signoff 1.6d: rosefinch_ha_eco1 (block, asap7)
    PASS  equiv        6 of 6 items passed, 60 s
            note: compared only with scan_en = 0
    signoff 1.6d: rosefinch_ha_eco2 (block, asap7)
    PASS  equiv        6 of 6 items passed, 50 s
            note: compared only with scan_en = 0

The proofs cover 793 outputs, 1,696 macro inputs and every register's
next state, clock and reset (17,715 registers for ECO 1 and 17,720 for
ECO 2). The scan outputs are left out, as ``[[inserted]]`` states, and
``points.txt`` lists nothing that was not proved. The same item, given
int-2's database in place of ECO 1's (a link ``eco1/revision_a.odb`` and
``-D stage=revision_a``), fails on the registers behind the cluster's
read term::

    FAIL  equiv        5 of 6 items passed, 150 s
            fail registers: 3257 of 17715 registers' next states differ from the
            synthesised netlist: u_cl_port.ar_head_q, u_cl_port.ar_id_busy_q[0][0], ...

The item ``rtl`` compares the same databases with the patched RTL
directly. It passed for both, with 74 compare points left to the random
cycles in each, the same pointer bits in both::

    rosefinch_ha_eco1: PASS  rtl  7 of 7 items passed, 691 s
            note: not a full proof: 74 of 56048 compare points rest on 20000 random
            cycles (u_cl_port.cd_row_ptr[5], u_cl_port.r_read_ptr[5],
            u_cl_port.w_done_ptr[5] and 71 more)
    rosefinch_ha_eco2: PASS  rtl  7 of 7 items passed, 723 s
            note: not a full proof: 74 of 56063 compare points rest on 20000 random
            cycles (the same three and 71 more)

6 Frozen items
==============

With the start's stage given as well (``-D start=5_1_grt`` for ECO 1 and
``-D start=5_2_eco_grt`` for ECO 2), the frozen item compares each ECO
database with the one that it started from::

    rosefinch_ha_eco1: PASS  frozen  8 of 8 items passed, 71 s
    rosefinch_ha_eco2: PASS  frozen  9 of 9 items passed, 65 s
            note: clock_tree: frozen.except allows 5 changes

Its figures agree with the scripts' counts (3 and 61 cells added, none
removed, resized or moved), and the goal item passes ``cells_moved`` at
0 of at most 300. No signal wire was compared, because neither database
holds any (``nets_rerouted`` is 0). The goal item itself ended in an
error, because its other goals need figures of checks that were not run.

7 Not run
=========

Neither ECO has a final database. A run of either configuration without
``-D stage`` needs ``build/flow/results/asap7/rosefinch_ha/eco1/6_final.odb``
and ``6_final.gds`` (and the same under ``eco2/``), which only a detailed
route of the changed nets, fill and the flow's finishing steps can write.
The frozen item without ``-D start`` needs revision A's
``base/6_final.odb`` for ECO 1, and int-2's detailed route had not ended.
The equivalence proofs read only the netlist, so the global-route
databases serve them.

The layout and timing checks and the bench on the patched copies were not
run. ECO 2 on revision A has no sign-off configuration, so it was not
proved. The scripts' timing is on global-route estimates only, and the
slew figures are placement estimates.
