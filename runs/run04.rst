.. =============================================================================
.. run04.rst    Synthesis aimed at 80% of the period
.. =============================================================================

=======================================
Run 04: synthesis aim of 80%, rejected
=======================================

To test whether synthesis alone could close the placed paths of run 03, the
estimate was aimed at 80% of the period with a lower leakage price. The
placed worst slack per unit moved by -9 to +37 ps, and the worst path got
worse (-142 ps in ``u_issue`` against -133 ps). Synthesis then named a
synchronizer input, bounded by a 1 ns delay limit, as its relaxing path.

.. code-block:: text

   u_recin    worst    -78.7 ps      (run 03: -115.3)
   u_issue    worst   -141.8 ps      (run 03: -132.8)
   u_gather   worst   -136.0 ps      (run 03: -130.4)
   u_call     worst   -101.7 ps      (run 03: -123.2)

The aim of 90% is kept, and the remaining paths are fixed in the RTL.
