.. =============================================================================
.. run02.rst    Size at each LANES setting
.. =============================================================================

===============================
Run 02: size against LANES
===============================

LANES = 2 and LANES = 4 meet the throughput target of one cluster per two
clocks. LANES = 1 misses it and LANES = 3 is not implemented, so neither
was synthesized (design review R4). The synthesized cell counts with the
settings of run 01 are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - LANES
     - Synthesized cells
     - Placed instances
   * - 2
     - 60,697
     - 70,193 (run 01)
   * - 4
     - 75,442
     - not placed

LANES = 2 lies nearest the planned 50,000 placed instances and is kept.
Its placed count is 40% above the estimate, so the planned size is
corrected to about 70,000 placed instances and nothing is removed. The
locked ceiling of 100,000 cells still holds.
