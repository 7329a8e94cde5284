.. =============================================================================
.. verification.rst    Pontoon-CIE verification plan
.. =============================================================================

=============================
Pontoon-CIE verification plan
=============================

1 Testbench
===========

The testbench ``pontoon_cie_tb`` drives ``pontoon_cie`` through its ports
alone and checks every result against a reference model written from the
Pontoon-CIE block specification and the Pontoon-CIE interface. It holds the
design once, as ``dut``, with its default ``LANES``. It uses no DPI, writes no
file and reads the design at its ports only, apart from the monitor of the
memory BIST result bits (section 1.8). Each run ends with ``BENCH PASS`` as
its last line, or prints ``BENCH FAIL`` and raises ``$error``. A watchdog ends
a run that hangs with ``BENCH FAIL``.

1.1 Parts
---------

The testbench is made of the parts given in this table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``tb/cie_model_pkg.sv``
     - reference model of specification sections 2 to 4, register map,
       TAP state machine
   * - ``tb/cie_tb_pkg.sv``
     - pixel values, record layout, coefficient set builders
   * - ``tb/pontoon_cie_tb.sv``
     - pins, design, clocks, run selection
   * - ``tb/cie_tb_state.svh``
     - reset windows, random streams, errors, figures, watchdog
   * - ``tb/cie_tb_drivers.svh``
     - stream drivers, AXI4-Lite master, reset pins, TAP tasks
   * - ``tb/cie_tb_board.svh``
     - scoreboard, tiles and commits, flow-control state
   * - ``tb/cie_tb_checks.svh``
     - per-clock output rules, protocol assertions
   * - ``tb/cie_tb_tasks.svh``
     - register access, random coefficient sets, resets, traffic, records on
       rounding steps, checkpoints, memory test
   * - ``tb/cie_tb_runs_*.svh``
     - the runs
   * - ``tb/cie_bist_order.sv``
     - monitor of the memory BIST result bits, bound into ``cie_mbist``
   * - ``tests/xprop/cie_xprop_tb.sv``
     - four-state check of the control outputs after reset

1.2 Clocks and timing
---------------------

The core clock period is taken from ``+period_ns`` (1.0 ns by default).
Sign-off gives it from the design description, so the runs of the 1.1 GHz
grade apply 0.909 ns and those of the 1.0 GHz grade 1.0 ns.
``lite_clk`` toggles on every rising edge of ``clk``, so it runs at twice the
period and rises with every other core edge. ``jtag_tck`` runs at 20 ns when
the TAP is used and is otherwise stopped low. ``test_clk`` runs at 1.25 ns
only in the test-mode rounds of ``tap`` (section 1.7), which stop ``clk`` and
``lite_clk`` low while they run. ``test_mode`` and ``scan_en`` are 0 outside
those rounds, and ``scan_in`` is held at 0 in every run.

Every input changes on the falling edge of ``clk``. One step on each falling
edge drives all streams, the AXI4-Lite master and the reset pins, samples the
outputs, which are stable since the rising edge, and decides which handshakes
the next rising edge completes. No bench process therefore races the design
on an edge, and a run repeats exactly in every simulator. Each driver draws
random gaps from its own stream, seeded from ``+seed``.

1.3 Reference model
-------------------

The model computes each result bit for bit from the record, the pixels of its
neighborhood and the coefficient set of its tile (registration, edges and
clamp, weights, gather, crosstalk, phasing, missing marks, base call and
quality). Pixel values are a hash of the run seed, the row, the column and a
generation that changes at every core reset, so stale rows in the banks never
match. The model keeps one set per tile and follows the commit rules of
specification section 3.2. A commit whose request was accepted fewer than 8
core clocks before the tile's first record may apply to that tile or the next,
as the interface allows, and the first result that tells the two sets apart
decides. Runs change only the crosstalk, phasing and quality groups in such
commits, so that the rows a record needs are certain.

Whether a record's rows were overwritten depends on when it reaches the issue
stage, which the ports do not show. The model bounds it by the rows complete
when the record was accepted and when its result leaves: a result is compared
with the valid neighborhood, the missing one or either, as these bounds allow,
and every missing neighborhood of an inside record counts as overwritten.

1.4 Coefficients and positions
------------------------------

Record x positions are drawn over the whole 16-bit range and y positions are
spread evenly over each row, so that every fraction, and with it every weight
bit, occurs. Besides the fixed sets of each run, some runs use random sets,
drawn from a stream of their own. Their M, k1, k2 and k3 are random 16-bit
words shifted right by zero to three places, so that small and full-scale
values of either sign and every Booth digit occur. Their quality tables hold
random thresholds and qualities in no order, because the rule of
specification section 2.7 takes the lowest match. A random affine set keeps
the magnitude of c at most 2^-9 (a tilt under one row across the slice) and
d between 0.9375 and 1.015625, which keeps the record order rule of
specification section 4.6, and draws a, b and tx so that some positions fall
past the left and right edges of the tile. The runs that use random sets are
given in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Random parts
   * - ``backpressure``
     - affine set, M, k1 to k3 and quality table of tiles 1 and 2
   * - ``tiles``
     - M of tile 1, M, k1 to k3 and quality table of tiles 2 and 3, M of
       tile 4 without the shift
   * - ``lag``
     - M, k1 to k3 and quality table, with ty of minus one row

S is the crosstalk sum divided by 2^28 and rounded down, so an R that is
off by one unit changes S only where that sum lies within one coefficient of
a multiple of 2^28. With the full-scale M of tile 4 of ``tiles`` about one
position in 4,600 does so for a given channel and direction. Every record of
that tile is placed at such a step. The testbench draws its x until the
model's S changes when R of one channel is raised by one, or lowered by one,
and takes the four channels and the two directions in turn. It makes at most
40,000 draws a record, and the run fails when a channel and direction has
fewer than two records on a step. The search adds about 0.3 s to the run.

