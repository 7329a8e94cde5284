.. =============================================================================
.. design_review.rst    Review findings against the plan and their cover
.. =============================================================================

=========================
Pontoon-CIE design review
=========================

The plan was reviewed against the requirements by readers who had no part in
it, working concrete cases through it. A second reading added the cases P1
to P6. Each finding that held is listed in this table with its fix and the
test or run that covers it. Run names are those of the verification plan
(Pontoon-CIE verification plan). Section numbers refer to the block
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Identity registration, rows 0 to 3 complete before the first record
       (y = 0.5) arrives. With an empty queue the writer starts row 4 in
       slot 0 and overwrites row 0, so every record more than three rows
       behind its pixels is lost.
     - high
     - The row of each record is computed at acceptance, and the writer
       starts row F only when F <= L + 2 (section 4.3).
     - run ``lag``
   * - R2
     - Pixels at 38,000 and 45,000 both clip to 32,767 when every value
       saturates to signed 16 bits, so the call and quality are wrong.
     - high
     - R is kept at full width (30 bits). S and X are in units of two
       pixel counts and saturate only when written into a 16-bit field
       (section 2).
     - run ``fullscale``
   * - R3
     - Copying the set at the last issue gives the last clusters of tile n
       the next tile's M, k3 and thresholds. Draining instead gives the
       first record of tile n+1 about 35 clocks of latency.
     - high
     - A new-set mark travels with the tile's first cluster and each group
       loads when the mark reaches it (section 3).
     - run ``tiles``, with latency measured across the boundary
   * - R4
     - A count of 53,000 at LANES = 2 and 48,500 at LANES = 1 picks
       LANES = 1, which gives 4.0 clocks per cluster against 2.0.
     - high
     - LANES is chosen only among settings that meet the throughput target.
       LANES = 1 is not offered and LANES = 3 is not implemented
       (section 1.2).
     - first-synthesis cell counts in the run table, ``clocks_per_cluster``
       of run ``workload``
   * - R5
     - Rows buffered, eight records accepted on clocks 0 to 7. Record j
       waits 2j clocks, so record 7 takes 27 clocks.
     - high
     - One record every two clocks at most, and ``s_axis_rec_tready`` is
       low while four accepted records wait for issue with their rows
       complete (section 4.2).
     - run ``burst``, ``latency_clocks`` printed by every run that measures
       it
   * - R6
     - At power-up ``jtag_trst_n`` is low with ``jtag_tck`` low. A
       synchronous TAP reset never acts, and a random instruction can hand
       the memories to the BIST.
     - medium
     - The TAP resets asynchronously on non-scan flip-flops, and the BIST
       request resets to 0 (section 6.3).
     - run ``tap``
   * - R7
     - A 25 fF macro clock pin on an ICGx1 gives about 254 ps of slew at TT
       against 60 ps, and about 130 ps of extra delay against the 80 ps
       skew target.
     - high
     - The bank and queue clock gates are sized for the load by the tree
       builder and repair, the memory clock pins hang on the register tree,
       and their slew and arrival are measured (section 9).
     - clock-tree report of the fourteen memory clock pins, skew script
   * - R8
     - Pixel registers at -40 ps and 390 record and result registers at
       +40 ps meet 80 ps of skew, but the pixel registers lie 60 ps from
       the mean.
     - medium
     - The registers of each interface's port paths arrive within 25 ps of
       their clock's mean at SS and FF (section 9).
     - skew script on the routed layout at both corners
   * - R9
     - The bump column at x = 25 holds VDD at y = 25 and 125 and VSS at
       y = 75, and one M9 strap carries one net, so a bump has no strap of
       its own net.
     - medium
     - M9 runs as a VDD and VSS pair under every bump column, and each bump
       feeds its own net's strap (section 8.5).
     - sign-off drop analysis with the bump sources
   * - Q1
     - Records in order whose registered rows fall back by several rows at
       large rotation can stall the in-order queue for good.
     - medium
     - The order rule bounds the fall-back to one row (section 4.6). A
       record beyond it is reported as overwritten and never waits.
     - run ``edges``
   * - Q2
     - Skew between the capture inputs of the group clock multiplexers.
     - low
     - In capture mode every group takes the phase-0 pulse through the same
       kind of gate and multiplexer, and the group trees are balanced
       within 80 ps. Paths between groups are timed in capture mode.
     - sign-off timing in capture mode
   * - Q3
     - The shift ring has no reset while internal resets are held off in
       test mode.
     - medium
     - The ring is reset asynchronously while ``test_mode`` is 0 and starts
       in state 0 (section 6.2).
     - scan shift simulation, run ``tap``
   * - Q4
     - In the clocks after ``rst_n`` falls a port could still accept a
       transfer.
     - medium
     - The block counts as in reset from the third edge after the pin
       falls. Transfers before that edge are accepted and then cleared by
       the reset (section 6.3).
     - runs ``reset_core``, ``reset_lite``, ``reset_both``
   * - Q5
     - Whether the south edge of the west half holds both bank pairs and
       the record macros.
     - low
     - The record macros sit at the centre of the south edge, east of the
       banks (section 8.3).
     - floorplan check
   * - Q6
     - Whether gated lane branches hold the 80 ps skew target.
     - medium
     - Gates are placed with their registers, and the skew script measures
       every register behind them.
     - skew script
   * - P1
     - A record on a tile's last row waits for row H, which belongs to the
       next tile, and hangs after the last tile. With ty = +6 the pacing
       rule lets the writer overwrite the next tile's first rows.
     - high
     - A tile-height register in the affine set. Needed rows are clamped to
       the tile in the issue, guard and pacing rules, and records outside
       the tile issue without waiting (sections 2.2 and 4).
     - run ``tiles``
   * - P2
     - A missing neighborhood in cycle t made the result of cycle t a
       no-call, which cancels the good call of cycle t-1, and cycle t was
       then called from the missing S(t).
     - high
     - A missing S(t) is written as -32768 in every channel. X(t-1) is
       formed without the k3 term and called, and the next cycle gives the
       no-call (section 2.6).
     - run ``edges``
   * - P3
     - A commit three clocks after a tile's first record passed
       registration gave that tile the old affine set and the new M, k3
       and quality table.
     - high
     - The commit decision is taken once, at the acceptance of the tile's
       first record, and the entry affine copy loads there (section 3.2).
     - run ``tiles``, commits near the boundary
   * - P4
     - Records ordered by integer row with free fractions fall back two
       rows, and their pixels are overwritten.
     - medium
     - Within a tile, y with its fraction never decreases, and the tilt
       across the slice is less than one row (section 4.6, interface
       section 3.2).
     - run ``edges``
   * - P5
     - A write to the locked shadow set waits until the lock ends and can
       hang the processor that must start the streams.
     - high
     - The write is answered at once with SLVERR, and the lock can be read
       in the status register (section 3.2).
     - run ``tiles``
   * - P6
     - A record whose rows are buffered is accepted behind a record that
       waits for its row, and waits about 256 clocks.
     - high
     - ``s_axis_rec_tready`` is low while a record may wait for row L+1
       and rows up to L are complete (section 4.2).
     - run ``burst``

