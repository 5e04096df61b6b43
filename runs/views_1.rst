.. ============================================================================
.. views_1.rst  Hand-off views of revision A
.. ============================================================================

=============================================
Runs views-1 and views-2: hand-off views
=============================================

1 Run
=====

The views of revision A were written from the final database of run
signoff-2 (``6_final.odb`` of the base variant) with 2 threads::

    make views VIEWS_RESULTS=/var/cache/rosefinch-ha/build/flow/results/asap7/rosefinch_ha/base VIEWS_NAME=a

The target copies the GDS and the SPEF and then runs flow/views.tcl through
the flow's ``run`` target in six OpenROAD sessions, one for each step. Each
session loads the flow's own library lists (``SLOW_LIB_FILES`` or
``FAST_LIB_FILES``, the SRAM views included). The SDC of each mode is
written from a session with both corners and the SPEF loaded and the tree
marked as built, so that the port delays refer to the routed tree. Each
timing model is written in a session with its own corner alone, from the
func SDC with its 1,224 ``set_driving_cell`` lines removed. The run took
9 minutes and passed its end check.

2 Views
=======

The following files were written under ``build/views/a``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Size (bytes)
     - Source
   * - ``rosefinch_ha.gds``
     - 165,665,656
     - copy of ``6_final.gds``
   * - ``rosefinch_ha.spef``
     - 203,580,209
     - copy of ``6_final.spef``
   * - ``rosefinch_ha.v``
     - 14,632,153
     - ``write_verilog`` without physical-only cells
   * - ``rosefinch_ha_power.v``
     - 29,906,285
     - ``write_verilog -include_pwr_gnd``, every cell
   * - ``rosefinch_ha.lef``
     - 312,276
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``rosefinch_ha_func.sdc``
     - 872,900
     - ``write_sdc``, func mode
   * - ``rosefinch_ha_shift.sdc``
     - 894,895
     - ``write_sdc``, shift mode
   * - ``rosefinch_ha_ss.lib``
     - 1,546,569
     - ``write_timing_model``, SS libraries, func mode
   * - ``rosefinch_ha_ff.lib``
     - 1,543,534
     - ``write_timing_model``, FF libraries, func mode