A tie, in which the two largest channels of X(t-1) are equal, is a no-call
(specification, section 2.6). Random fields seldom tie below saturation, so
some records are built to tie. For a wanted X(t-1), the testbench computes
S(t) with the model at the record's position and solves S(t-1) of each
channel from the phasing rule of specification section 2.5. It takes the
smallest S(t-1) whose k1 product reaches the target, which places the floor
on the target exactly for 0 < k1 <= 1.0. A target above 32,767 saturates,
helped by an X(t-2) of -32,000 under a positive k2.

``fullscale`` ends with a tile of 36 directed cases on a new set, whose k1
is 1.0 less 1/256 per channel. They are ties of each pair of channels as the
two largest, unsaturated and at 32,767, ties of three and of four channels,
ties at v1 of 0 or less, ties with X(t-2) missing, ties with S(t) missing
below the tile, and six calls beside a tie (the second and third largest
equal below a unique largest, and v1 = v2 + 1). The tile's first record
ties. Before each record is sent, the model's result is held against the
call that the specification gives for the case. ``backpressure`` ends with a
tile of 160 records on a random set with k1 from 0.75 to 1.0 and k2 and k3
within a quarter. The channels of each X(t-1) lie within 0 to 3 of one
level, near 0, between -12,000 and 12,000, or above 32,767.

Only a tie with v1 above 0 changes the call. For each of the two tiles the
testbench counts such ties in the model's results before the records are
sent. The run fails when fewer of them appear among the results that match
the model, and when fewer than 26 directed or 30 narrow ones are planned.

1.5 Checks
----------

The checks made on every clock or event are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - Results
     - every field equal to the model's, in record order, ``tlast`` on a
       tile's last record, nothing without an outstanding record
   * - ``m_axis_res_*``
     - ``tvalid`` held and data stable until ``tready`` (assertion)
   * - ``s_axis_rec_tready``
     - low in the clock after every acceptance, and in the clock after that
       when the record was accepted in the first clock of its ``tvalid``;
       high when no throttle condition can hold (no record outstanding, or L
       at least C, or fewer than five outstanding and L below C-1, with the
       queue not full); low from the clock after a row's last beat on while
       Q >= 5 and L <= C-2, or Q >= 1 and L = C-1 (section 1.8)
   * - ``s_axis_pix_tready``
     - high inside a row; a row F starts only with F at most L+2 and at most
       N+3; a row that may start by the model's lower bounds must start
       within 8 clocks
   * - Reset windows
     - on every edge from the third after the pin falls to the third after
       it rises, pixel and record ``tready`` low and no pixel, record,
       AXI4-Lite write address, write data or read address handshake; no
       result, ``bvalid`` or ``rvalid`` from the fourth edge after the pin
       falls; both stream readies high on the fourth edge after the core pin
       rises
   * - Memory BIST
     - pixel and record ``tready`` low from 6 to 2000 core clocks after the
       start request; STATUS bit 2 set while it runs; BIST_STATUS equal to
       done alone without a planted fault, and to done, fail and the planted
       memory's bit with one; BIST_STATUS 0 after the core reset
   * - ``s_axil_*``
     - response within two lite clocks of acceptance, ``bvalid`` and
       ``rvalid`` held with stable data until ready (assertions), response
       codes (SLVERR for unmapped and locked shadow writes), read values
   * - ``irq``
     - low while every enable bit is clear, and equal to the status and
       enable read back at each checkpoint
   * - ``jtag_tdo``
     - 0 outside Shift-IR and Shift-DR, known, and the expected bit inside
   * - Control outputs
     - never unknown after reset
   * - Latency
     - at most 26 clocks from the accepting edge to the result's ``tvalid``
       for records whose bottom row's last beat was taken before the
       accepting edge, with ``m_axis_res_tready`` high from the edge before
       acceptance until the result's ``tvalid``
   * - Memory BIST result
     - fail and fail_mask change only on a core edge with done 0 before and
       after it, and done rises at least one core clock after their last
       change (section 1.8)
   * - Progress
     - in ``commit_reset``, a transfer on some stream at least every 3,000
       core clocks while traffic is left

L, C, N and Q are those of specification section 4. The bench tracks C from
the pixel beats taken at the port and L and the issue rows from the records
taken. The high rule of the record ready and the pixel start rule use L and
C as they stood four edges before, as bounds. The record driver notes the
edge on which it raised ``tvalid`` for each record, so the extra clock after
a record accepted in its first clock is known exactly and is required, not
merely allowed.

1.6 Readings of the specification
---------------------------------

