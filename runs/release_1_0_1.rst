.. =============================================================================
.. release_1_0_1.rst    Release 1.0.1 from a clean checkout
.. =============================================================================

==============================================
Release 1.0.1: scan enable timed in capture
==============================================

Release 1.0.1 is commit ``5b5a939``. It changes the constraints of
capture mode, so that ``scan_en`` is timed at its 2 ns scan-pin budget, and
nothing else. It was cloned into an empty folder with an empty build folder,
and ``make final``, ``make signoff`` and ``signoff run
signoff/pontoon_cie.toml --release`` ran one after the other at 8 threads,
83 minutes in all.

Cause and fix
=============

Every mode of release 1.0 held ``scan_en`` by case analysis, so its budget
was never timed. Capture mode now leaves it free, with the 2 ns input budget
against the mean arrival of ``capture_clk`` like the mode's other pins. Setup
and hold are then timed at the scan enable of every scan flip-flop and at
the test enable of every lane and row-buffer clock gate, and the scan
inputs of the flip-flops are timed in capture as well. Shift mode keeps
``scan_en`` at 1, and func and mbist keep it at 0.

Four gates of the clock unit (``_082844_``, a NOR2 shared by the three
enables, and the AO21 gates ``_082845_`` to ``_082847_``) are the only loads
of ``scan_en`` other than scan enables. They form the enables of the test
clock gates of groups 1 to 3, which ``test_clk`` clocks directly. Timed from
the 2 ns input delay at the next 1.25 ns test-clock edge, they missed setup
by 2,275.6 ps at SS and 1,561.7 ps at FF. A change of ``scan_en`` while
``test_clk`` runs can add or drop a group's shift pulse, so these paths rest
on the rule that the tester changes ``scan_en`` only with ``test_clk``
stopped. ``constraints/capture.sdc`` gives exactly the paths from
``scan_en`` to the three enable pins a multicycle to the next capture pulse
(setup 4 and hold 3 test-clock periods, counted at the end), with the rule
as its reason. Sign-off's exception audit reads each of the two commands as
covering 3 endpoints, the three enable pins, and the four gates are the only
way there. The testbench asserts the rule in the test-mode rounds of run
``tap``, and ``make bench-scan-en-bad`` (part of ``make ci``) shows the
assertion failing on a restart of ``test_clk`` 0.625 ns after the change:

.. code-block:: text

   ERROR tap t=14403000 cycle 14374: test_clk rose at 14403.250 ns, 1.875 ns after
   its last pulse and 0.625 ns after scan_en changed

The net of ``scan_en`` meets the budget at both corners as laid out, so it
stays. Its tree has 804 buffers and inverters, up to 25 deep, to 11,863
loads. The flow's capture-mode hold repair holds ``scan_en`` at 0 as it did
for release 1.0, and the layout is unchanged: a rebuild with the repair
seeing ``scan_en`` gave a different DEF, since it buffered the ``scan_en``
paths under 15 ps. With the setting kept, the flow rebuilt the final DEF and
netlist of release 1.0 byte for byte, and the GDS differs only in its
records' date stamps.

Capture-mode paths of scan_en
=============================

