.. ============================================================================
.. index.rst  Contents of the rosefinch-ha documents
.. ============================================================================

======================
rosefinch-ha documents
======================

``rosefinch_ha`` is the coherent home agent and snoop-filter directory
between the processor cluster and the FPGA fabric, one flat ASAP7 block at
900 MHz. The following table lists its documents.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `Specification <specification.html>`_
     - design, clocks, resets, port budgets, units, pipeline, directory,
       coherence protocol, floorplan, power grid, clock trees, scan,
       sign-off and revisions
   * - `Interface specification <interface.html>`_
     - ports, handshakes, transactions and responses, snoops, memory
       interface, registers, reset behaviour, outcomes of colliding
       requests, rules for the agents
   * - `Microarchitecture <microarchitecture.html>`_
     - internal decisions of the intake, tracker, banks, snoop unit,
       memory channel, resets and register block
   * - `Integration notes <integration.html>`_
     - instances, clock phase, reset rules, agents, memory controller,
       scan and power feeds
   * - `Design review <design_review.html>`_
     - failing cases found against the architecture plan, their fixes and
       the tests that cover them
   * - `Revision B <revision_b.html>`_
     - the two functional ECOs, their registers and ports, tests, build
       from revision A's database and equivalence