Where the documents leave a choice open, the testbench takes the reading
given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Question
     - Reading
   * - Is the list of reasons for a low ``s_axis_rec_tready`` complete?
     - Yes. Outside the clock after an acceptance, the extra clock of
       specification section 4.2, the reset, the memory test, a full queue
       and the two throttle conditions, it is high.
   * - In which clock does a commit request, a shadow write or a lite reset
       reach the record input?
     - Not given. The extra clock after a tile's first record is therefore
       allowed, not required, when within the 8 clocks up to its acceptance
       a commit request was accepted, a lite reset dropped a pending commit,
       or a shadow write was accepted during a pending commit, and the
       shadow and active values of c, d, ty or H differed.
   * - Must ``m_axis_res_tready`` be high before acceptance for the latency
       bound to apply?
     - From the edge before acceptance on, because the stall is registered
       once and a stall on that edge holds the records ahead of the new
       one.
   * - Which outputs must be idle on the third edge after a reset pin
       falls?
     - The input readies. The result ``tvalid``, ``bvalid``, ``rvalid`` and
       ``irq``, which the block registered on the second edge, are checked
       from the fourth edge on.
   * - When does a row count as complete for the latency bound?
     - From the edge after the one that takes its last beat. A record
       accepted on that same edge was admitted by a ready that the block
       registered before the row completed.
   * - Which records L counts as inside
     - Those inside in y. The entry affine copy holds no x coefficients.
   * - When a read or write response is due
     - On the lite edge of acceptance or the next one; later is a failure.
   * - Write to a read-only register
     - OKAY, and nothing changes. Only unmapped addresses answer SLVERR.
   * - Reset of the TAP at power-up
     - ``jtag_trst_n`` falls at time zero with ``jtag_tck`` low, because a
       simulator runs an asynchronous reset only on an edge.
   * - Reset of the shift ring before the first test-mode round
     - ``test_mode`` rises and falls with every clock stopped low, for the
       same reason.

1.7 Test mode
-------------

The bench cannot see the group clocks, and in the netlist with scan every
scanned flip-flop shifts while ``scan_en`` is 1. The shift ring is therefore
checked at the ports in capture mode, where the RTL and the netlists behave
alike. ``tap`` ends with four rounds. Each round resets both domains in
functional mode at their minimum lengths, stops ``clk`` and ``lite_clk`` low,
raises ``test_mode`` with ``scan_en`` at 0, and applies 20 periods of
``test_clk``. Every group then takes the pulse of ring state 0, on edges 1, 5,
9, 13 and 17 and on no other. A read of ID is held valid with
``s_axil_rready`` high, so ``s_axil_rvalid`` changes on every pulse of the
lite group, and a record offered before edge 1 is taken on it, so
``s_axis_rec_tready`` (core group 0) is low after pulses 1 and 2 and high
otherwise. Both, and the read data, are checked after every edge. The round
then shifts for 6, 3, 5 or 2 periods with ``scan_en`` at 1, and ends test
mode in the middle of the shift, which resets the ring in a state other
than 0. A ring that kept its state would start the next round off phase 0.

Capture mode times ``scan_en`` into the enables of the clock unit's test
clock gates to the next capture pulse, which holds only if ``scan_en``
changes with ``test_clk`` stopped. The assertions ``scan_en_with_clock_low``
and ``scan_en_clock_stopped`` check that rule in test mode: at a change
``test_clk`` is low, and the next rising edge comes at least four test-clock
periods (5 ns) after the last one and at least 3 ns after the change. The
rounds change ``scan_en`` 1.25 ns after the last pulse and restart
``test_clk`` 5 ns later. ``make bench-scan-en-bad`` runs ``tap`` with the
restart 0.625 ns after the change (``+scan_en_stop_ns=0.625``), and must
fail on the assertion.

1.8 Reset windows, throttle and BIST order
------------------------------------------

Every edge of a reset window is held to the rules of section 1.5, the third
after the pin falls included. A pixel, record or AXI4-Lite address or data
handshake on such an edge fails the run. The transfer counts as handed
over, so its source goes on with the next one and does not offer the lost
one again. In ``reset_edges`` the pixel and record sources are not reset
with the block. They keep their beat or record on the bus through the
window and withdraw it when the window ends. The AXI4-Lite master of that
run is not reset with the lite domain either. It keeps every request that
the block has not taken, holds ``bready`` and ``rready`` high, and loses
only the transactions that the block had taken in part or in full.

The throttle of specification section 4.2 is checked from the clock after
a row's last beat, with C counted from the beats taken. L holds every
record from the second clock after its acceptance, or from the third after
a record accepted in the first clock of its ``tvalid`` or sampled with
other coefficients. Q is counted from below. A record cannot have issued
before the edge after its acceptance, before the edge after its bottom row
completed when it is inside the tile, on the edge of the record ahead of
it, or on an edge that follows one with ``m_axis_res_tready`` low.
``s_axis_rec_tready`` must be low when L = C-1 and that count is at least
1, and when L <= C-2 and it is at least 5.

``make bench`` and ``make bench-verilator`` bind ``tb/cie_bist_order.sv``
into the memory BIST controller, where it samples done, fail and fail_mask
between rising edges of the controller's clock. The TAP captures
BIST_STATUS through synchronizers of its own for each bit, so a capture
that sees done at 1 must find the fail bits settled (Pontoon-CIE interface,
section 5). The monitor fails the run when fail or fail_mask changes on an
edge with done at 1 before or after it, or when done rises on the edge of
their last change. The bench of sign-off's configuration does not hold the
monitor, because it reads the ports alone.

2 Runs
======

Each run is selected with ``+test=NAME +seed=N``. The runs and what they
cover are given in this table. Findings are those of the Pontoon-CIE design
review.

