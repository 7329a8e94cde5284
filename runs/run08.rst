.. =============================================================================
.. run08.rst    Relaxation removed and placement repair
.. =============================================================================

================================================
Run 08 and 09: relaxation removed, placement repair
================================================

Synthesis leaves the TAP synchronizer bound out (layout and sign-off keep
it), and the record input takes a local register copy of the shadow set,
whose wire from the register interface crosses the die. Synthesis still
relaxes the clock on that wire by its estimate (191 ps), but no longer on
a path with logic.

Global placement, then timing repair on the placed database (sizing and
buffering, no new logic):

.. code-block:: text

   run 09, global placement      func setup WNS  -78.5 ps  TNS  -4480.2 ps  hold +27.3 ps
   run 09, after repair          u_recin worst  -12.2 ps  u_regn +11.1 ps  u_issue +11.8 ps
   shift setup WNS +274.7 ps, capture +827.9 ps

The remaining paths are 35-cell datapaths in the record input (the row
sample into ``s_axis_rec_tready``) and the issue stage's partial sums, all
within 80 ps of the period before repair. ``make timing-repaired``
reports the placed timing after that repair (func setup WNS -12.2 ps, TNS
-12.2 ps); the clock tree step starts from the unrepaired placement and
repairs again. A placement experiment with a synthesis estimate that
reached across the die at 0.3 instead of 0.9, and one with the transfers
between the lite and core clocks left out of synthesis, both relaxed the
clock further (440 and 574 ps) and were dropped.
