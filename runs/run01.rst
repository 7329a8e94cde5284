.. =============================================================================
.. run01.rst    First placement of the full design
.. =============================================================================

=====================================
Run 01: first placement, LANES = 2
=====================================

The full RTL was synthesized at LANES = 2 and placed on the outline that
the flow computes from the synthesized area at 53% (225.288 x 150.120 um,
52.8% starting utilization). Placement gave 70,193 instances: 67,305
standard cells, 2,877 taps and 11 macros, at 54.1% utilization.

Timing at global placement, func mode:

.. code-block:: text

   func     setup WNS    -280.6 ps  TNS    -118466 ps  hold WNS      27.8 ps
   u_recin.s_axis_rec_tready$_DFF_P_/D      -280.60 (VIOLATED)
   u_xtalk.product_low[1][1][29]$_DFF_P_/D  -214.23 (VIOLATED)
   u_regn.cluster_top[15]$_DFF_P_/D         -169.85 (VIOLATED)

Synthesis reported that the core clock was missed by 658 ps on the path
from ``u_issue.address_top`` to ``u_issue.guard_limit`` (a 16-bit add, two
modulo compares and a four-way minimum), and relaxed the whole clock to what
it could reach. Every unit then placed with -150 to -280 ps.

The scan groups held 5.9, 32.5, 22.8 and 38.8% of the 10,065 scanned
flip-flops against 25% within 2 points, because the plan's unit table puts
the small pixel path alone in group 0. The floorplan check failed its four
group-share rules.

The equivalence check proved the placed netlist equal to the RTL (scan
enable held at 0, scan outputs removed), and the early sign-off run passed
lock, taps, sdc, constrained and exceptions.

Fixes that followed (run 03): the guard minimum over two clocks, the
sign-off derate in the synthesis estimate, and a new group assignment.
