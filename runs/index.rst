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

   * - ``ci-place-1``
     - detailed placement
     - -590.5
     - -1,043,201
     - -12.2
     - 137.5 (GPL, 1.42% of tiles)
     - not routed
     - 11,740 synthesized, 86,687 cells

``ci-place-1`` is the flow part of the CI run on a clean checkout of commit
b803a73, on the RTL with the reduced memory queue, ID tables and strobe
store. Its worst path is the same hazard-check path as in
``trial-place-1`` (cluster AW skid buffer to a tracker entry, -590.5 ps).
The core is 261.144 x 200.880 um at 45.94% starting utilization. The whole
CI run took 64 minutes.

Records:

- trial_place_1.rst: the first placement and its worst paths