.. list-table::
   :header-rows: 1
   :widths: 13 47 20 20

   * - Run
     - Drives and checks
     - Covers
     - Figures
   * - ``workload``
     - one 16-row tile, 150 records a row, every stream at full rate
     - R4, throughput, power activity
     - ``clocks_per_cluster``, ``latency_clocks``
   * - ``backpressure``
     - three tiles with 35 to 40% gaps on every stream, the last two with a
       random set, register traffic with random delays and strobes, unmapped
       and read-only accesses, a read meeting a write of one register,
       counter clearing, then a tile of a random set with narrow X(t-1), in
       which ties are common
     - stream and AXI4-Lite protocol, ties
     -
   * - ``reset_core``
     - ``rst_n`` of 4 clocks at random points of traffic, a dropped pending
       commit, a reset during the lock, the in-reset status bit, shadow set
       and enables kept, reset coefficients after reset
     - Q4, specification section 6.3
     -
   * - ``reset_lite``
     - ``lite_rst_n`` of 4 lite clocks in each of ten clocks of a transfer,
       a read held valid through the reset, a dropped commit request, core
       traffic and counters running on
     - Q4, specification section 6.3
     -
   * - ``reset_both``
     - both resets at minimum length at power-up and twice in traffic
     - Q4
     -
   * - ``edges``
     - registered x and y from -129 to 128 H + 1, three steps either side
       of every clamp, missing marks, a lost neighborhood carried into the
       next cycle, three records that break the order rule, two framing
       faults, interrupt enables
     - P2, P4, Q1
     - ``latency_clocks``
   * - ``tiles``
     - five tiles, commits well before, within a few clocks of and after a
       tile's first record, a locked write answered SLVERR, records on every
       last row, heavy last rows so the next tile starts with its rows
       buffered, random sets, a last tile of records on rounding steps
     - R3, P1, P3, P5
     - ``latency_clocks``
   * - ``lag``
     - records held back for 3000 clocks, then 30 records registered between
       -128 and -1 in y, which must let the writer go on, records held
       back three times mid-tile, then a tile of records far ahead of the
       pixels that fills the queue, with a random set
     - R1
     - ``latency_clocks``
   * - ``burst``
     - bursts of back-to-back records whose rows are buffered, one burst
       with results held and the lanes empty, in which exactly five records
       are accepted, then released, a record falling back one row behind a
       record that waits for its row
     - R5, P6, the limit Q >= 5
     - ``latency_clocks``
   * - ``fullscale``
     - pixels between 37,536 and 65,535 and below 4,096, strong negative
       crosstalk and phasing, saturation both ways, then a tile of directed
       ties on a new set
     - R2, ties
     - ``latency_clocks``
   * - ``tap``
     - IDCODE after ``jtag_trst_n`` with TCK stopped, IR capture, BYPASS
       and unlisted codes, TMS reset, ``jtag_trst_n`` in Shift-DR, a memory
       test with no fault between two tiles (done 1, fail 0, every memory
       bit 0, STATUS bit 2 cleared), core reset, BIST_STATUS 0, traffic,
       then four rounds in capture mode, each after a reset of the shift
       ring (section 1.7)
     - R6, Q3, specification sections 6.2 and 7.2
     - ``latency_clocks``
   * - ``bist``
     - memory test started during traffic with ``+mem_fault=u_bank_s2_p1``,
       ``jtag_trst_n`` during the run, the failing memory's bit, a second
       run started after the failing one, core reset right after it,
       traffic
     - specification section 7.2, interface section 5
     - ``latency_clocks``
   * - ``rows``
     - five tiles of 3,279 rows at the full pixel rate, with records in the
       first four rows of each and on rows 16,380 to 16,394
     - row numbers past 16,384 (specification section 4.1)
     -
   * - ``reset_edges``
     - back-to-back AXI4-Lite writes with address and data together, then
       back-to-back reads, from a master that the lite reset does not reach,
       ``lite_rst_n`` low for 8 lite clocks from twelve phases; a record held
       by the throttle (Q >= 1, L = C-1) with ``rst_n`` falling 0 to 3 clocks
       after the last beat of the row it waits for; row 3's first beat held
       while the writer waits for L, with ``rst_n`` falling 6 to 12 clocks
       after the record that lets it start; both sources in full flow
       through a reset in mid-row
     - specification section 6.3
     -
   * - ``commit_reset``
     - five rounds: tile 0 of 4 rows on an identity set, then a commit of a
       5-row set (a = 1 - 55/65536, tx = -364/128) taken by a record that
       waits behind tile 0 with results held, ``lite_rst_n`` of 4 lite
       clocks falling 2 to 10 clocks after the take, then tiles of 20, 200,
       200 and 200 records; every record answered, no stall; the values of
       the tiles from the commit's on are not compared
     - specification sections 3.2 and 6.3
     -
   * - ``row_throttle``
     - twelve 3-row tiles on an identity set, 60 records on row 2 of each,
       30 taken while the row is written and 30 let go back to back from 1
       to 12 beats before its last beat
     - specification sections 4.2 and 4.7
     - ``latency_clocks``
   * - ``overwrite``
     - c = 769/65536 (a record at x = 65,535 six rows below one at x = 0),
       24 tiles of 16 rows, in each a record R1 on row r+2 waiting for row
       r+3 followed by R2 on row r at x = 0 for r = 2 to 4, the pixel source
       pausing 0 to 7 clocks before row r+4, result ``tready`` low in 30% of
       the clocks; R2 must match the model's intensities or be reported
       overwritten
     - specification sections 4.5 and 4.6
     -

The runs use the seeds 1 to 17 in the order of the table, and ``bist``
adds ``+mem_fault=u_bank_s2_p1``. Sign-off's bench list holds the first 12
runs, as many as its design check allows. ``make bench`` runs all 17, and
the test command runs it in the simulator. The memory models then hold bit
5 of every word of the named instance at 0. The ``bist`` run expects exactly
that memory to fail and clears bit 5 of every pixel and queue word, so that
traffic after the test is unaffected. It fails without ``+mem_fault``,
because ``tap`` already covers the passing test.

``rows`` takes 4.2 million core clocks, about 20 s in Verilator and 22 s in
the team's simulator, against under a second for every other run, and more
than 20 minutes on the final netlist. Sign-off therefore runs it, with seed
13, as a second bench of its coverage and mutants checks, and not in its
bench and gate-level checks, which take the other twelve runs (section
7.1). Sign-off allows twelve runs a bench, so the test-mode rounds extend
``tap``.

