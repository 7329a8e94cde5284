.. =============================================================================
.. run10.rst    First routed layout and whole sign-off run
.. =============================================================================

==============================================
Run 10: first routed layout and whole sign-off
==============================================

The placement of run 09 was taken through the clock tree, repair, global
and detailed routing, fill and the GDS merge (``make final``, 3 minutes at
8 threads), then through the whole sign-off command in every mode (about
45 minutes at 8 threads).

Flow reports on the final database, each corner with its own SPEF:

.. code-block:: text

   func     slow  setup WNS    -51.3 TNS     -103.5  hold WNS     27.5
   func     fast  setup WNS    221.4 TNS        0.0  hold WNS      9.1
   shift    slow  setup WNS    259.7 TNS        0.0  hold WNS     27.5
   shift    fast  setup WNS    674.3 TNS        0.0  hold WNS      7.5
   capture  slow  setup WNS    633.2 TNS        0.0  hold WNS     27.5
   capture  fast  setup WNS    877.2 TNS        0.0  hold WNS      7.0

Global routing ended with no overflow and detailed routing with no
violation. Sign-off lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  slack        88 of 90 items passed
         fail setup/func/SS: -0.043623 ns, u_recin.sample_carry to
         u_recin.s_axis_rec_tready; 2 of 24889 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.6559 % (at most 2.4) at u_recq.u_slice0.u_ram
         fail drop/VSS: 4.2151 % (at most 2.4) at u_recq.u_slice1.u_ram
   FAIL  rtl          5 of 6 items passed
         fail registers: 848 of 11510 registers' next states differ
   PASS  clocks       47 of 47 items passed
   PASS  sdc          45 of 45 items passed
   PASS  constrained  33 of 33 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL pontoon_cie (not signed off): 25 passed; failed: rtl, ir,
   slack, record

Own checks on the same layout: 16 chains flushed (785/785/785/786,
712/712/712/713, 702/703/703/703, 793/794/794/794), SLVT 7.5% of the cells,
core and lite skew with the fourteen memory pins 63.7 ps at SS and 38.0 ps
at FF, shift groups 23 to 39 ps, port registers within 22.5 ps of their
clock's mean, memory clock-pin slew 23.7 ps. The skew script estimates
its wires and reads latencies about 80 ps below the extracted ones, so its
figures are a lower bound; sign-off's clocks check judges the same tree
from the SPEF. Shift power from the random-data flush is 27.8 mW (cells
12.2, memories 15.6), below the workload's 53.6 mW, so the drop check
scales the workload by 1.25 to 67.0 mW and reads VDD 3.88% and VSS 4.52%
against 3%.

Causes and next steps:

- Setup: the two endpoints are the record throttle's decision, whose row
  comparator synthesis built as a ripple chain of 20 cells while it aimed
  at a relaxed clock. The comparator is split in the RTL next.
- Drop: VDD and VSS peak at the record-queue macros at the south edge,
  between bump rows. The grid needs M7 straps or wider M9 pairs there.
- Register matching: the differing registers are the carry-save rows of
  the base call, gather, crosstalk and phasing multipliers, which synthesis
  re-forms with an unchanged sum. The equivalence proof of the placed
  netlist against the RTL passes, so those units are listed as re-formed
  in the sign-off configuration. The rtl check alone then passes (7 of 7
  items; 560 of 38,251 compare points rest on random cycles).

.. image:: run10_route.png
   :width: 600