Releases after 1.0
==================

The plan for the releases after 1.0 was read against the requirements and
the released design by a reader with no part in it. The findings that held
are listed in this table. Section numbers refer to the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R10
     - With ``scan_en`` free in capture mode, four of its loads form the
       enables of the test clock gates of groups 1 to 3, which ``test_clk``
       clocks directly. From a 2 ns input delay they miss the 1.25 ns
       test-clock edge by more than 1.19 ns at SS and FF, and a change of
       ``scan_en`` while ``test_clk`` runs can add or drop a group's shift
       pulse.
     - high
     - Those four paths get a multicycle to the next capture pulse (setup
       4, hold 3 test-clock periods), with the rule that ``scan_en``
       changes only while ``test_clk`` is stopped as its reason. Every
       other load is timed at the 2 ns budget against ``capture_clk``
       (section 8.1).
     - capture-mode sign-off at SS and FF; assertion
       ``scan_en_clock_stopped`` in run ``tap`` (``make
       bench-scan-en-bad`` shows it failing); margins classes
       ``scan_enable`` and ``scan_enable_clock_unit``
   * - R11
     - A new scan-enable tree changes cells in every region, so the
       committed abstract and timing models, the recorded figures, the
       margins table and the DRC draws would no longer describe the
       layout.
     - medium
     - The present net of 804 buffers and inverters stays, since it meets
       the budget at SS and FF. The flow's capture-mode hold repair keeps
       ``scan_en`` at 0, so the layout is the released one (section 8.1).
     - release 1.0.1 run, with the rebuilt and record checks