2.1 Counter saturation
----------------------

The tests of the counter-saturation interrupt are written from the
Pontoon-CIE interface, sections 4.2, 4.3 and 6. The model holds IRQ_STATUS
and IRQ_ENABLE as 4-bit registers and clears a status bit only by a write
of 1 in byte lane 0. It models bit 3 on every lite edge, where a lite reset
clears it and a saturation wins over a clear. For each counter it keeps the
window of core clock edges in which the counter may read 0xFFFF and the
window in which it must, from the record acceptances and results and from
the edges that the run measures. The testbench checks ``irq`` on every lite
clock. Sign-off allows twelve runs a bench, so these tests extend five
runs, as given in this table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Core clocks
     - Added drives and checks
   * - ``backpressure``
     - 11,000
     - 4-bit IRQ_ENABLE in the random writes and in a read meeting a write,
       seven directed byte-strobe writes of IRQ_ENABLE read back with
       ``irq``, the ID (0x0C1E0200)
   * - ``edges``
     - 408,000
     - OVERWRITTEN_COUNT reaches 0xFFFF on a planned lite edge, with clears
       two edges before and after; ``irq`` rises on that edge; six clears
       while the counter holds 0xFFFF; a counter clear then a clear of bit
       3, once without lane 0 (ignored) and once with it; OUTSIDE_COUNT
       reaching 0xFFFF with a clear on the same edge; both counters at
       0xFFFF, one cleared; a core reset alone, read in the first lite
       clock after it; the ID
   * - ``reset_core``
     - 404,000
     - three saturations around a core reset at its minimum length, the
       counter read at 0xFFFF on exactly one lite edge before the clear
       (the event on a lite edge and between edges) keeps bit 3, and one
       clock later never sets it; both phases of the reset's release;
       reads in the first lite clock after it; records in flight lost
   * - ``reset_lite``
     - 402,000
     - a first read in exactly the first lite clock after the reset; with
       a counter at 0xFFFF, first reads inside the window, on its last
       edge and one clock later give 0x8, 0x8 and 0x0; then 24 lite resets
       at minimum length while a counter holds 0xFFFF, from random states
       (an abandoned enable write, a counted record in each clock around
       the window's end, both release phases, each register read first),
       each first read 0x8; a counter read while a clear waits for its
       write data
   * - ``reset_both``
     - 271,000
     - both resets at minimum length together in traffic, with a counter
       holding 0xFFFF and reaching it on the core window's first lite edge;
       reads of 0 and bit 3 staying 0

OUTSIDE_COUNT is saturated by an affine set with tx = -768 pixels, which
puts every record outside the tile while its rows stay inside, so records
need no pixels and are accepted every two clocks (about 131,000 clocks a
saturation). OVERWRITTEN_COUNT is saturated with a tilt of eight rows
across the slice: one record at x = 65,535 sits on row 7, and records at x
below 1,024 and y = 0 then find their rows overwritten, within the order
rule. No run forces or deposits a value in the design. The runs measure a
counted record in the counter read 8 core clocks after its acceptance on a
lite edge and 9 between edges, and a core reset's clear 1 or 2 clocks after
its window starts.

For bit 3 the testbench takes the readings of the interface given in this
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Question
     - Reading
   * - When does a write take effect?
     - On the lite edge that accepts it.
   * - What does a read return, and when does ``irq`` change?
     - A read returns the registers as they stood before its edge, and
       ``irq`` follows the registers from the edge on which they change.
       On the lite edge on which a counter first reads 0xFFFF, ``irq``
       rises while a read of IRQ_STATUS on that edge still returns bit 3 at
       0.
   * - When do the lite registers leave reset?
     - On the last edge of the reset window, so a saturation that first
       shows on the first lite clock after a lite reset gives a first read
       of 0x0.

3 Figures
=========

``FIGURE latency_clocks N`` is the largest latency over the records that meet
the condition of the latency check in section 1.5. ``FIGURE
clocks_per_cluster X`` is the number of core clocks between results 300 and
2,100 of the workload divided by the results between them. Result 2,100 is
the first record of row 14 of the 16-row tile. The workload set's ty and tilt
move up to half a row, so later records of row 14 register into the last
row, where records have no row below them but the throttle's condition
L = C-1 still holds and lets one record in at a time. A window that reached
into those records read 2.134.

The figures of the runs on the RTL of this tree are given in this table.
Both simulators print the same values.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - ``latency_clocks``
     - ``clocks_per_cluster``
   * - ``workload``
     - 23
     - 2.000
   * - ``reset_core``, ``reset_lite``, ``reset_both``, ``edges``, ``tiles``,
       ``lag``, ``fullscale``, ``tap``
     - 23
     -
   * - ``burst``, ``bist``
     - 25
     -
   * - ``row_throttle``
     - 89
     -
   * - ``backpressure``, ``rows``, ``reset_edges``, ``commit_reset``,
       ``overwrite``
     - no record meets the condition
     -

Each run also prints ``TIES total N saturated N positive N not_positive
N``.
It counts the results that match the model and whose two largest X(t-1)
are equal, in all and by v1 (32,767, 1 to 32,766, and 0 or less). The counts
of the runs are given in this table. The other runs have none.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Total
     - Saturated
     - Positive
     - Not positive
   * - ``backpressure``
     - 114
     - 17
     - 37
     - 60
   * - ``fullscale``
     - 177
     - 158
     - 15
     - 4
   * - ``tap``
     - 1
     - 0
     - 1
     - 0
   * - ``reset_core``
     - 21
     - 0
     - 21
     - 0
   * - ``reset_lite``
     - 15
     - 0
     - 15
     - 0
   * - ``reset_both``
     - 11
     - 0
     - 11
     - 0
   * - ``edges``
     - 4
     - 0
     - 4
     - 0

In ``fullscale`` 147 of the ties, all saturated, come from the random
tiles, and 30 from the directed tile. The narrow tile of ``backpressure``
holds all of its ties.

The records taken in ``burst`` just after the results are released wait
behind four others, which gives 25. In ``row_throttle`` a record is taken on
the first or second edge after its row completes while the 30 records
before it still wait to issue, and its result comes 79 to 89 clocks later
(section 7).

4 Four-state check
==================

``cie_xprop_tb`` drives every input from time zero, resets all three domains
at their minimum lengths and then checks on every clock for 200 clocks, with
one register read, that no stream ``tvalid``, ``tready`` or ``tlast``, no
AXI4-Lite valid, ready or response, ``irq`` or ``jtag_tdo`` is unknown. It
prints ``XPROP PASS`` and must run in a four-state simulator.

5 TAP and memory BIST on the final netlist
==========================================

The make target ``check-netlist-bist`` simulates the final netlist of the
layout (``6_final.v``) with the testbench ``netlist_bist_tb``
(``scripts/netlist_bist_tb.sv``). The netlist runs in four states from an
unknown start and without timing, with the kit's RVT cell models and the
memory models of ``models/``. LVT and SLVT cells are renamed to their RVT
twins, which have the same function. The testbench drives and reads the
ports alone, and probes bound to the two memory models count the writes and
reads of every word. Every input is driven from time zero, each reset is
held for its minimum length (specification, section 6.3), the core clock
runs at the grade's period (``+period_ns``, 1.0 ns or 0.909 ns, which the
make target takes from ``CORE_PERIOD_PS``) and ``jtag_tck`` at 20 ns. The
run prints the period on its first line. ``make signoff`` runs the target
among its own checks for each grade.

