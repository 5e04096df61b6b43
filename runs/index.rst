.. ============================================================================
.. index.rst  Table of the implementation runs
.. ============================================================================

======================
rosefinch-ha runs
======================

Each row is one run of the flow on revision A. Slack is at the slow corner
in the ``func`` mode with ideal clocks and estimated parasitics until the
clock tree exists. The records that decided something follow the table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 12 10 12 8 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells)
   * - ``trial-place-1``
     - detailed placement
     - -595.9
     - -1,493,006
     - -12.5
     - 68.3 (GPL, 0.80% of tiles)
     - not routed
     - 14,773 synthesized, 112,224 cells

Records:

- :doc:`trial_place_1`