The worst paths from ``scan_en`` in capture mode, with sign-off's
extraction, are given in this table (``make clock-latency`` and sign-off's
slack items). The arrival is from the port.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Path
     - SS (ps)
     - FF (ps)
     - Worst endpoint
   * - earliest arrival
     - 104.8
     - 52.2
     - ``u_regs.quality[11][16]/SE``
   * - latest arrival
     - 1,561.0
     - 755.1
     - ``u_recin.record_intensity[123]/SE``
   * - setup slack
     - +1,198.7
     - +2,071.2
     - ``u_recq.u_slice2.u_rgate.u_icg/SE`` (a clock gate's test enable)
   * - hold slack, sign-off
     - +28.2
     - +4.97
     - ``u_call.scaled_quality_entry[8][4]/SE``
   * - hold slack, ``make margins``
     - +25.9
     - +5.2
     - as above
   * - setup into the test clock gates
     - +1,474.4
     - +2,188.3
     - ``u_clocks.u_test_gate1.u_icg/ENA``
   * - hold into the test clock gates
     - +991.3
     - +509.6
     - ``u_clocks.u_test_gate3.u_icg/ENA``

The slow setup path runs from the port through 25 buffers and inverters of
the tree, ``input652`` the first, to the clock gate. The fast hold path
reaches its scan enable 52 ps after the port, against a capture clock that
arrives there close to the mean.

Before and after
================

The figures of the two releases are given in this table, from the whole
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - ``scan_en`` in capture mode
     - held at 0, not timed
     - timed at 2 ns, SS and FF
   * - worst setup (func, SS)
     - +38.7 ps
     - +38.7 ps
   * - worst setup (capture, SS)
     - +606.3 ps
     - +606.3 ps
   * - worst hold
     - +11.9 ps (func, FF)
     - +4.97 ps (capture, FF, ``scan_en``)
   * - timed endpoints
     - 97,464
     - 109,323
   * - exceptions, multicycles
     - 28, 5
     - 29, 7
   * - excepted endpoints
     - 192
     - 198
   * - layout (DEF, netlist)
     - run 13
     - run 13, byte for byte

make signoff
============

``make final`` rebuilt the layout from the RTL in 3 minutes. Its
synthesized netlist, final DEF and final netlist are byte for byte those of
run 13. ``make signoff`` then ran sign-off's extraction alone, built the
hand-off views from it, ran the whole sign-off command, and then the own
checks and the views' reports and checks. It exited 0 in 47 minutes. The
whole run's lines (``build/flow/signoff.log`` and ``report.json``):

.. code-block:: text

   PASS  slack        setup/func/SS    +38.7 ps  u_issue.active_k2[1][22] to u_issue.k2_high[1][22]
                      setup/shift/SS   +264.9 ps, setup/capture/SS +606.3 ps
                      hold/capture/FF  +4.97 ps  scan_en to u_call.scaled_quality_entry[8][4] (SE)
                      hold/capture/SS  +28.2 ps  the same path
                      hold/func/FF     +11.9 ps  u_recin.sample_c[2] to u_gather.raw_info[45] (SI)
   PASS  exceptions   0 of 29 exceptions without a reason, 0 that match no path, no blanket
   PASS  ir           drop/VDD 1.346 %, drop/VSS 1.6484 % (at most 2.4)
   PASS  power        52.98 mW on the workload at TT
   PASS  drc          258 rules on 77 of 384 windows; 34,217 markers in 15 stock rules not judged
   PASS  rtl          11,652 of 12,175 registers proved; 0 differences in 64 random runs
   PASS  coverage     lines 99.2%, branches 96.4%
   PASS  mutants      30 of 30, 18 of 20
   PASS  rebuilt      the committed abstract and four timing models equal those built
   PASS  record       18 of 18 figures within 2% of runs/signoff.csv
   SIGNOFF PASS pontoon_cie: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks on the same layout, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie.toml match the final layout
   0 chains failed (scan flush of 16 chains, 702 to 794 flip-flops)
   pass  TAP and memory BIST on .../6_final.v: 11 planted faults reported
   pass  SLVT 3.7% of 76654 cells, limit 28%
   pass  SS func  core_lite_skew     38.2 ps over 11837 sinks (243.3 to 281.5)
   pass  SS shift shift_group2_skew  21.1 ps over 2815 sinks (282.8 to 303.9), the worst group
   pass  VDD_drop  1.41% of 0.70 V at 66.23 mW, VSS_drop 2.02%, limit 3.0%
   capture  SS  scan_enable             setup 1198.7 u_recq.u_slice2.u_rgate.u_icg/SE  hold 25.9 u_call.scaled_quality_entry[8][4]/SE
   capture  FF  scan_enable             setup 2071.2 (the same)                        hold  5.2 (the same)
   capture  SS  scan_enable_clock_unit  setup 1474.4 u_clocks.u_test_gate1.u_icg/ENA  hold 991.3 u_clocks.u_test_gate3.u_icg/ENA
   capture  FF  scan_enable_clock_unit  setup 2188.3                                 hold 509.6
   pass  func SS   651 ports, 0 outside 5 ps, largest difference -0.55 ps (views against flat timing)
   pass  shift SS  667 ports, 0 outside 5 ps, largest difference -0.83 ps

The margins table reads 0.2 ps more hold at FF and 2.3 ps less at SS than
sign-off on the same path, and sign-off's figure is the one signed off.

The release run
===============

``signoff run signoff/pontoon_cie.toml --release`` then ran on the same
build (35 minutes at 8 threads, beside the CI run of the same commit) and
applied the release bars. Its lines (``build/flow/signoff_release``):

.. code-block:: text

   PASS  slack        setup/func/SS +38.7 ps, hold/capture/FF +4.97 ps, as in the run above
   PASS  mutants      29 of 30 by the bench's 12 runs alone (at least 85%), 18 of 20;
                      survivor 17 (u_pix.front_row[14] stuck at 0), which only run rows,
                      the second bench, catches
   PASS  rebuilt      5 of 5, PASS record 18 of 18, PASS goals 4 of 4
   SIGNOFF PASS pontoon_cie: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs are on the layout of this commit, with an empty pending list.
``make ci`` on a clean clone of the same commit passed in 12 minutes.

Not checked
===========

The layout is that of release 1.0, so the DRC draws of run 13 (220 of 384
windows) stand, and no new draw was made. The hold of 4.97 ps at FF holds
for a top that drives ``scan_en`` no earlier than the capture clock's mean
arrival, and the block has not been timed flat inside a chip.
