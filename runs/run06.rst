.. =============================================================================
.. run06.rst    Scan groups assigned again
.. =============================================================================

=================================
Run 06: scan groups assigned again
=================================

Two assignments that meet 25% within 2 points were placed.

The first, by flip-flop count alone, put crosstalk and phasing into
different groups that lie on opposite sides of the die. Its worst path ran
from ``u_xtalk.observed_s_missing`` to ``u_phase.term_sum`` through full
adders with 350 to 470 ps of delay each, driving unbuffered wires with
366 ps of slew:

.. code-block:: text

   func     setup WNS    -556.0 ps  TNS      -3244.7 ps

The second follows the floorplan regions (group 0 the west half with the
pixel and record inputs, group 1 the registration and issue, group 2 the
lanes around the keep-out, group 3 the base call and the register
interface): 25.8, 23.9, 23.6 and 26.7%.

.. code-block:: text

   func     setup WNS    -137.7 ps  TNS     -10894.9 ps  hold WNS      24.4 ps

Its worst path, ``u_issue.corrected_term`` to ``u_issue.nb_partial``, was a
ripple-carry chain of 30 full adders. Synthesis had relaxed the whole core
clock on a 1 ns bound of a TAP synchronizer input that it read as
due 80 ps after launch, and so built that sum slow. Stitching the chains
after the final global placement instead of the first (run 07) gave
-167.5 ps, so the stitch stays after the first placement.