The no-call on a tie
--------------------

The changed specification of release 1.1 was read against the requirements
by a reader who had only those two documents and worked concrete cases
through it. The cases that held are listed in this table with the directed
records of the testbench that cover them (the ``fullscale`` tile of
directed ties and the ``backpressure`` tile of narrow intensities).

.. list-table::
   :header-rows: 1
   :widths: 8 46 22 24

   * - Case
     - X(t-1) and condition
     - Result (no-call, quality, base)
     - Cover
   * - T1
     - one channel saturated, (32767, 20000, 5000, -100)
     - (0, Q, 0), a call
     - ``fullscale``, random tiles
   * - T2
     - two channels saturated, every pair, for example (1250, 0, 32767,
       32767)
     - (1, 0, lowest tied channel), so (1, 0, 2)
     - ``fullscale``, directed tile
   * - T3
     - three and four channels saturated
     - (1, 0, lowest tied channel)
     - ``fullscale``, directed tile
   * - T4
     - a tie below saturation, every pair, and a near tie (1000, 999)
     - a tie is (1, 0, lowest tied); the near tie is a call
     - ``fullscale``, directed tile; ``backpressure``, narrow tile
   * - T5
     - the second and third largest equal below a unique largest
     - a call
     - ``fullscale``, directed tile
   * - T6
     - a tie at v1 <= 0, including all four channels at -32767
     - (1, 0, base as called), as before the change
     - ``fullscale``, directed tile
   * - T7
     - a tie with X(t-2) missing, and with S(t) missing
     - (1, 0, lowest tied), the k2 or k3 term left out
     - ``fullscale``, directed tile
   * - T8
     - a tie in the first cluster of a tile with a new coefficient set
     - (1, 0, lowest tied) under any quality table
     - ``fullscale``, directed tile (the tile's first record)
   * - T9
     - S(t-1) missing, so X(t-1) holds the mark in every channel
     - (1, 0, 0), as before the change
     - ``backpressure``, narrow tile

The reader's findings and what was done with each are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - With v1 <= 0, the rule of section 2.7 matches entry 0 (for
       (-300, -50, -50, -900), v2 * 2^16 < T[0] * v1), so a no-call would
       carry Q[0], while section 2.6 gives quality 0.
     - medium
     - Section 2.7 gives the quality of a call only, and every no-call has
       quality 0, as the RTL and the model already do.
     - T6
   * - F2
     - Observations that clipped in two channels of S(t-1) can still
       differ in X(t-1) through the k3 term, and are then called.
     - medium
     - No change to the rule, which is on X(t-1) as written, so that every
       call can be recomputed from the result record. Section 2.6 now says
       that such records are called.
     - none; the rule is as stated
   * - F3
     - A partly marked X(t-2) could be read per channel, which with the tie
       rule changes the result.
     - medium
     - Sections 2.5 and 2.6 say that the k2 term of a missing field is left
       out of all four channels, as the RTL and the model do.
     - T7
   * - F4
     - The clock at which a stage's coefficient group loads is not given,
       and the last cluster of one tile and the first of the next are in the
       base-call stage together.
     - medium
     - No change. A group loads when the marked cluster reaches its stage
       (section 3.1), and every result of run ``tiles`` is checked against
       the model with its own set.
     - run ``tiles`` (R3), T8
   * - F5
     - Several rows of the no-call table match a missing S(t-1).
     - low
     - No change. They give the same result in every case worked.
     - T9
   * - F6
     - Saturation can make a tie of values that differed before it.
     - low
     - No change, for the reason given under F2.
     - T2
   * - F7
     - The lowest-index rule for a tie was given in two sections.
     - low
     - The no-call table refers to section 2.7 for the base.
     - none

The 1.1 GHz speed grade
-----------------------