5.1 Checks
----------

The checks of one run are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Check
   * - Reset
     - pixel and record ``tready`` 1 after the core and lite resets
   * - IDCODE
     - 0x20C1E001 read after ``jtag_trst_n`` with TCK stopped, with IR
       0001, after five TCK cycles with TMS high and after ``jtag_trst_n``
       in Shift-DR
   * - Instructions
     - IR capture 0001, and BYPASS (captures 0, 24 bits delayed by one) on
       1111 and on the twelve other codes not listed
   * - BIST_STATUS
     - 0 after reset
   * - Start
     - no memory access before the request, BIST_CTRL reading 1 after the
       request and 0 after ``jtag_trst_n`` in the middle of the run
   * - Memories
     - every word of each of the eleven memories written 5 times and read
       5 times, with no access on an unknown enable or address, and no
       access in the 100 core clocks after done
   * - Streams
     - both ``tready`` low from the first memory access to the last
   * - Result
     - BIST_STATUS read until done, within 20,000 core clocks of the
       request, and equal to done alone, or with a planted fault to done,
       fail and the bit of that memory alone
   * - Core reset
     - BIST_STATUS 0 after ``rst_n`` of 4 core clocks
   * - ``jtag_tdo``
     - known in every TCK cycle and 0 outside Shift-IR and Shift-DR

5.2 Runs
--------

The target makes twelve runs. The first plants no fault. Each of the others
names one memory in ``+mem_fault`` (``u_bank_s0_p0`` to ``u_bank_s3_p1``,
``u_slice0`` to ``u_slice2``), whose model then holds bit 5 of every word at
0, so that the run must report exactly that memory. A run passes when the
simulator exits 0 and the last line of its log is ``NETLIST BIST PASS``. The
target prints the pass and FAIL lines of the first run, the BIST_STATUS line
of each other run and one verdict line, and fails unless all twelve runs
pass. The logs are kept in ``build/checks/netlist_bist``.

``check-netlist-bist-bad`` shows the check rejecting two bad cases. In a
copy of the netlist the fail flip-flop of the bank (2, 1) wrapper takes a
constant input (``tests/cases/bist_bad.awk``). The run without a fault still
passes, and the run with a stuck bit in that bank fails with
``FAIL  BIST_STATUS 0x0001, expected 0x0083``. A run with that fault and
``+expect_pass``, which makes the testbench expect no failure, fails with
``FAIL  BIST_STATUS 0x0083, expected 0x0001``.

5.3 Results
-----------

The results on the final netlist of run 12 are given in this table. Both
targets passed, and ``check-netlist-bist`` took 18 s at two simulator
threads.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Checks of each run
     - 38, none failed
   * - Memories tested
     - 11, eight of 256 words with 1,280 writes and 1,280 reads each, and
       three of 128 words with 640 writes and 640 reads each
   * - Core clocks from the first memory access to the last
     - 2,815
   * - Core clocks from the request to done seen at the TAP
     - 3,395, with 7 BIST_STATUS reads
   * - BIST_STATUS without a fault
     - 0x0001
   * - BIST_STATUS with a fault in bank (2, 1), queue slice 1
     - 0x0083, 0x0803
   * - Planted faults reported by their own bit alone
     - 11 of 11
   * - TCK cycles of a run
     - 924

The netlist runs without timing, so the check shows function alone. Setup
and hold in the mbist mode are checked by sign-off. The memory models are the
project's own, and the planted fault is a stuck bit of every word, so the
coupling and address faults that March C- also finds are not shown. The
register interface's BIST bit and traffic before and after the test are
covered on the RTL only, by the ``tap`` and ``bist`` runs.

