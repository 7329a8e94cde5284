.. =============================================================================
.. run03.rst    Guard fix, synthesis derate and balanced scan groups
.. =============================================================================

=============================================================
Run 03: guard fix, synthesis derate, balanced scan groups
=============================================================

Changes against run 01:

- The guard limit's four-way minimum is taken over two clocks. The lag is
  conservative, because a cluster still counts in the stage where it was
  seen and every later cluster lies above T - 1.
- The synthesis estimate carries the 5% derate of sign-off and aims at 90%
  of the period.
- Scan groups are assigned by flip-flop count: 24.6, 23.8, 25.2 and 25.5%.
- Each interface is held in shift mode to the clock of its new group. With
  the pixel ports still on ``shift_clk0`` after the pixel writer moved to
  group 3, shift setup read -1176 ps.

Timing at global placement:

.. code-block:: text

   func     setup WNS    -132.8 ps  TNS     -45116.0 ps  hold WNS      27.8 ps
   shift    setup WNS     116.4 ps  TNS          0.0 ps  hold WNS      26.2 ps
   capture  setup WNS     825.1 ps  TNS          0.0 ps  hold WNS      26.2 ps

The worst paths by unit are now -100 to -133 ps, and they share three
causes: coefficient and lane-pass multiplexers in front of the first
multiplier stage, a wide sum with saturation or clamping in the second
stage, and high-fanout pass selects.

.. code-block:: text

   -133  u_issue.k1_low              -> u_issue.partial
   -132  u_regn.cluster_new_set      -> u_issue.k1_high
   -130  u_rowbuf.nb_top_even        -> u_gather.product_low
   -127  u_regn.dy_low               -> u_regn.cluster_bottom
   -123  u_call.threshold            -> u_call.scaled_high
   -115  u_recin.sample_cx_high      -> u_recin.s_axis_rec_tready

These are taken into the RTL next: selections one clock earlier into
registers, coefficient groups loaded as the new-set cluster enters the
stage, and sums split from their post-processing.

.. image:: run03_place.png
   :width: 600