The plan of the 1.1 GHz grade (specification, section 13) and its sign-off
limits were read against the requirements and the whole plan by a reader
with no part in them. Each finding was checked against the plan and the
margins of run 13, and those that held are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R12
     - ``lite_clk`` goes from 2,000 to 1,818 ps, so the AXI4-Lite ports
       and ``irq`` lose 182 ps of the block's share, not the 91 ps of the
       core-clock streams. The estimate of the AXI4-Lite inputs already
       took 182 ps from run 13's +267.4 ps, but the plan stated a loss of
       91 ps on every port and gave no estimate for the AXI4-Lite outputs.
     - low
     - The shares are given by clock: 91 ps less on the core-clock
       streams, 182 ps less on the AXI4-Lite ports and ``irq``, none on
       the scan and TAP pins. The AXI4-Lite outputs are expected at
       +707.8 ps (specification, sections 13.2 and 13.3).
     - the grade's margins table by interface class at SS, with the
       classes ``lite_inputs``, ``lite_outputs`` and ``irq_outputs``
       (``make g1100-margins``, run within ``make signoff-1100``)
   * - R13
     - If the testbench ran at 1.0 ns, the workload's toggle rates would
       be those of 1.0 GHz and data-net power would read about 1.1 times
       low, so a true drop of 2.6% would read 2.36% against the 2.4%
       limit.
     - medium
     - The testbench takes its period from the design description
       (``+period_ns``) and divides ``lite_clk`` from ``clk``. The grade's
       description states 0.909 and 1.818 ns, and sign-off's design check
       holds the runs to them (specification, section 13.5).
     - the grade's design check under ``signoff/pontoon_cie_1100.toml``,
       in which the runs apply 909 and 1,818 ps, and the grade's power and
       drop figures in the release 1.2 record
   * - R14
     - The die-area goal also passes an outline of 200.0 x 179.0 um, and
       no limit holds pin places or pin order, so a grade that the chip
       cannot swap for release 1.1 would pass sign-off.
     - low
     - The grade's sign-off holds the ports, pins, pin order and outline
       of release 1.1's final layout by a frozen table, and the grade's
       abstract must equal release 1.1's committed abstract (integration
       notes, section 11).
     - the grade's frozen check against release 1.1's final layout
       (ports, pins, pin order, outline) and its rebuilt check of the
       abstract against ``views/pontoon_cie.lef``, both in ``make
       signoff-1100``

The reader found no fault in the grade's clocks, uncertainties, port
budgets, crossing bound, scaled memory estimates or drop arithmetic, nor in
scan shift and capture, memory BIST at 909 ps, resets, clock gates, the
crossings to ``tck``, latency, throughput, skew, the SLVT share or hold.
The reader also noted that the fallback for the bank read with steering, a
register at each bank's read pins, is an RTL change, which a speed grade
does not allow. A miss on that path in the 1.1 GHz grade therefore cannot
be fixed that way and would stay listed with its best figure and cause.

Spare cells
-----------