The netlist without power pins is identical to the flow's ``6_final.v``.
The abstract has 2,035 pins, the supplies on M9 among them, and blocks M1
to M9 in full. The flow extracts one SPEF only (OpenRCX with the
platform's single rule set), so both corners read that file.

3 Time per step
===============

The following times are each session's own, from the libraries to the
written view. The two copies took under a minute together.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Step
     - Time (s)
   * - netlist
     - 13
   * - abstract
     - 19
   * - SDC, func
     - 139
   * - SDC, shift
     - 160
   * - model, SS
     - 99
   * - model, FF
     - 97

4 Timing models
===============

Both models hold 783 clock-to-output arcs, 1,175 setup and 1,175 hold
checks, and the insertion delay of the three clocks. The first entry of
``irq`` (from ``cfg_clk``, at 1.44 fF) differs by corner as expected::

    rosefinch_ha_ss.lib  nom_voltage 0.63, nom_temperature 100
      pin("irq") rising_edge cell_rise  values("529.74139,533.90942,541.53101, ...
    rosefinch_ha_ff.lib  nom_voltage 0.77, nom_temperature 0
      pin("irq") rising_edge cell_rise  values("310.36859,312.35352,315.91052, ...

A second FF model was written once from the func SDC with its drivers left
in, to size the effect of the driving cell. The following table compares a
few of its values (rise, ps) with the delivered FF model.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Value at FF
     - With drivers
     - Delivered
   * - ``irq`` clock to output, 1.44 fF
     - 314.9
     - 310.4
   * - ``clk`` min_clock_tree_path
     - 192.3
     - 184.2
   * - ``clk`` max_clock_tree_path
     - 321.0
     - 312.7
   * - ``mc_rd_last`` hold
     - 153.1
     - 149.0

At FF the driver adds 4 to 8 ps to every arc, less than the 25 ps that the
sign-off tool's notes give for ASAP7 (likely at SS, which was not measured).

5 Failures seen
===============

The target was run twice on bad inputs. With no ``6_final.odb`` in the
result folder, the netlist session stopped at ``read_db`` and the target
failed after 11 s::

    [ERROR ORD-0007] /work/wt/views/build/views_bad_input/6_final.odb does not exist.
    make: *** [Makefile:165: views] Error 2

With an empty ``6_final.gds`` every session passed and the end check
failed::

    views: rosefinch_ha.gds missing or empty
    make: *** [Makefile:169: views] Error 1

6 Not checked
=============

The models were not compared with flat timing of the block, and the
multi-corner fault of ``write_timing_model`` was not reproduced here. Both
were done later in run views-5 (section 10), which also showed that the
models carry none of the SDC's derates. No shift-mode model was written. The abstract was not read by a
top-level router, the netlists were not simulated or compared by LVS, and
the SDCs were not read back by ``signoff``. The GDS and SPEF were checked
only for size.

7 Run views-2: revision A of fix-5 and revision B
==================================================

Run views-2 wrote the views of revision A from the final database of run
fix-5 and those of revision B from ECO 2's final database on it, with the
same target and 2 threads::

    make views VIEWS_NAME=a
    make views VIEWS_RESULTS=$PWD/build/flow/results/asap7/rosefinch_ha/eco2 VIEWS_NAME=b

Each run took about 5 minutes beside two sign-off runs and passed its end
check. The following table gives the sizes of the files.

==========================  =============  =============
File                        A, bytes       B, bytes
==========================  =============  =============
``rosefinch_ha.gds``        157,575,140    157,723,860
``rosefinch_ha.spef``       187,390,262    187,572,942
``rosefinch_ha.v``          13,541,962     13,551,457
``rosefinch_ha_power.v``    30,928,390     30,939,522
``rosefinch_ha.lef``        312,862        312,862
``rosefinch_ha_func.sdc``   900,576        900,356
``rosefinch_ha_shift.sdc``  908,295        889,927
``rosefinch_ha_ss.lib``     1,546,680      1,546,680
``rosefinch_ha_ff.lib``     1,543,781      1,543,781
==========================  =============  =============

The abstracts of A and B are identical, since ECO 2 adds no port, and
their timing models are the same size. The checks of section 6 were not run on these views
either.

8 Run views-3: revision A of fix-7 and revision B
==================================================

Run views-3 wrote the views of revision A from the final database of run
fix-7 (fix_3.rst) and those of revision B from ECO 2's final database on
it (run eco-9), with the commands of section 7. Each took 5.5 minutes
beside two sign-off runs and passed its end check. The following table
gives the sizes of the files.

==========================  =============  =============
File                        A, bytes       B, bytes
==========================  =============  =============
``rosefinch_ha.gds``        156,445,154    156,597,824
``rosefinch_ha.spef``       186,388,745    186,586,980
``rosefinch_ha.v``          13,542,041     13,551,536
``rosefinch_ha_power.v``    30,928,469     30,939,366
``rosefinch_ha.lef``        312,862        312,862
``rosefinch_ha_func.sdc``   899,360        899,140
``rosefinch_ha_shift.sdc``  893,355        893,795
``rosefinch_ha_ss.lib``     1,546,655      1,546,655
``rosefinch_ha_ff.lib``     1,543,742      1,543,742
==========================  =============  =============

The abstracts of A and B are again identical. The checks of section 6 were
not run on these views.

9 Run views-4: revision B of eco-10
===================================

Run views-4 wrote the views of revision B again from ECO 2's final
database of run eco-10 (eco_5.rst, section 5), with
``make views VIEWS_RESULTS=<results>/eco2 VIEWS_NAME=b``. It took 6.2
minutes beside two sign-off runs and passed its end check. Revision A's
views of views-3 stand, since its database did not change. The
following table gives the sizes of B's files.

==========================  =============
File                        B, bytes
==========================  =============
``rosefinch_ha.gds``        155,452,172
``rosefinch_ha.spef``       184,386,725
``rosefinch_ha.v``          13,551,564
``rosefinch_ha_power.v``    30,939,580
``rosefinch_ha.lef``        312,862
``rosefinch_ha_func.sdc``   899,140
``rosefinch_ha_shift.sdc``  911,943
``rosefinch_ha_ss.lib``     1,546,644
``rosefinch_ha_ff.lib``     1,543,749
==========================  =============

The abstract differs from A's only in the lower edge of 15 obstruction
rectangles, at 0.139 um against 0.053 um; the pins are the same. The
checks of section 6 were not run on these views.

10 Run views-5: timing models against flat timing
=================================================

``make views-check`` (tests/views/check_models.sh) times a sample of the
block's ports twice at each corner in standalone ``sta``. The flat session
reads that corner's libraries, the netlist, the SPEF and the func SDC
without its driving cells. The model session reads the model in a
one-instance wrapper with the same clocks, loads and global derates. The
sample holds 24 outputs and 24 inputs, picked by name, and the three
clocks' insertion delays. Each value must agree within 2% or 3 ps,
whichever is larger. A missing file, an unparsed line, a port without a
path or a sample under 20 ports fails the check.

On revision A's views of run views-3 the check fails at both corners. The
following table gives the worst difference of each value, model minus
flat, and the count outside the tolerance.

=====================  ===========  ==========  ===========  ==========
Value                  SS, ps       SS outside  FF, ps       FF outside
=====================  ===========  ==========  ===========  ==========
Clock to output        -8.35        0 of 48     +18.92       40 of 48
Setup or hold          -44.16       50 of 50    -21.79       50 of 50
Insertion, max         -24.36       6 of 6      -15.48       6 of 6
Insertion, min         +23.28       6 of 6      +12.39       6 of 6
=====================  ===========  ==========  ===========  ==========

The causes were found by timing both views with the derates removed, when
flat and model agreed exactly (393.624 and 417.556 ps of insertion on
``cfg_clk`` either way). ``write_timing_model`` applies no timing derate,
so the requirements and insertion delays of the models are nominal, while
the top derates only the model's delay arcs. The FF model also carries
the late delays of the FF corner, 6 to 19 ps after the early ones that
hold at the top needs. The writer has no option for either, so the models
stay as written and doc/integration.rst, section 10.2, limits them to
budgeting. This is a listed miss of the hand-off views.

The check was seen to fail on a bad input. ``--bad`` writes an FF model in
one session with both corners loaded, and the check rejects all 48
clock-to-output values (+183 to +309 ps, ``cfg_awready`` 294.98 ps flat
against 518.77 ps), which passes the bad-input run. Each flat session took
about 50 s at 1.4 GB, the bad model's session 110 s at 2.1 GB.

Not checked: the arcs' load and slew slopes (only the SDC's loads at zero
input slew), ports outside the sample, and whether a sampled path passes
an SRAM, whose derate the wrapper's global derate replaces. The tolerance
was set on the same SS outputs that it judges.

11 Run views-6: revision B of eco-11
====================================

Run views-6 wrote the views of revision B from ECO 2's final database of
run eco-11 (eco_6.rst, section 3), with ``make views
VIEWS_RESULTS=<results>/eco2 VIEWS_NAME=b``. It took 6.1 minutes beside
ECO 2 alone's route and passed its end check. The following table gives
the sizes of B's files.

==========================  =============
File                        B, bytes
==========================  =============
``rosefinch_ha.gds``        155,516,860
``rosefinch_ha.spef``       184,434,249
``rosefinch_ha.v``          13,551,580
``rosefinch_ha_power.v``    30,939,280
``rosefinch_ha.lef``        312,862
``rosefinch_ha_func.sdc``   897,924
``rosefinch_ha_shift.sdc``  890,951
``rosefinch_ha_ss.lib``     1,546,648
``rosefinch_ha_ff.lib``     1,543,761
==========================  =============

``make views-check VIEWS_NAME=b`` took 4.7 minutes. It rejects the FF
model written beside the slow corner, and it fails on B's models as on
A's: clock to output at SS agrees within 8.4 ps, setup at SS differs by up
to -43.6 ps, hold at FF by up to -21.5 ps and clock to output at FF by up
to +18.7 ps.

12 Run views-7: ECO 2 alone of eco-12
=====================================

Run views-7 wrote the views of revision B without ECO 1 from ECO 2
alone's final database of run eco-12 (eco_7.rst), with ``make views
VIEWS_RESULTS=<results>/eco2_alone VIEWS_NAME=b_alone``. It took 8.4
minutes beside the database's sign-off run and passed its end check
(nine files; GDS 155,634,500 bytes, SPEF 184,622,074, netlist 13,554,772,
each model about 1.54 MB).

``make views-check VIEWS_NAME=b_alone`` rejects the FF model written
beside the slow corner, and it fails on this database's models as on A's
and B's: clock to output at SS agrees within 8.6 ps, setup at SS differs
by up to -44.1 ps (62 of 110 values outside at SS), hold at FF by up to
-21.8 ps and clock to output at FF by up to +18.9 ps (102 of 110 outside
at FF).