6 Running
=========

The make fragments ``tb/bench.mk``, ``tests/survivors/survivors.mk`` and
``tests/formal/formal.mk`` give the targets in this table. The
simulator command and its options are set in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Action
   * - ``bench``
     - every run in the team's simulator, one log a run in ``build/bench``
   * - ``bench-verilator``
     - every run in Verilator with ``--binary --timing``, as sign-off runs it
   * - ``xprop``
     - the four-state check
   * - ``survivor-trace``
     - every run in Verilator on the design's sources, with the monitor of
       ``tests/survivors`` bound in, which prints the core clock at which
       bit 14 of the pixel writer's front row first rises, from
       ``tests/survivors/survivors.mk``
   * - ``proof-skid``
     - the skid register proof of section 7.1 at ``LANES`` = 2 and its
       covers at 2 and 4, from ``tests/formal/formal.mk``, outside CI
   * - ``proof-skid-bad``
     - the same proof without its assumption and at depth 1, which must
       fail and stay undecided

A run passes when the simulator exits 0 and the last line the bench prints is
``BENCH PASS``. The memory and kit cell simulation models come from
``models/`` and the kit's ``verilog/stdcell`` folder.

7 Limits
========

The following are not checked: the coefficients that tiles take after a
lite reset while their commit loads (``commit_reset`` checks only that every
record is answered and the streams move), the result ``tvalid``, ``bvalid``,
``rvalid`` and ``irq`` on the third edge after a reset pin falls (section
1.6), the order of a counter clear against an event in the same clock,
the order of a clear of IRQ_STATUS bits 2:0 against their events in the same
clock, the ``tuser`` framing rule, unaligned addresses, the strobes of a
write of 1 other than a clear of IRQ_STATUS bit 3, ``LANES`` = 4, and
``scan_out``.

Q is not visible at the ports. The rule that the record ready is low takes
the lower bound of section 1.8, and the rule that it is high takes the count
of outstanding records, an upper bound. The limit of the condition
Q >= 5 with L <= C-2 is checked exactly only in the held burst of
``burst``, where no record issues and Q equals the records outstanding. A
limit of four or of eight
fails that run (tready low with four outstanding, or eight accepted and a
latency of 31).

The extra ``s_axis_rec_tready`` clock after a tile's first record whose
early sample used other coefficients than the tile's set is allowed, not
required (section 1.6), and no run produces it. Runs keep c, d, ty and H
unchanged in every commit near a tile's first record, because the model
needs the rows of each record to be certain. A shadow write accepted on the
edge that takes a commit is not modelled either, and no run makes one.

The row numbers pass 16,384 only in ``rows``, and never wrap past 65,535.
Records there read only the first rows of each tile and the rows around
row 16,384, so the pixels of the other rows are never compared, and only the
pixel ready rules apply to them. No netlist runs ``rows``. In test mode only
the pulse of ring state 0 is checked, in capture mode. The shift pulses of
groups 1 to 3 and the chains themselves are left to the scan shift
simulation on the netlist.

7.1 Mutants that no run catches
-------------------------------

A release counts the mutants of the twelve runs alone. Three control
mutants of sign-off's draw survive there (mutants check of the release 2.1
run, in both grades), and no run of the twelve can catch them. They are
given in this table.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - Number
     - Mutant
     - Reason
   * - 90
     - the issue stage's guard test for a replacing row inverted
       (``guard_open`` in ``cie_issue``)
     - the wait that it opens happens only outside the order rule, which
       only ``overwrite`` reaches, and sign-off's list holds twelve runs
   * - 103
     - the skid register's valid bit never set (``send`` stuck at 1 in
       ``~send``)
     - the skid register is never loaded at ``LANES`` = 2, which is
       proved (``make proof-skid``)
   * - 104
     - the slot 1 banks enabled in every clock (``read_hit[1]`` stuck at 1
       in ``bank_ce``)
     - an extra read returns the words that are already waiting, and the
       assertion that catches it is not part of the mutant's runs

A cluster waits for the writer's replacing row only outside the order rule
(specification, section 4.4). Mutant 90 opens that wait where the guard has
closed it and closes it where it is open. With the mutant applied to a copy
of release 2.1's RTL, ``overwrite`` stalls and ends on its watchdog at
cycle 150,001, while ``workload`` and ``rows`` pass. The design check of
sign-off allows no more than twelve runs in the design description, so
``overwrite`` runs in ``make bench`` and the test command only, and the
mutant survives in sign-off's count.

The RTL states the rules that mutants 103 and 104 break as assertions,
which fail a run of the testbench. The mutants check reads the RTL without
its assertions, so the mutants' own runs do not contain them, and both
mutants still survive there. The count of control mutants caught is 17 of
20.

The skid register loads when a result arrives with the stall low while the
result register is full and ``m_axis_res_tready`` is low. With the stall
low, ``tready`` was high in the clock before, so the result register was
then empty or sending its result. It is full now only if a result arrived in
that clock as well. The issue stage takes a cluster at most once every
4/LANES clocks in which the lanes move (specification, section 4.4), and
every lane stage moves on the same registered stall (section 4.8), so at
``LANES`` = 2 results arrive at least two moving clocks apart. The result
output checks this at ``LANES`` = 2 with the assertion
``results_two_clocks_apart``, which is disabled while its reset is not 0:

.. code-block:: systemverilog

   !($past(take) && call_valid)        // take = call_valid & ~stall

