.. =============================================================================
.. run11.rst    Record-row RTL fix, new power grid, second whole sign-off
.. =============================================================================

=============================================================
Run 11: record-row RTL fix, new power grid, whole sign-off
=============================================================

Run 10 left two misses of its own: setup at SS on two record-input
endpoints (-43.6 ps) and the static drop at the workload (VDD 2.66%, VSS
4.22% against 2.4%). This run takes one change for each, rebuilds from
synthesis through the GDS (``make final``, under 4 minutes at 8 threads)
and runs the whole sign-off command in every mode.

RTL: the record row
===================

The throttle compared three-operand 28-bit sums (the two product halves,
the carry between them and a limit) against seven limits between the row
sample and ``s_axis_rec_tready``. Synthesis built them as one ripple chain
of about 20 full adders, 590 ps of the run 10 path. The sample now holds
the row offset ``floor(T / 128)``, where ``T = floor((c x + d y) / 2^16) +
ty`` comes from one sum of products, and a flag for ``T`` being a multiple
of 128; every test is then a compare of registered 17- or 18-bit rows, and
the found row is the tile base plus the offset. The rewriting of each test
is given in the comment of ``rtl/cie_record_input.sv``. The bench passes all
twelve runs with the same figures (latency 23, 25 in the held burst, 2.000
clocks per cluster), the mutants are caught as before (28 of 30, 18 of 20,
the same two survivors), and synthesis gives 62,998 cells against 63,710.

Synthesis still relaxes the core clock to what its estimate finds in
reach, and that estimate now names the issue stage's partial sums as the
latest path. A trial that timed the ports from the registers' edge in
synthesis (a zero network latency) was laid out beside the unchanged
synthesis script and ended 3 ps worse at the final database (+12.6 against
+15.5 ps), so the script is unchanged.

Power grid
==========

The single M9 pair under each bump column fed each bump along one strap
only, and the narrow record-queue macros were crossed by one or two M5
straps a net. M8 and M9 now run as VDD and VSS pairs every 6.25 um, 1.92 um
wide and 1.2 um apart (6.25 um divides the 50 um bump pitch, so a pair lies
on every bump row and column), and M5 runs every 1.35 um over the macros.
Trial grids were first compared on the run 10 layout with only the grid
rebuilt, by OpenROAD's static drop analysis at the same bump points; these
trials are not part of the flow, and only the sign-off figures below
decide:

.. code-block:: text

   grid on the run 10 layout                          VDD      VSS
   run 10 grid                                        2.65%    4.20%
   M9 pairs every 6.25 um                             2.08%    3.20%
   and M8 pairs every 6.25 um, centred on bump rows   1.78%    2.40%
   and M5 every 2.7 um everywhere                     1.55%    1.78%
   M5 every 5.4 um, every 1.35 um over the macros     1.44%    1.78%
   the same at 1.92 um straps (the grid taken)        1.46%    1.84%

Results
=======

Flow reports on the final database, each corner with its own SPEF:

.. code-block:: text

   func     slow  setup WNS     15.5 TNS        0.0  hold WNS     28.7
   func     fast  setup WNS    227.6 TNS        0.0  hold WNS      8.6
   shift    slow  setup WNS    239.7 TNS        0.0  hold WNS     28.7
   shift    fast  setup WNS    668.1 TNS        0.0  hold WNS      7.9
   capture  slow  setup WNS    649.5 TNS        0.0  hold WNS     28.7
   capture  fast  setup WNS    884.3 TNS        0.0  hold WNS      6.7

Global routing: no overflow, 16.5% of the routing resource used. Detailed
routing: no violation. Sign-off lines:

.. code-block:: text

   PASS  slack: setup/func/SS +21.2 ps, u_regn.y_carry to u_regn.cluster_outside
                hold worst +8.0 ps (capture, FF)
   PASS  ir:    drop/VDD 1.2763 % (at most 2.4) at u_recq.u_slice0.u_ram
                drop/VSS 1.6026 % (at most 2.4) at u_rowbuf.u_bank_s2_p0.u_ram
   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad
         between: clk
   FAIL  slack, ir: the pending rows of run 10 had nothing left under them
   FAIL  record: its pending row had nothing left under it; the run wrote
         its figures to runs/signoff.csv
   SIGNOFF FAIL pontoon_cie (not signed off): 25 passed; failed: ir, slack,
   electrical, record

The figures written were superseded by run 12, whose record stands.

Causes and next steps:

- ``clk`` drove the four group clock multiplexers straight from its port;
  run 12 puts a buffer at the port after the tree.
- The pending rows of run 10 are removed.
