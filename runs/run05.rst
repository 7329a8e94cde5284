.. =============================================================================
.. run05.rst    Placement after the RTL re-pipelining
.. =============================================================================

==============================================
Run 05: placement after the RTL re-pipelining
==============================================

The lanes and the base call were re-pipelined (operands chosen a clock
ahead, carry-save trees of at most four levels, split final adds; three
more clocks of latency) and the record input, registration and issue lost
the coefficient multiplexers in front of their multipliers (no added
latency). The record backlog limit of the throttle went from four to five,
because six clocks from handshake to issue keep four records in flight at
the sustained rate.

.. code-block:: text

   func     setup WNS     -42.8 ps  TNS      -1026.7 ps  hold WNS      30.1 ps
   shift    setup WNS     344.1 ps  TNS          0.0 ps  hold WNS      29.1 ps
   capture  setup WNS     850.6 ps  TNS          0.0 ps  hold WNS      30.1 ps
   63,010 cells, 11,990 registers, area 15,845 um2

The new registers moved the scan groups to 32.3, 21.5, 24.2 and 22.0%, so
the floorplan check failed three group-share rules. The groups were
assigned again in runs 06 to 09.