``call_valid`` holds while the stall is high, so a result that waits under
the stall counts in the clock after the last take. The assertion held in
every run of the release 2.0 testbench, in Verilator and in the team's
simulator. With the design's ``LANES`` set to 4 and the result output left
at 2, it failed in 10 of the 12 runs of sign-off's bench check, first in
``backpressure`` at 864 ns. Only ``workload`` and ``fullscale`` passed.

``make proof-skid`` proves on the result output unit alone, at
``LANES`` = 2, that the skid register is never loaded. The proof takes
``results_two_clocks_apart`` as its assumption and starts in reset. Every
other input is free, the reset included. It asserts that ``skid_load`` and
``skid_valid`` are low in every clock out of reset, and the unit's own check
that no result is taken while the skid register is full is proved with
them. The two clock gates of the unit feed only the data registers, which
none of these properties reads, so the proof leaves their outputs free. The
proof is by k-induction (SymbiYosys, smtbmc with Yices) and closes at depth
2, within the depth of 4 that it is given. Two cover tasks accompany it.
Under the assumption, a result taken as ``tready`` falls, a full result
register as ``tready`` falls and a result waiting under the stall are all
reached, so the assumption leaves the traffic around the skid register
possible. At ``LANES`` = 4, where the unit has no assumption, the skid
register is loaded in the second clock out of reset. ``make proof-skid-bad``
must see the proof fail twice. Without the assumption at ``LANES`` = 2 the
skid register is loaded in the second clock out of reset (a result taken
with ``tready`` high and a second one in the next clock as ``tready``
falls),
and with an induction depth of 1 the proof stays undecided. Each of the
five tasks took under one second, and both targets together less than
3 s. Mutant 103 only keeps the skid register's valid bit at 0, so at
``LANES`` = 2 it equals the design, and it stays listed with the proof as
its reason. With the mutant applied to a copy of release 2.0's RTL, all
thirteen runs of that bench passed and no assertion failed.

The mutant reads the slot 1 banks in every clock in which they are neither
read nor written, at the addresses of the last issued cluster. Read data
waits at the bank outputs while the stall holds, so an extra read changes a
port only if it comes at other addresses before the waiting data is taken.
The addresses load only when a cluster issues, which needs the stall low,
and the next cluster can issue no earlier than the first moving clock after
the read, which is also the clock that takes the read data. While the stall
holds nothing issues, so the addresses still belong to the waiting cluster
when its data is taken, and the extra read returns the same words. A cluster
that needs no pixels takes whatever the banks hold, but its S(t) is missing
(specification, section 2.6), so those words reach no port. The row buffer
checks the bank enable rule of specification section 5 with the assertion
``bank_enabled_on_request_only``. In every clock out of reset no bank pair
may be enabled other than that of the slot being written and the top and
bottom slots of a cluster that needs pixels and is read with the stall low.
The assertion holds in every run of the testbench. With the mutant applied
to a copy of release 2.0's RTL, all thirteen runs of that bench failed on
it at the first clock edge in Verilator, and at 10 ns, once the reset had
settled, in the team's simulator, and on release 2.1's RTL ``workload`` and
``tiles`` fail on it. With the simulator's error limit raised, ``workload``
reported it in 4,820 of its 6,992 clocks and still ended in ``BENCH PASS``,
so the ports alone do not show the mutant.

At ``LANES`` = 4 a cluster can issue in every clock. The skid register is
then needed, and a stall in the clock after a read exposes the extra read,
so both control mutants would be reachable, but no run simulates four
lanes.

7.2 Misses of the RTL of this tree
----------------------------------

The RTL of this tree misses the rules of this table, in both simulators.
The runs that show a miss stay in the bench and fail until the RTL is
mended. ``workload``, ``burst`` and ``fullscale`` pass.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Rule
     - Runs that fail on it
     - First message of ``reset_edges`` or of the run named
   * - Throttle from the clock after a row's last beat (specification
       section 4.2)
     - ``backpressure``, ``reset_core``, ``reset_lite``, ``reset_both``,
       ``edges``, ``tiles``, ``lag``, ``tap``, ``rows``, ``row_throttle``
     - ``row_throttle``: record tready high on edge 1561, 2 clocks after
       row 5 completed, with Q at least 30, L 5 and C 6
   * - Latency of a record whose rows are complete (specification
       section 4.7)
     - ``row_throttle``
     - latency of result 91 is 79 clocks, accepted at edge 1561
   * - No input ready or transfer on the third edge of a reset window
       (specification section 6.3)
     - ``reset_core``, ``reset_both``, ``edges``, ``tap``, ``bist``,
       ``reset_edges``
     - core in reset on edge 1742 (window from edge 1742) but pixel tready
       1 record tready 1; record 1 taken on edge 2532; pixel beat 0 of row 3
       taken on edge 7356; AXI4-Lite write address write data taken on lite
       edge 15; AXI4-Lite read address taken on lite edge 46
   * - Every record answered after a lite reset during a commit
       (specification sections 3.2 and 6.3)
     - ``commit_reset``, in all five rounds
     - no transfer on any stream for 3000 clocks: 472 records unsent, 128
       results outstanding, pixel row 15 of 24, pixel tvalid 1 tready 0,
       record tvalid 1 tready 0
   * - No record read after its slot was written (specification sections
       4.5 and 4.6)
     - ``overwrite``
     - the row buffer's assertion ``no_read_during_write`` at 26,744 ns,
       which stops the run in Verilator; in the team's simulator the run
       goes on and the result of record 405, R2 of tile 20, carries S
       0278_1643_0504_051e against the model's 0541_1073_09b8_017f
   * - Order of the BIST result bits (interface section 5)
     - ``bist``
     - BIST fail bits changed from 0x820 to 0x000 with done 1 before the
       edge and 0 after it, at the second run's start and at the core reset