The plan of the spare cells (specification, section 14) was read against
the requirements and the whole plan by a reader with no part in it. Each
finding was checked against the plan and the released figures, and those
that held are listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R15
     - The plan's figures did not add up. It counted a cluster's 17 spares
       without its two tie cells, so 55 clusters came to 950 cells and not
       1,045. On the first outline estimate (195 x 130 um) the rows have
       room for only about 40 clusters, and next to a skipped zone a
       register can lie 16 to 19 um from the nearest grid point, so a
       reach of 15 um fails.
     - low
     - The count is derived from the rows' area of the final outline, tie
       cells included. The script finds the grid by query from the rows,
       keep-out and macros, adds points at half pitch along the skipped
       zones and reports the count and the worst distance, and the bound
       is 20 um (specification, sections 14.2 and 14.3).
     - the spare rules of the floorplan check (``make check-spares``, run
       in ``make signoff`` for both grades), with the cluster counts and
       the worst distance quoted in the release 1.3 record
   * - R16
     - ``make signoff`` was to build only the two spare layouts, while the
       frozen table that holds their pins reads release 1.1's final layout
       as a DEF or database. On a clean checkout that start is missing, so
       the frozen check cannot run and sign-off fails on both grades.
     - medium
     - Each grade's spare layout is an ECO on a start that the same ``make
       signoff`` rebuilds, release 1.1's ECO layout for the 1.0 GHz grade
       and release 1.2's layout for the 1.1 GHz grade, and each frozen
       table reads that start (Pontoon-CIE release notes, section 5).
     - the frozen check of each spare configuration in the clean-checkout
       release run, in which ``make signoff`` rebuilds each start
   * - R17
     - Laying both grades out again to add cells without logic renews both
       chain orders, so the chip makes its test patterns again. It reopens
       the closure of the 1.1 GHz grade with about 1,000 dont_touch cells
       across the lanes, and leaves no signed-off layout to fall back on
       if the new layout misses.
     - medium
     - The spares are a placement ECO on each grade's signed-off routed
       layout, in free sites with every start cell locked and only the tie
       nets routed. Logic, placement, clock trees, chains and pins stay,
       under a frozen table that names the spares as its exception
       (Pontoon-CIE release notes, section 5).
     - each spare configuration's frozen check (placement, clock_tree,
       logic, pins), ``make check-spare-chains`` (the traced chain order
       equals the start's) and the sign-off of both grades
   * - R18
     - Release 1.1's tie fix, a 16-bit equality with its reduction, takes
       about 16 XOR-class cells. With one XOR2 and one XNOR2 a cluster it
       would use eight clusters spread over about 32 um around ``u_call``.
     - low
     - Each cluster holds two XOR2, two XNOR2, a NAND3 and a NOR3, and the
       tie fix is the sizing case of the mix, from the clusters within
       about 30 um of ``u_call`` (specification, section 14.1).
     - the spare capacity worked for the tie fix in the integration notes
       (section 12.4)
   * - R19
     - The chains end at ``scan_out`` on the north edge. A spare flip-flop
       used in the row buffer and stitched at a chain's end needs two nets
       of 150 to 250 um driven by x1 or x2 cells, which break the slew
       limit without a string of spare buffers, and the QN output of SDFH
       inverts the chain.
     - low
     - A used spare flip-flop is joined where its chain is cut between two
       neighbouring scanned registers of its own scan group, and the order
       file records the changed inversion (specification, section 15.4).
     - the method of a metal-only fix in the integration notes (section
       12.5), and the scan flush (``make check-scan``) of any fix that uses
       a spare flip-flop
   * - R20
     - Group 3's chains are 793, 794, 794 and 794 flip-flops long in the
       1.0 GHz grade, and the shortest of the 16 chains (702) is in group 2.
       A rule that takes the two shortest chains of the design names a
       chain outside the group, and chains 13 and 14 together leave a
       spread of two.
     - medium
     - The fix's script chains the two flip-flops from each grade's order
       file so that group 3 stays within one flip-flop, the first into the
       group's shortest chain (chain 12 in both grades) and the second into
       another chain of the group. Each is cut in between two neighbours on
       one lite leaf net, inside that chain's slice (specification, section
       15.4).
     - the floorplan check's chain and group rules (``group3_chains``,
       ``group3_share``), ``make check-metal-chains`` and the scan flush
       of every chain, on both fixed layouts
   * - R21
     - The release 1.3 configurations compare ``views/*.lib`` with models
       written from the spare layouts. The fix reroutes register interface
       paths, so the fixed layout's models differ, and one configuration of
       each grade would fail its rebuilt check in every ``make signoff``.
     - medium
     - ``views/`` and ``views/pontoon_cie_1100/`` hold the fixed layouts'
       models, which the release 1.4 configurations check. The spare
       layouts' models move to ``views/spare/`` and
       ``views/pontoon_cie_1100/spare/``, which the release 1.3
       configurations read.
     - the rebuilt check of all four configurations in the release run
   * - R22
     - A hold bar of 15 ps at FF on the new paths, as the margin of the
       flow's repair, is one that the design itself does not meet. Sign-off
       reads 11.9 ps (1.0 GHz) and 8.7 ps (1.1 GHz) at FF outside
       ``scan_en``, and a spare's scan enable on its neighbours' net has
       their hold within a few ps.
     - low
     - Hold at FF on every path through a used spare is at least the
       grade's worst register hold outside ``scan_en`` (11.9 or 8.7 ps),
       reached by the choice of spares, and each new scan enable pin's hold
       is no worse than the worst other pin on its net (specification,
       section 15.5).
     - ``make metal-timing`` (every path through a used spare, each mode at
       SS and FF, on sign-off's parasitics) and sign-off timing of both
       fixed layouts
   * - R23
     - A lite reset alone while a counter holds 0xFFFF sets bit 3 again in
       the first lite clock after the reset, so the first read returns 0x8
       and not the reset value. The planned reset tests left out resets at
       their minimum length, both resets together, a random start state,
       resets in each cycle of the counters' transfer and the access in the
       first lite clock after the reset.
     - low
     - The interface document states the outcome in its reset and
       concurrency tables (sections 4.3 and 6), and the reset runs take in
       both new bits in every one of those cases.
     - the reset runs of the testbench (verification plan, section 2.1) on
       the RTL and on both grades' final netlists

The reader found no fault in the handling of the tie cells, dont_touch and
the spare flip-flops against the sign-off command's notes on spares, which
ask for no entry of their own.

The base-layer revision
-----------------------

The plan of release 2.0, a base-layer revision of both grades
(specification, sections 13 to 15), was checked against the requirements
and the released design. Each finding that held is listed in this table
with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R24
     - With the clusters placed before the stitching hook, the scan
       stitcher takes every spare SDFH cell of a grade (122 in release
       1.3), traces each clock pin to its tie-low cell, finds no group
       clock and stops the flow of both grades at placement. Tying the
       spare clocks to ``core_clk`` instead would stitch every spare into
       the chains and move the group shares.
     - high
     - The stitcher and every script that reads the chains pass over
       spare cells, which are named as spares, have every input tied and
       every output open, and for a flip-flop the clock held low. A used
       spare flip-flop joins a chain only by a local cut (specification,
       sections 14.5 and 15.4).
     - CI's flow of both grades through global placement with the spares
       present, and the floorplan check's chain listing and group shares
       on both final layouts
   * - R25
     - The grid's added half-pitch points are chosen from the register
       places. Before global placement every register sits at the die
       origin, no candidate point serves a register, and the block gets
       only the 54 clusters of the grid, which in release 1.3's trials
       left registers beside the keep-out and the macros beyond the 20 um
       reach.
     - high
     - The clusters are inserted after global placement, from its register
       places, and before detailed placement, and the reach rule is checked
       on the final placement (specification, sections 14.2 and 14.3).
     - the floorplan check's spare counts and worst reach on both final
       layouts, quoted in the release 2.0 run record
   * - R26
     - Kept unit borders alone do not keep the other units' cells. Without
       the earlier run's border times, a change that adds load on a
       neighbour's outputs, as the two all-ones detects of release 1.4 do
       on ``u_status``'s counter nets, builds that neighbour anew. A trial
       that changes only the ID constant moves no port time and would pass
       either way.
     - medium
     - Each grade's synthesis writes its operator and polarity record as a
       build product, and a later fix's reference synthesis follows it.
       The trial adds load on another unit's nets and compares the cells
       of every other unit (specification, section 15.6). It found the
       record not enough: following it, every unit but two small ones was
       built from other cells, though every operator followed the record.
       The item stays open.
     - the synthesis trial's unit-by-unit table in the release 2.0 run
       record (``make synth-trial``)
   * - R27
     - The abstract holds the die and the pins but no core box, so a frozen
       start written from it fails the outline item. Once
       ``views/pontoon_cie.lef`` is written again from a new layout, the
       pin script, the start and the rebuilt check all read the new file,
       so a moved pin passes all three.
     - medium
     - ``views/pontoon_cie.lef`` of release 1.4 stays as committed, both
       grades take their pins from it, and each grade's new abstract must
       equal it byte for byte under the rebuilt check. The timing models
       are renewed (specification, section 8.4).
     - sign-off's rebuilt check of both grades in the release 2.0 run,
       with ``views/pontoon_cie.lef`` unchanged
   * - R28
     - Sign-off's bench sees only the ports. The bank enable rule acts at
       the macros' enable pins inside the row buffer, and the assumption of
       the skid register's proof (results at least two clocks apart) at the
       result output's inputs. The bench can check neither, and its count
       of control mutants caught stays at 18 of 20.
     - low
     - Both rules are stated (specification, sections 4.8 and 5) and
       written as assertions in the RTL, which the mutants check leaves out
       of the draw and which fail a run of the testbench. The mutants check
       also leaves them out of the mutants' own runs, so mutant 100 still
       survives there (verification plan, section 7.1). The skid register's
       reachability at ``LANES`` = 2 is proved on the result output unit
       under the asserted assumption, and a mutant that no run can reach
       stays listed with its proof.
     - the mutants check of the release 2.0 run; the RTL assertions on the
       row buffer's bank enables and on the result output's two-clock
       spacing at ``LANES`` = 2; the skid register proof (``make
       proof-skid``) in the verification plan

Release 2.0 lays both grades out afresh. The fixes of R11, R14, R16, R17
and R21 therefore hold only for the layouts of releases 1.0.1 to 1.4.2,
which are rebuilt from their commits. In release 2.0 ``scan_en`` is
repaired for hold like every other path (specification, section 13.4),
the pins are held by the fix of R27, and the spares by those of R24 and
R25.
