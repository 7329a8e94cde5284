.. =============================================================================
.. specification.rst    Pontoon-CIE block specification
.. =============================================================================

==========================================
Pontoon-CIE cluster intensity extractor
==========================================

1 Design
========

Pontoon-CIE is one slice of the image-analysis ASIC of a short-read
sequencer. The slice owns a 512-pixel column of the flow-cell tile image.
It buffers the column's pixel rows, registers each cluster record of the
column to the current sequencing cycle, extracts the cluster's intensity in
four color channels by bilinear interpolation, corrects it for crosstalk and
for first-order phasing and prephasing, calls a base with a quality, and
returns the updated record.

The block is the top module ``pontoon_cie``, one flat ASAP7 block clocked at
1.0 GHz. It holds eleven SRAM macros and full scan on four staggered shift
clocks. A second speed grade, ``pontoon_cie_1100``, is the same RTL laid out
for a 1.1 GHz core clock with the same outline and pins (section 13). Both
grades carry spare cells for metal-only fixes (sections 14 and 15). The ports,
registers and stream formats are given in the interface document
(Pontoon-CIE interface, sections 2 to 5). This document gives the function,
the micro-architecture and the physical plan.

1.1 Data flow
-------------

Pixels arrive on the west edge and are written into the row buffer, eight
256x64 banks that hold four rows. Records arrive on the south edge, wait in
a 128-entry record queue until their rows are buffered, and then pass
through registration, the bank read, the bilinear gather, crosstalk,
phasing and the base call. Results leave on the south edge. The AXI4-Lite
register interface, the TAP, the memory BIST and the clock unit sit on the
north edge.

.. code-block:: text

   pixels --> pixel writer --> row buffer (8 x 256x64) ----------+
                                  ^ bank addresses                | neighborhood
   records --> record input --> record queue (3 x 128x64)        v
                 | row at entry      --> registration --> issue --> gather
                 v                                                 |
             pacing of the pixel writer        crosstalk <---------+
                                                   |
                                 phasing --> base call --> result output --> results

1.2 Sizing
----------

The parameter ``LANES`` sets how many channels the gather, crosstalk and
phasing stages handle per clock. A cluster occupies these stages for
4/LANES clocks. The supported values are 2 and 4. The value 1 misses the
throughput target and the value 3 is not implemented. The value is chosen
after the first synthesis, among the values that meet the throughput
target, as the one whose placed instance count lies nearest 50,000
(section 11).

Records are accepted at most once every two clocks (section 4.2), so the
block sustains one cluster per two clocks at either setting. LANES = 4
shortens the lane slot of section 4.4 to one clock but leaves the
acceptance rule as it is, and it does not give one cluster per clock. The
figure at LANES = 4 is derived from the rule, because no run simulates that
setting (Pontoon-CIE verification plan, section 7).

The acceptance rule comes from the latency bound of section 4.7. Clusters
issue and results leave in record order, and a row of pixels takes at least
256 clocks to write. A record whose rows are complete when it is accepted
must therefore never follow a record that still waits for a row. The record
order of section 4.6 lets a record's row lie one row below the largest row
before it, so a record on row C-2, whose rows are complete, can follow one
on row C-1, which waits for row C. The throttle holds the stream while a
record is queued and L = C-1, and it can do this only when it knows the
class of the latest accepted record against C, which is formed from that
record's exact row. ``s_axis_rec_tready`` is a register, and at one record
per clock the row would have to be known at the edge that accepts the
record.

A bound on the row does not remove the wait. The order rule bounds a row
only from below, at L-1, because y may step ahead by any number of rows.
The pixel writer starts row C only when C <= L+2 (section 4.3), and the
four slots hold no more than rows C-4 to C-1. While row C is written, L is
at least C-2 and every new record lies on row C-3 or above. The records of
a stream paced by the pixels lie on rows C-3 to C-1, on both sides of the
line between the rows that are complete and the row being written. A
bound that leaves out part of the arithmetic, for example the tilt term
c x that section 4.6 limits to less than one row, is uncertain by up to one
row, which is exactly the difference between a record that may be followed
and one that may not. The throttle would have to hold the stream whenever
the bound spans that line, which is the common case.

The exact row cannot be formed in time at one record per clock. It takes
two products and a sum (section 2.1), then the tile base and the compares
against C. In a stream at one record per clock, a record is on the bus only
in the clock that ends with its handshake. Its data arrive 450 ps into that
clock, which leaves the block 520 ps after the setup uncertainty (section
13.2). The record input gives the products and sum a clock of their own and
the compares and throttle another, behind the input register. The record
inputs, which end at the input register and the record count, have 81.3 ps
of margin at SS in run 13 (section 13.3). The two-clock rate is reached
only because the input register samples a record in the clock in which it
waits for ``s_axis_rec_tready``, and its row is then registered by the edge
that accepts it (section 4.2). A stream at one record per clock leaves no
such clock.

A four-lane part at one cluster per clock therefore needs more than the
parameter. It needs another acceptance scheme, possibly with another row
buffer, and would be specified, verified and laid out as a derivative of
its own. A row buffer with more slots does not by itself remove the need
for the exact row, because the order rule still bounds a row only from
below.

1.3 Revision
------------

This document describes release 2.1, a revision of the base layers that
mends defects of release 2.0 in flow control, resets and the memory BIST
status. The block reports its revision in the ID register and in the TAP's
IDCODE (Pontoon-CIE interface, sections 4.1 and 5). Both grades of release
2.1 read release 2.0's values, given in this table.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Register
     - Value
     - Revision fields
   * - ID
     - 0x0C1E0200
     - bits 15:8 the base revision (2), bits 7:0 the metal revision (0)
   * - IDCODE
     - 0x20C1E001
     - bits 31:28, the version field, the base revision (2)

A revision of the base layers raises the base revision and sets the metal
revision to 0. A fix in the metal and via masks alone (section 15) raises
the metal revision only. Release 2.1 keeps release 2.0's values, so
software cannot tell the two apart by these registers.

2 Arithmetic
============

All arithmetic is exact integer arithmetic. A right shift of a signed value
is arithmetic, so it rounds toward minus infinity (written floor below).
Saturation to a 16-bit intensity field limits the value to the range -32767
to 32767. The value -32768 (0x8000) is reserved as the missing mark
(section 2.6).

2.1 Registration
----------------

The record's position is x (unsigned, 9 integer and 7 fraction bits) and y
(unsigned, 12 integer and 7 fraction bits). The affine set holds a, b, c
and d (signed 18-bit, 16 fraction bits) and tx, ty (signed 18-bit and
20-bit, 7 fraction bits). The registered position, in units of 1/128
pixel, is

.. code-block:: text

   xr = floor((a*x + b*y + tx*2^16) / 2^16)
   yr = floor((c*x + d*y + ty*2^16) / 2^16)

2.2 Tile edges
--------------

The tile is W = 512 columns wide and H rows high, where H is the tile height
register of the affine set (2 to 4095). A position is inside when
-128 <= xr <= 65536 and -128 <= yr <= 128*H. A position outside is more
than one pixel beyond the tile's pixel centres. It needs no rows, and its
intensity S(t) is missing.

An inside position is clamped to the pixel centres and split into integer
and fraction parts:

.. code-block:: text

   xc = min(max(xr, 0), 511*128)      ix = xc >> 7      fx = xc & 127
   yc = min(max(yr, 0), (H-1)*128)    iy = yc >> 7      fy = yc & 127

The neighborhood is columns ix and ix+1 of rows iy and iy+1. At the right
edge (ix = 511) fx is 0, so the pixel of column 512 has zero weight. Its
value is whatever the bank returns for the wrapped address. At the bottom
edge (iy = H-1) fy is 0 and the bottom row is taken as row H-1 itself, so
the block never waits for a row past the tile. The rows that a record needs
are its top row iy and its bottom row min(iy+1, H-1).

2.3 Bilinear gather
-------------------

The four weights are computed once for all channels:

.. code-block:: text

   w_tl = (128-fx)*(128-fy)     w_tr = fx*(128-fy)
   w_bl = (128-fx)*fy           w_br = fx*fy

They sum to 16384. For each channel c the raw intensity is

.. code-block:: text

   R[c] = w_tl*p(iy,ix)[c] + w_tr*p(iy,ix+1)[c] + w_bl*p(iy+1,ix)[c] + w_br*p(iy+1,ix+1)[c]

an unsigned 30-bit value in units of 2^-14 pixel counts. R is never
truncated.

2.4 Crosstalk
-------------

M holds 16 signed 16-bit coefficients with 13 fraction bits. Row i of M
gives channel i of the corrected intensity:

.. code-block:: text

   S[i] = sat( floor( (M[i][0]*R[0] + M[i][1]*R[1] + M[i][2]*R[2] + M[i][3]*R[3]) / 2^28 ) )

The shift of 28 takes R back to pixel counts (14), removes the fraction of
M (13), and converts to units of two pixel counts (1). A full-scale pixel
with a unit diagonal gives 32767, so no value clips before the field is
written.

2.5 Phasing
-----------

k1, k2 and k3 are per-channel signed 16-bit coefficients with 14 fraction
bits. With the previous cycle's observed intensities S(t-1) and corrected
intensities X(t-2) from the record, and S(t) from the crosstalk stage:

.. code-block:: text

   P[c]      = k1[c]*S(t-1)[c] - k2[c]*X(t-2)[c]          (formed at issue, 34 bits)
   X(t-1)[c] = sat( floor( (P[c] - k3[c]*S(t)[c]) / 2^14 ) )

A missing operand field contributes zero to its products in all four
channels (section 2.6).

2.6 Missing intensities and no-calls
------------------------------------

An intensity field is missing when any of its four channels holds -32768.
The block writes the mark into all four channels of a field it cannot
compute. The rules are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Result
   * - Position outside the tile, or its rows overwritten (section 4.5)
     - S(t) is missing. X(t-1) is formed without the k3 term and is called
       as usual.
   * - S(t-1) of the record is missing
     - X(t-1) is missing, no-call flag 1, quality 0, base 0.
   * - X(t-2) of the record is missing
     - The k2 term is left out of all four channels.
   * - The largest X(t-1) is 0 or less
     - No-call flag 1, quality 0, base as called.
   * - The two largest X(t-1) are equal (a tie, v2 = v1)
     - No-call flag 1, quality 0, base as called (section 2.7).

So a cycle whose neighborhood is lost gives a no-call in the next cycle,
which is the cycle whose intensities it carries, and the cycle before it
keeps its call.

A tie is a no-call because the intensities cannot tell the tied channels
apart, as when two or more channels of X(t-1) saturate at 32767. The call is
made on X(t-1) as written, so every call can be recomputed from the result
record. Observations that clipped in S(t-1) but differ in X(t-1) are called.

2.7 Base call and quality
-------------------------

The base is the channel with the largest X(t-1), the lowest index on a tie
(a tie is a no-call, section 2.6).
v1 is that value and v2 is the largest of the other three. The quality
table has 16 entries, each a threshold T[i] (unsigned 16-bit ratio with 16
fraction bits) and a quality Q[i] (0 to 63). The quality is Q[i] for the
lowest i with

.. code-block:: text

   v2 * 2^16 < T[i] * v1

and 0 when no entry matches. The rule gives the quality of a call, and
every no-call of section 2.6 has quality 0. Software normally writes the
thresholds in
ascending order with descending qualities, but the rule above holds for any
contents.

3 Coefficient sets
==================

3.1 Groups
----------

The coefficients form one shadow set, written by software, and active
copies held by the stages that use them. The groups are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Group
     - Coefficients
     - Loaded when the tile's first cluster reaches
   * - Entry affine copy
     - c, d, ty, H
     - record acceptance, one clock after the handshake (section 4.2)
   * - Affine set
     - a, b, tx, and c, d, ty, H from the entry affine copy
     - registration
   * - Partial sum
     - k1, k2
     - issue
   * - Crosstalk
     - M
     - crosstalk
   * - Phasing
     - k3
     - phasing
   * - Quality
     - T, Q
     - base call

3.2 Commit
----------

Software writes the shadow set and then sets the commit request. The
decision whether a tile uses the committed set is taken once, when the
tile's first record is accepted. If a commit is pending at that moment, the
record is marked as starting a new set, the commit is taken, and the
shadow set locks. The mark travels with the cluster, and each group loads
from the shadow set when the marked cluster reaches it. Registration takes
c, d, ty and H from the entry affine copy, so that a tile has one row
mapping and one height in every stage. The lock is
released when the quality group has loaded, and the commit-done interrupt
status is set. A tile whose first record is accepted with no commit pending
keeps the sets of the tile before it. No cluster ever mixes two sets.

A commit requested after a tile's first record has been accepted applies
from the next tile on. While the commit is pending and not yet taken,
software may still write the shadow set, and the values at the moment of
the take are used. A write to the shadow set while it is locked is
answered at once with SLVERR and changes nothing. Software reads the lock
in the status register before writing.

4 Flow control
==============

4.1 Row numbering
-----------------

Rows are numbered without a break from tile to tile. A tile that starts at
absolute row B holds rows B to B+H-1, and the next tile starts at B+H.
Record rows are tile rows plus the tile's base. Pixel rows are counted as
they arrive. The pixel stream must carry exactly H rows of 256 beats for
each tile. Counters are 16 bits wide and compared modulo 2^16, which is
safe because no two live rows lie 32,768 rows apart.

The row buffer holds four rows. Row F is kept in slot F mod 4. The pixel
writer counts C, the number of rows completed. Rows C-4 to C-1 are
complete and buffered while the writer waits, and rows C-3 to C-1 once it
has started row C.

4.2 Record acceptance
---------------------

A record is accepted when ``s_axis_rec_tvalid`` and ``s_axis_rec_tready``
are both high on a rising clock edge. The stream holds a record steady from
``tvalid`` until it is accepted, so the record input samples the bus in
every clock in which ``tvalid`` is high and starts the record's row from the
entry affine copy (section 2.1, with the y test and clamp of section 2.2)
before the handshake. The row is therefore known when the next
``s_axis_rec_tready`` is decided. L is the largest absolute row of any
accepted record that lies inside the tile's rows. When a tile's last record
(``tlast``) is accepted, L is raised to at least B_next - 1, where B_next is
the next tile's base, so that the writer can finish the tile.

``s_axis_rec_tready`` is a register. It is low in the clock after every
acceptance, so records are accepted at most once every two clocks. It is
low for one clock more when the record was accepted in the first clock of
its ``tvalid``, because its row was not sampled yet, and when the early
sample of a tile's first record used other coefficients than the tile's
set (a shadow write in the clock before the edge that takes the commit, or
a commit that became pending or was dropped in the clock before the
handshake). When the shadow set changes on the edge that takes the commit
(a shadow write, or a lite reset that clears it), the change belongs to
the new tile, and its first record is sampled again from the entry affine
copy before it counts into L. ``s_axis_rec_tready`` is then low for two
clocks more. It is also low while any of the following holds, where C
counts a row as completed from the edge that takes its last beat:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Reason
   * - The core is in reset or the memory BIST runs
     - no transfer into logic in reset
   * - The record queue holds 128 records
     - queue full
   * - Q >= 5 and L <= C-2
     - every accepted record is ready, so a further one would wait behind
       them and break the latency bound (design review R5)
   * - Q >= 1 and L = C-1
     - a record waits for row L+1 while rows up to L are complete, so a
       new record whose rows are buffered would wait behind it (design
       review, second review case 6)

Q is the number of records accepted and not yet issued to the lanes. A
record takes six clocks from its handshake until it issues, so at one
record every two clocks three records are always in that pipe, and the
limit of five leaves the sustained stream untouched. A record accepted
with four ahead of it and every row ready waits at most two clocks for
its lane slot.

4.3 Pixel writer
----------------

The writer may start row F (the row after the last completed one) only
when both rules hold:

.. code-block:: text

   F <= L + 2                 pacing: no row is written far ahead of the records
   F <= N + 3                 guard: no row that a record still needs is overwritten

N is the smallest row that any record still needs. Records pass the issue
stage in order, and each record's row is at least the largest earlier row
less one (section 4.6), so N is the smaller of T-1, where T is the largest
top row of any record that has reached the issue stage, and the top rows of
issued clusters whose banks have not been read yet. After the issue stage
has taken a tile's last record, T is raised to the next tile's base. With no
record at all since reset, L and T are -1.

``s_axis_pix_tready`` is high while the writer may write the current row and
the core is neither in reset nor under BIST. A row is 256 beats. A beat
with ``tlast`` that is not the 256th of its row, or a 256th beat without
``tlast``, sets the framing error status and the row is ended on the 256th
beat all the same. ``tuser`` must be high on the first beat of the first
row of each tile. A beat with ``tuser`` that is not the first of its row
also sets the framing error status. A missing ``tuser``, or ``tuser`` on
the first beat of another row, is not detected.

4.4 Issue
---------

Clusters leave the registration stage in order and wait in the issue stage.
A cluster issues when the lanes can take it (one cluster every 4/LANES
clocks, and no output stall) and either it is outside, or its bottom row is
complete (bottom < C). At issue the block reads its four pixels, forms the
weights, and adds k1 S(t-1) - k2 X(t-2).

A cluster whose top row lies in the slot that the writer fills next waits
while the writer can still start that row, which happens only outside the
order rule of section 4.6. Within three clocks the guard stops the writer,
and the cluster then reads its rows, or is handled as overwritten if the
row has started (section 4.5).

4.5 Overwritten rows
--------------------

If the issue stage finds that the cluster's top row is no longer buffered
(top < C-4, or top = C-4 and the writer has started row C), the cluster is
handled as outside: S(t) is missing and the overwritten-record counter
counts it. This happens only when records break the order rule of section
4.6.

4.6 Record order
----------------

Within a tile, records arrive with y (fraction included) never decreasing.
The affine set must keep every record's registered row at least the largest
registered row of the records before it less one. For records in y order
this holds when the tilt across the slice, ``|c|`` x 511, is less than one row,
and d is positive. Within this range the block loses no record and never
stalls for good. Outside it, records may be reported as overwritten.

4.7 Latency
-----------

A record whose rows are complete when it is accepted, with
``m_axis_res_tready`` high from the clock edge before the acceptance until
the result's ``tvalid``, has its result's ``tvalid`` at most 26 clocks
after the clock edge that accepted it. The bound applies to records inside
the tile. A record outside the tile needs no rows but keeps its place in
the queue. The budget at LANES = 2 is given in
this table, in core clocks.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Clocks
   * - Input register, queue write and queue read
     - 3
   * - Registration (products and sum)
     - 2
   * - Issue, with the wait for the next lane slot
     - 1 to 2
   * - Bank address and bank read with steering
     - 2
   * - Bilinear gather, with the second lane pass
     - 4
   * - Crosstalk, with the second lane pass
     - 4
   * - Phasing
     - 2
   * - Base call and quality
     - 4
   * - Result register
     - 1

The sum is 23 to 24. A record accepted with Q = 3 reaches the issue stage
no earlier than the third record ahead of it has left, so the throttle of
section 4.2 keeps the wait at the issue stage to the lane slot. The
testbench measures the figure on every run (``FIGURE latency_clocks``).

4.8 Output and back-pressure
----------------------------

``m_axis_res_tready`` is registered once. The registered stall stops the
issue stage and the clock gates of every lane stage. A two-entry skid buffer
at the result register absorbs the result that is in flight, so no enable
reaches thousands of flip-flops in one cycle. Results leave in record order,
and the result of a tile's last record carries ``tlast``.

Clusters issue at most once every 4/LANES clocks in which the lanes move
(section 4.4), and every lane stage moves on the same registered stall. At
LANES = 2 the result output therefore never takes a result in the clock
after it has taken one, so results arrive at least two clocks apart and the
skid register never loads. It serves LANES = 4, at which a result can come
in every clock.

4.9 Event counters and interrupt
--------------------------------

The core counts the records whose rows were overwritten (section 4.5) and
the records registered outside the tile in two 16-bit counters, which stop
at 0xFFFF, and the results sent in a 32-bit counter, which wraps. Software
reads each counter and clears it by a write (Pontoon-CIE interface,
section 4.1). The counters are core registers that the lite domain reads
directly. The lite clock rises with every other core clock edge, so the
paths from the counters into the lite registers have one core period
(1,000 or 909 ps).

A counter loses the events that come after it has stopped at 0xFFFF, so
IRQ_STATUS bit 3 reports the saturation. In ``cie_lite_regs`` its event is

.. code-block:: systemverilog

   assign irq_events[3] = (&overwritten_count) | (&outside_count);

Bit 3 is set in every lite clock in which either counter holds 0xFFFF, and
is cleared by writing 1 under the W1C rules of bits 2:0. The saturation
therefore wins over a clear in the same lite clock, and the bit stays set
while a counter stays at 0xFFFF. IRQ_ENABLE bit 3 enables it onto ``irq``
like bits 2:0. Both bits reset to 0 with the lite domain, and a core reset
alone leaves them as they are, although it clears the counters. After a
lite reset alone while a counter holds 0xFFFF, bit 3 is set again in the
first lite clock after the reset. The outcomes that software sees, in
reset and when requests meet, are given in the Pontoon-CIE interface,
sections 4.2, 4.3 and 6.

5 Memories
==========

The eleven macros are the kit's ``fakeram_256x64`` and
``fakeregfile_128x64``, each behind a wrapper that also holds its BIST
multiplexers and, for the row buffer, its clock gate. The kit's simulation
models are stubs or have other ports, so the project provides its own
models of both, with read data registered on the clock edge that samples
the address.

.. list-table::
   :header-rows: 1
   :widths: 25 25 10 40

   * - Use
     - Macro
     - Count
     - Organization
   * - Row buffer
     - fakeram_256x64
     - 8
     - bank (r, p): row slot r = row mod 4, column parity p, one pixel a
       word, word k of a row holds column 2k+p
   * - Record queue
     - fakeregfile_128x64
     - 3
     - slice k holds record bits 64k+63 to 64k of a 128-entry queue. Bits
       136 to 128 of the record are replaced in the queue by the tile's
       last-record flag (136) and the new-set mark (135).

Outside the memory BIST, the two banks of a row slot are enabled only in a
clock in which the pixel writer writes the slot, or in which a cluster that
needs pixels is read from it with the stall low (section 4.8). Read data
therefore waits at the bank outputs while the stall holds.

The Liberty views of both macros are typical only, so every timing figure
that depends on them is an estimate and carries the 10% macro derate.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks of the 1.0 GHz grade are given in this table. The 1.1 GHz grade
runs ``core_clk`` at 909 ps and ``lite_clk`` at 1,818 ps, and its other
clocks are the same (section 13.1).

.. list-table::
   :header-rows: 1
   :widths: 20 45 15 20

   * - SDC name
     - Source
     - Period
     - Modes
   * - core_clk
     - port ``clk``
     - 1.0 ns
     - func, mbist
   * - lite_clk
     - port ``lite_clk``, divided from the core clock by the chip, rising
       with every other ``clk`` edge
     - 2.0 ns
     - func, mbist
   * - tck
     - port ``jtag_tck``
     - 20 ns
     - all
   * - test_clk
     - port ``test_clk``
     - 1.25 ns
     - shift, capture
   * - shift_clk0 to shift_clk3
     - clock unit, one test-clock pulse in four, group g delayed by g x
       1.25 ns
     - 5.0 ns
     - shift
   * - capture_clk
     - clock unit, the phase-0 pulse to every group
     - 5.0 ns
     - capture

The core and lite clocks are synchronous and timed together, so transfers
between them need no synchronizer. Every event that the core passes to the
lite domain is a level or a sticky bit, so a one-clock pulse between lite
edges is never lost. The TAP clock is asynchronous, and its crossings use
two-flop synchronizers.

6.2 Clock unit
--------------

Every scanned register takes its clock from one of five group clock
multiplexers: four for the core domain, one for each scan group, and one for
the lite domain, which belongs to group 3. Each selects the functional
clock when ``test_mode`` is 0 and its group's test clock when it is 1.

The shift ring is a four-state one-hot counter on ``test_clk``, reset
asynchronously while ``test_mode`` is 0, so that it starts in state 0 on
the first ``test_clk`` edge of test mode. In shift mode, group g's clock
gate passes the test-clock pulse in which the ring is in state g. In
capture mode every gate passes the state-0 pulse. The tester changes
``scan_en`` only while ``test_clk`` is stopped low.

6.3 Resets
----------

Each domain has its own reset. ``rst_n`` and ``lite_rst_n`` pass through
two-flop synchronizers in their own domains and then act synchronously,
because the kit's scan flip-flops have no asynchronous reset. In test mode
the synchronizer outputs are held inactive, so that scan controls every
flip-flop. ``jtag_trst_n`` resets the TAP asynchronously on non-scan
flip-flops, so it acts with ``jtag_tck`` stopped. The ready and valid
registers of the streams and of the AXI4-Lite channels take their pin
through a first stage of their own beside the synchronizer, so that they
are low from the third edge after the pin falls.

The block counts as in reset from the third rising clock edge after the
pin falls until the third rising edge after it rises. The first transfer
after a reset can therefore happen in the fourth clock after the pin
rises, and every ready of that domain is high in that clock unless another
rule holds it low. No port accepts a transfer and no output is valid while
its domain is in reset. The minimum lengths and the effect of each reset alone are
given in this table.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 4 core clocks
     - Clears the pixel writer, row counters, record input, queue, issue,
       every lane stage, the result output and its skid buffer, the active
       coefficient groups (to their reset values), the memory BIST, the
       event counters and the commit in progress. A pending commit that has
       not been taken is dropped. Records and results in flight are lost.
       The lite domain keeps its registers, and the lock is released
       without a commit-done interrupt.
   * - ``lite_rst_n``
     - 4 lite clocks
     - Clears the register interface, the shadow set (to its reset values),
       the commit request, and the interrupt status and enable. An
       AXI4-Lite transaction in progress is abandoned. If a taken commit
       is still loading, the tile keeps the c, d, ty and H that the entry
       affine copy took in every stage, and its remaining groups load the
       reset values of the other coefficients. A reset that clears the
       shadow set on the edge that takes the commit gives the tile the
       reset values of the whole set. The lock is held by the core, so
       STATUS bit 1 stays 1 until the quality group has loaded, and
       IRQ_STATUS bit 0 is set at the release only if the lock is still
       held in the first lite clock after the reset. If a counter holds
       0xFFFF, IRQ_STATUS bit 3 is set again in the first lite clock after
       the reset (section 4.9).
   * - ``jtag_trst_n``
     - 1 ns, no clock needed
     - Resets the TAP to Test-Logic-Reset with IDCODE selected, and clears
       the BIST request. A BIST run that has started completes.

Reset values of the coefficients: a = d = 1.0, b = c = tx = ty = 0,
H = 1024, M the identity, k1 = 1.0, k2 = k3 = 0, every T and Q zero.

7 Test
======

7.1 Scan
--------

Every flip-flop is scanned except the test-control logic (the TAP, the
shift ring and its gates), the first stage of each synchronizer and the
spare flip-flops of section 14. The scanned flip-flops form four groups of
25% each within 2 points. A group is assigned by unit, and each clock gate
stays with its registers. There are 16 chains, four in each group, balanced
within one flip-flop and stitched by location after the first global
placement. The stitcher passes over spare cells (section 14.5).
``scan_in[4g+k]`` and ``scan_out[4g+k]`` belong to chain k of group g. No
chain crosses a group or ends on a synchronizer's first stage. Paths
between groups in shift mode are timed.

The scan groups by unit are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Group
     - Units
   * - 0
     - pixel writer, row buffer wrappers and neighborhood registers,
       bilinear gather, record input
   * - 1
     - record queue wrappers, registration, issue, core status
   * - 2
     - crosstalk, phasing, result output, memory BIST
   * - 3
     - base call, register interface (lite domain), both reset
       synchronizers

The groups follow the regions of the floorplan as far as their flip-flop
counts allow (25.8%, 23.9%, 23.6% and 26.7% at LANES = 2, run 06), so that
each group's chains stay short.

Clock gates take their test enable from ``scan_en``, except the row
buffer's bank gates, which are held off in test mode, because the banks are
not part of the scan test.

7.2 Memory BIST
---------------

The BIST runs March C- on all eleven memories in parallel at 1 GHz, through
multiplexers in the memory wrappers. The sequence is up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero and all-one
words. A memory fails when any read differs from the expected word. The
BIST is started and read through the TAP (interface document, section 5).
While it runs, every stream's ``tready`` is low and the pipeline holds. The
memories' contents are lost, so the core must be reset after a BIST run
before traffic resumes.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 3:2 rectangle. Its area is chosen so that the standard
cells after scan replacement plus the macros fill 53% of the core area less
the keep-out. The core lies m = 1.08 um inside the die on every side, and
the keep-out is one twelfth of the outline (section 8.2). With A_cell and
A_macro the cell and macro areas:

.. code-block:: text

   (W - 2m)(H - 2m) - W H / 12 = (A_cell + A_macro) / 0.53,   W = 1.5 H
   1.375 H^2 - 5 m H + 4 m^2   = (A_cell + A_macro) / 0.53

H is then rounded to 2m plus a whole number of 0.27 um rows, that number
being 4 modulo 8 so that the core's north edge lies on the macros' 48 nm pin
grid, and W to a whole number of 0.216 um sites at 1.5 H or just above.

The macros take 8 x 16.72 x 42.0 + 3 x 8.36 x 33.6 = 6460.6 um2. The outline
was fixed at RTL freeze from the synthesis of the RTL as it then stood
(run 11), as given in this table.

.. list-table::
   :header-rows: 0
   :widths: 50 50

   * - Standard cells, after scan replacement
     - 9495.6 + 861.5 = 10357.1 um2
   * - Macros
     - 6460.6 um2
   * - Area needed at 53%
     - 16817.7 / 0.53 = 31731.5 um2
   * - Height from the quadratic
     - 153.88 um, rounded to 564 rows: 2 x 1.08 + 564 x 0.27 = 154.440 um
   * - Width
     - 1.5 x 154.440 = 231.66 um, rounded up to 1073 sites: 231.768 um
   * - Die area
     - 231.768 x 154.440 um = 35794 um2 (0.0358 mm2)
   * - Core less keep-out
     - 229.608 x 152.280 - 231.768 x 154.440 / 12 = 31981.9 um2
   * - Starting utilization
     - 16817.7 / 31981.9 = 52.6%

The layout flow takes this outline as fixed (``OUTLINE_UM``). It changes
only for a reason given in the run table, and release 2.0 keeps it.

8.2 Keep-out
------------

The keep-out is W/4 wide and H/3 high, centred at (0.75 W, 0.5 H). It holds
no cells, and no routing or power on M1 to M5. M6 and M7 signals and the M8
and M9 grid may cross it. The process monitor and thermal diode of the chip
sit there, so the correction lanes are placed around it.

8.3 Regions
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place
     - Contents
   * - Row buffer
     - west half, north and south edges
     - slots 0 and 1 along the north edge, slots 2 and 3 along the south
       edge, in pairs whose pin edges face a shared channel
   * - Middle band
     - west half, between the bank rows
     - pixel writer, bank control, steering, neighborhood registers, gather
   * - Record queue
     - south edge, centre
     - the three queue macros flush with the edge, record input,
       registration, issue
   * - Crosstalk
     - west and north of the keep-out
     - crosstalk lanes
   * - Phasing and output
     - south and east of the keep-out
     - phasing, base call, skid buffer, result registers
   * - Registers and test
     - north edge, east half
     - register interface, coefficient sets, TAP, BIST control, clock unit

8.4 Pins
--------

Pixel pins lie on the west edge between 0.34 H and 0.66 H. Record pins lie
on the south edge between 0.47 W and 0.70 W, and result pins between 0.72 W
and 0.98 W. On the north edge, ``clk`` and ``rst_n`` lie near 0.5 W, the
AXI4-Lite pins, ``lite_clk``, ``lite_rst_n`` and ``irq`` between 0.52 W and
0.80 W, and the scan and TAP pins between 0.80 W and 0.98 W. Bits of a bus
are placed in order.

Both grades take their pins from the block's committed abstract
(``views/pontoon_cie.lef``), which holds the places and order that these
rules gave. The committed file is never replaced, and the abstract written
from each grade's final layout must equal it byte for byte, so that the
chip can place either grade in the place of the other.

8.5 Power grid
--------------

Cells use rails on M1 and M2. Vertical M5 straps, 0.12 um wide, run as VDD
and VSS pairs every 5.4 um and join the rails; over the macros they run
every 1.35 um and join the macros' M4 pins. The main grid is M8
(horizontal) and M9 (vertical), each a VDD and VSS pair every 6.25 um, with
straps 1.92 um wide and 1.2 um apart and the VDD strap on the low side of
its pair. No M6 or M7 straps are needed. Signals use M1 to M7.

The bumps lie on a 50 um grid over the whole outline, 25 um in from the
lower-left corner, VDD and VSS alternating in a checkerboard. Since 6.25 um
divides 50 um, a pair of straps is centred on every bump row and column, and
each bump feeds its own net's M9 strap inside its footprint, at the point
nearest its centre (0.65 um from it).

The first grid, a single M9 pair under each bump column over M8 straps of
1.6 um every 6.4 um, read a static drop of 2.66% (VDD) and 4.22% (VSS) at
the workload (run 10): each bump's current spread along one strap, and the
narrow record-queue macros were crossed by one or two M5 straps a net.

8.6 Static drop
---------------

The limit is 3% of the supply per rail at 1.25 times the larger of the
sustained workload's power and the power of shift with random data. Drop is
linear in power, so at the workload's own power the sign-off limit is
2.4%, and the shift case is computed by the project's own script from a
random-data shift simulation. The SRAMs add 1.5 mW for each 256x64 and
1.2 mW for each 128x64, all taken as active.

9 Clock trees
=============

The core and lite trees are rooted at the north edge and balanced to each
other within 80 ps over every register and the fourteen memory clock pins
(eight bank clocks and the read and write clocks of the three queue
macros). The memory clock pins hang on the register tree, behind gates
sized for their 25 fF. Each shift group's tree is balanced within 80 ps.
The registers on each interface's port paths arrive within 25 ps of their
clock's mean at SS and FF.

10 Timing targets
=================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV
   * - Hold
     - SS and FF, 5% OCV
   * - Uncertainty
     - setup 30 ps on core and lite clocks, 100 ps on test clocks and tck,
       hold 10 ps
   * - Pixels, records, results
     - 500, 450 and 400 ps each way, from the mean clock arrival
   * - AXI4-Lite and irq
     - 800 ps each way
   * - Scan and TAP pins
     - 2 ns
   * - Vt mix
     - SLVT at most 28% of cells
   * - Skew
     - 80 ps in each shift group and in the core domain

11 Units
========

The RTL has one module a file. The units, their instance names in
``pontoon_cie`` and their scan groups are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 54

   * - Instance
     - Module
     - Group
     - Function
   * - u_clocks
     - cie_clock_unit
     - none
     - shift ring, group clock gates, five group clock multiplexers
   * - u_core_rst, u_lite_rst
     - cie_reset_sync
     - 3
     - reset synchronizers with the test-mode hold
   * - u_pix.u_ready_stage, u_recin.u_ready_stage, u_out.u_valid_stage,
       u_regs.u_aw_stage, u_w_stage, u_b_stage, u_ar_stage, u_r_stage
     - cie_reset_stage
     - none
     - first reset stage of each handshake register, with the test-mode
       hold
   * - u_pix
     - cie_pixel_writer
     - 0
     - pixel input register, row counters, pacing and guard rules
   * - u_rowbuf
     - cie_row_buffer
     - 0
     - eight bank wrappers ``u_bank_s<r>_p<p>``, bank addresses, steering,
       neighborhood registers
   * - u_recin
     - cie_record_input
     - 0
     - record input register, row at entry, L, throttle, commit take
   * - u_recq
     - cie_record_queue
     - 1
     - three queue wrappers ``u_slice<k>``, pointers, read register
   * - u_regn
     - cie_registration
     - 1
     - affine set, registration, edges, weights, partial sums
   * - u_issue
     - cie_issue
     - 1
     - issue stage, row eligibility, overwritten check, lane slot
   * - u_gather
     - cie_gather
     - 0
     - bilinear gather lanes
   * - u_xtalk
     - cie_crosstalk
     - 2
     - crosstalk lanes
   * - u_phase
     - cie_phasing
     - 2
     - phasing lanes
   * - u_call
     - cie_base_call
     - 3
     - base call and quality
   * - u_out
     - cie_result_output
     - 2
     - result register, skid buffer, registered stall
   * - u_regs
     - cie_lite_regs
     - 3 (lite)
     - AXI4-Lite slave, shadow set, commit request, interrupt
   * - u_status
     - cie_core_status
     - 1
     - commit lock, event counters and sticky events for the lite domain
   * - u_bist
     - cie_mbist
     - 2
     - March C- controller
   * - u_tap
     - cie_tap
     - none
     - IEEE 1149.1 TAP, BIST data registers, synchronizers

Wrappers hold every kit cell and macro that the RTL names:
``cie_bank_ram`` and ``cie_queue_ram`` (macros, BIST multiplexers and
compare), ``cie_clock_gate`` (the kit's integrated clock gate),
``cie_clock_mux`` (a multiplexer built from kit cells) and ``cie_sync``
(two-flop synchronizer).

12 Verification
===============

The reference model (``tb/cie_model_pkg.sv``) computes every result of
sections 2 to 4 bit for bit and serves as the testbench's scoreboard. The
self-checking testbench drives the streams and the registers from the
interface document alone. Its runs and the figures they print are listed in
the verification plan (Pontoon-CIE verification plan).

13 Speed grades
===============

The block has two speed grades. ``pontoon_cie`` runs the core at 1.0 GHz
and ``pontoon_cie_1100`` at 1.1 GHz, which release 1.2 added. The top module
is ``pontoon_cie`` in both. Both grades are laid out from the same RTL,
constraints and flow scripts, each for its own core period, with the outline
of section 8.1 and the pins and pin order of section 8.4, so that the chip
can place either grade from one abstract. The testbench and its runs are the
same for both. A part with other RTL would be a derivative and not a speed
grade. Every target of this document holds for both grades, except where
this section gives another figure.

13.1 Clocks
-----------

The periods of the two grades are given in this table. The sources of the
clocks are those of section 6.1.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - SDC name
     - 1.0 GHz grade
     - 1.1 GHz grade
     - Modes
   * - core_clk
     - 1,000 ps (1.0 GHz)
     - 909 ps (1.1 GHz)
     - func, mbist
   * - lite_clk
     - 2,000 ps (500 MHz)
     - 1,818 ps (550 MHz)
     - func, mbist
   * - test_clk
     - 1,250 ps
     - 1,250 ps
     - shift, capture
   * - shift_clk0 to shift_clk3
     - 5,000 ps
     - 5,000 ps
     - shift
   * - capture_clk
     - 5,000 ps
     - 5,000 ps
     - capture
   * - tck
     - 20,000 ps
     - 20,000 ps
     - all

The chip divides ``lite_clk`` by two from the core clock in both grades. The
test clocks and ``tck`` come from the chip's test controller and its JTAG
port, so they do not change. The memory BIST runs on ``core_clk``, so it
runs at 1.1 GHz in the 1.1 GHz grade. The constraints take the core period,
in ps, from one value (``CORE_PERIOD_PS``, 1000 or 909), and derive the
lite period and the crossing bound from it. The make variable of the same
name sets it for the flow, and each grade's sign-off configuration sets it
in every mode.

Latency (section 4.7), throughput and the reset lengths of section 6.3 are
counted in core or lite clocks and stay as they are, so in time they shrink
with the period. The latency bound of 26 clocks is 23.6 ns in the 1.1 GHz
grade.

13.2 Interface budgets
----------------------

The chip gives the port budgets in ns, and they are the same in both grades
(section 10). The block's share of a port path is its clock's period less
the budget, and the setup uncertainty is taken from that share. The shares
are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 20 12 14 14 14

   * - Interface
     - Clock
     - Budget (ns)
     - Share at 1.0 GHz (ps)
     - Share at 1.1 GHz (ps)
     - Change (ps)
   * - Pixels
     - core_clk
     - 0.5
     - 500
     - 409
     - -91
   * - Records
     - core_clk
     - 0.45
     - 550
     - 459
     - -91
   * - Results
     - core_clk
     - 0.4
     - 600
     - 509
     - -91
   * - AXI4-Lite and ``irq``
     - lite_clk
     - 0.8
     - 1,200
     - 1,018
     - -182
   * - Scan pins, shift and capture
     - group clock or capture_clk
     - 2.0
     - 3,000
     - 3,000
     - 0
   * - TAP pins
     - tck
     - 2.0
     - 18,000 (8,000 to a falling edge)
     - 18,000 (8,000 to a falling edge)
     - 0

Every crossing bound (``set_max_delay``) is one core period in every mode,
1,000 ps in the 1.0 GHz grade and 909 ps in the 1.1 GHz grade. The bounds
cover the crossings between ``tck`` and the other clocks, the paths from
``rst_n`` and ``lite_rst_n`` to their synchronizers, and ``scan_out`` in
the func and mbist modes. The 13 BIST status bits are held to half a core
period (500 and 454.5 ps) on their paths to the ``tck`` synchronizer in
the func and mbist modes and in the flow. ``done`` changes at least one
core clock apart from every fail bit, so a capture that sees ``done`` at 1
also sees the final fail bits.

13.3 Expected margins
---------------------

The margins of the 1.1 GHz grade are estimated from those of run 13, the
layout of release 1.0, in func mode at SS (the mbist mode gives the same
figures). A path's setup slack is its clock's period less the setup
uncertainty, the port budget where there is one, and the path's own delay
with the capturing register's setup time. If that delay stays as it is,
the slack falls by exactly the period that is lost. Run 13's worst register
path (``u_issue.active_k2[1][22]`` to ``u_issue.k2_high[1][22]``) has
+38.2 ps, so its delay is 1,000 - 30 - 38.2 = 931.8 ps. At 909 ps the same
delay gives 909 - 30 - 931.8 = -52.8 ps, which is run 13's slack less 91 ps.
Port paths lose 91 ps on the core-clock streams and 182 ps on the AXI4-Lite
ports, because their budgets are fixed in ps. The expected margins are
given in this table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Run 13 at 1,000 ps
     - Period lost
     - Expected at 909 ps
   * - Register paths
     - +38.2
     - 91
     - -52.8
   * - Pixel inputs
     - +59.9
     - 91
     - -31.1
   * - Pixel outputs
     - +137.8
     - 91
     - +46.8
   * - Record inputs
     - +81.3
     - 91
     - -9.7
   * - Record outputs
     - +230.8
     - 91
     - +139.8
   * - Result inputs
     - +155.5
     - 91
     - +64.5
   * - Result outputs
     - +210.0
     - 91
     - +119.0
   * - AXI4-Lite inputs
     - +267.4
     - 182
     - +85.4
   * - AXI4-Lite outputs
     - +889.8
     - 182
     - +707.8
   * - Reset pins, bound
     - +916.8
     - 91
     - +825.8
   * - ``scan_out``, bound in func mode
     - +368.5
     - 91
     - +277.5

The register paths are expected to miss by about 53 ps, which is 5.7% of
the longest register path's delay, the pixel inputs by about 31 ps and the
record inputs by about 10 ps. Every other class meets. The TAP pins, and
every class in the shift and capture modes, keep run 13's margins, because
their clocks do not change. Run 13's table has no class of its own for
``irq``, so its margin is not estimated here. Hold does not depend on the
period and is that of the grade's own layout. These figures are estimates,
because the 1.1 GHz grade has a layout of its own, whose delays differ from
run 13's.

13.4 Closing the gap
--------------------

The gap must be closed in the layout, since both grades share the RTL. The
means are the following:

- synthesis for the 909 ps clock, with the same aim as the 1.0 GHz grade
  (90% of the period under the sign-off derates and uncertainty)
- SLVT cells where a cone needs them, up to the limit of 28% of cells
  (run 13 uses 3.7%)
- the pixel and record input registers kept at their edges
- the regions and macro places of section 8 kept, unless a path report
  shows a cause to move them

A register at each bank's read pins would relieve the bank read with
steering, but it is an RTL change and is not open to a speed grade. A miss
that three well-founded attempts leave stays listed with its best figure
and its cause.

Scan is inserted and stitched in each grade's layout under the rules of
section 7.1 (16 chains in four groups of a quarter each), so each grade has
its own chain order. The hold repair in capture mode leaves ``scan_en``
free in both grades, so its paths are repaired to the flow's 15 ps hold
margin like every other path. The multicycle on the four clock-unit paths
of ``scan_en`` and its testbench assertion are the same in both grades.

13.5 Memories, power and static drop
------------------------------------

Dynamic power scales with the clock, so the memory estimates of section 8.6
and the workload's power are scaled by 1.1 for the 1.1 GHz grade. The
testbench takes its core clock period from the design description
(``+period_ns``) and divides ``lite_clk`` from ``clk``, so the 1.1 GHz
grade's description states ``clk`` at 0.909 ns and ``lite_clk`` at
1.818 ns, and the workload's activity is the grade's. Shift power does not
change, because the test clocks do not, so the workload stays the larger
case. Drop is linear in power, so the drop of the 1.0 GHz layout is scaled
by the same 1.1. The figures are given in this table, those of the 1.0 GHz
grade from run 13 at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade, scaled
   * - Each active fakeram_256x64
     - 1.5 mW
     - 1.65 mW
   * - Each active fakeregfile_128x64
     - 1.2 mW
     - 1.32 mW
   * - Workload
     - 52.98 mW
     - 58.3 mW
   * - Shift of random data
     - 27.61 mW
     - 27.61 mW
   * - Design case, 1.25 times the workload
     - 66.23 mW
     - 72.9 mW
   * - Static drop at the design case, VDD
     - 1.68%
     - 1.85%
   * - Static drop at the design case, VSS
     - 2.06%
     - 2.27%

Both rails stay within the 3% limit, and at the workload's own power the
scaled drop is 1.48% (VDD) and 1.81% (VSS) against 2.4%. The scaled figures
leave out the leakage of the SLVT cells that the 1.1 GHz layout adds.
Run 13's workload holds 1.46 mW of leakage, which does not scale with the
clock, so scaling the whole figure errs high by 0.15 mW. Memory power is
estimated, so every figure in this section is an estimate.

14 Spare cells
==============

Both speed grades carry spare cells, so that a late logic fix can be made
in the metal and via masks alone (section 15). The flow inserts them in
each grade's own layout after global placement and before detailed
placement, because the grid of section 14.2 is completed from the
registers' global places. They go in after the placement's repair, which
therefore never sizes or buffers them, and every later stage (detailed
placement, clock trees, routing and fill) works on a layout that already
holds them. The spares add no logic, no clock sink and no scan flip-flop.

14.1 Cluster
------------

The spares stand in clusters, each of which holds what a small fix in this
logic takes. A cluster has 19 spares and one tie-low and one tie-high cell,
21 cells in all. Every spare is an LVT cell of drive x1 or x2, so that the
path of a fix can meet SS timing without a change of Vt and the SLVT share
of section 10 does not move. A 2:1 selection is made from an AOI22 and an
inverter. The flip-flops are of the design's scan type. The cells of one
cluster and the tie of each input are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Kind
     - Master
     - Count
     - Inputs tied
   * - inv
     - ``INVx1_ASAP7_75t_L``
     - 2
     - A high
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - A low
   * - nand2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - A, B high
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - A, B high
   * - xor2
     - ``XOR2x1_ASAP7_75t_L``
     - 2
     - A, B low
   * - xnor2
     - ``XNOR2x1_ASAP7_75t_L``
     - 2
     - A low, B high
   * - nand3
     - ``NAND3x1_ASAP7_75t_L``
     - 1
     - A, B, C high
   * - nor3
     - ``NOR3x1_ASAP7_75t_L``
     - 1
     - A, B, C high
   * - aoi22
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - A1, A2, B1, B2 high
   * - oai22
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - A1, A2, B1, B2 high
   * - maj
     - ``MAJx2_ASAP7_75t_L``
     - 1
     - A, B, C low
   * - sdfh
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - CLK, D, SE, SI low
   * - tielo
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - none, drives the cluster's low tie net
   * - tiehi
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - none, drives the cluster's high tie net

Every input of a spare is joined to the low or high tie net of its own
cluster, so that the output of every combinational spare rests low, and
every output is left open. No spare input floats and no spare drives a net
of the design. The combinational spares carry dont_touch, so that no later
repair sizes, moves or removes them. The flip-flops carry none, because a
dont_touch flip-flop stops the clock tree builder.

14.2 Grid
---------

The clusters stand on a grid over the rows that can take them. The spare
script finds the grid by query from the layout's rows, its placement
blockage and its macros, and holds no coordinate of its own. No spare may
stand in these zones:

- the keep-out of section 8.2
- each macro with a halo of 2 um, that of the taps and the macro grid
- a pin-access strip of 2.16 um (eight rows or ten sites) along each core
  edge

The channels between the row-buffer banks and between the record queue
macros hold no rows, so the rows leave them out.

The pitch is 20 um, rounded to whole cells, so the core of 229.608 x
152.280 um is divided into 11 x 8 cells of 20.873 x 19.035 um, and the grid
points are their centres.
A point is kept where a square of 6 x 6 um about it lies in the rows and
clear of every zone, so that its cluster finds free sites next to it. The
areas from which the count follows are given in this table, from the DEF of
run 16. The DEF of run 17 gives the same figures, because the grades share
the floorplan, and release 2.0 keeps it.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Item
     - Size
     - Area (um2)
   * - Outline
     - 231.768 x 154.440 um
     - 35,794
   * - Core, 1.08 um inside the outline
     - 229.608 x 152.280 um
     - 34,964.7
   * - Keep-out
     - 57.996 x 51.840 um
     - 3,006.5
   * - Macros
     - 8 x 16.72 x 42.0 + 3 x 8.36 x 33.6 um
     - 6,460.6
   * - Macro halos, clipped to the core
     - 2 um
     - 1,588.4
   * - Channels between macros, without rows
     - one in each row-buffer bank pair, two between queue macros
     - 1,719.1
   * - Rows
     - 758 rows on 564 lines
     - 22,190.1
   * - Rows in the pin-access strips
     - 2.16 um
     - 952.0
   * - Rows clear of every zone
     - rows less the strips
     - 21,238.1

The rows clear of every zone hold the area of 21,238.1 / 397.3 = 53.5 grid
cells, and the query keeps 54 of the 88 grid points. The other 34 fall on
the keep-out, the macros with their halos and the channels.

Next to a dropped point a register can lie farther from every grid point
than in open rows (section 14.3). The script therefore adds points at the
half-pitch nodes next to a dropped point, which stand along the edges of
the skipped zones, where the 6 x 6 um square fits. It adds first the point
that brings the most registers within 18 um of a point, and stops when no
register is left farther. The registers are taken at their global places,
since the points are chosen before detailed placement, so the added points
can differ between the grades, whose registers stand in different places.

The cells of a cluster are placed in the free sites nearest the cluster's
point, so that its tie cells sit next to the inputs they hold. Detailed
placement follows, so every distance of section 14.3 is measured on the
final placement.

14.3 Distance bound
-------------------

Every register must lie within 20 um of the centre of a complete cluster,
the centre being the mean of its 21 cells' centres. A register is every
instance with a clock pin except the macros, clock gates included. The
bound is the 18 um reach that the added points serve and 2 um for the
offset of a cluster's centre from its grid point, since its cells take the
free sites around the point. In open rows the nearest grid point is at
most half the diagonal of a grid cell away, sqrt(20.873^2 + 19.035^2) / 2 =
14.1 um. Next to a skipped zone the nearest grid point can lie beyond the
zone, and the added points bring it back within 18 um.

The floorplan check holds the rule on each grade's final layout. It also
holds every cluster complete, the count of each kind, no spare in a zone
of section 14.2, every spare input tied and every spare output open. Its
figures for the two grades are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Points added along the skipped zones
     - 7
     - 8
   * - Clusters
     - 61
     - 62
   * - Spare and tie cells, and their share of the placed cells
     - 1,281 of 78,425 (1.6%)
     - 1,302 of 78,676 (1.7%)
   * - Worst distance from a register to a complete cluster's centre
     - 18.05 um
     - 19.13 um
   * - Farthest spare cell from its cluster's point
     - 3.28 um
     - 3.29 um

The figures are those of runs 20 and 21, rebuilt byte for byte by release
2.0's run. The farthest cell was measured on the final layouts outside the
floorplan check, which holds the reach.

14.4 Naming
-----------

Every spare cell and net has a name that reads as a spare. The names index
a lattice at half the pitch over the core, CC by column from the west core
edge and RR by line from the south core edge, so the point of cluster
``spare_cCC_rRR`` lies at x = 1.08 + 10.4367 CC and y = 1.08 + 9.5175 RR, in
um. Grid points have odd indices, and points along the zones may take even
ones. The names are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Object
     - Name
     - Example
   * - Spare cell
     - ``spare_cCC_rRR_KIND_N``
     - ``spare_c05_r07_nand2_1``
   * - Tie-low cell
     - ``spare_cCC_rRR_tielo``
     - ``spare_c05_r07_tielo``
   * - Tie-high cell
     - ``spare_cCC_rRR_tiehi``
     - ``spare_c05_r07_tiehi``
   * - Low tie net
     - ``spare_cCC_rRR_tie_lo``
     - ``spare_c05_r07_tie_lo``
   * - High tie net
     - ``spare_cCC_rRR_tie_hi``
     - ``spare_c05_r07_tie_hi``

KIND is one of the kinds of section 14.1, and N counts the spares of that
kind in the cluster from 1.

14.5 Spare flip-flops
---------------------

The flip-flops' CLK, D, SE and SI pins are tied low, so they are neither
sinks of a clock tree nor members of a scan chain. Their state is not
defined, since their clock never pulses, and their output is open.

The scan stitcher and every script that reads the chains pass over spare
cells. A cell counts as a spare when its name reads as one (section 14.4),
every input is held by a tie cell and every output is open, and a
flip-flop's clock must be held by a tie-low cell. A register that has lost
its clock therefore cannot pass for a spare by its name alone. The
floorplan check lists the chains of each final layout and holds the group
shares of section 7.1 on the scanned flip-flops alone.

Sign-off's constraint check does not read a tied clock pin as an unclocked
register. Its early run on a layout with spares (the DEF of run 16)
reported this line in each of the modes func, shift, capture and mbist:

.. code-block:: text

   0 register clock pins have no clock

15 Metal-only fixes
===================

A later logic fix can be made in the metal and via masks alone, on a
grade's released layout as make rebuilds it, with the spares of section 14.
Such a fix raises the metal revision of the ID register (section 1.3).
Release 1.4 made the counter-saturation interrupt of section 4.9 this way.
Its scripts stay in ``eco/`` for later fixes, each of which writes its own
gate plan and the roles of the nets that it reuses. The scripts are given
in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Step
   * - ``eco/metal_logic.py``
     - finds the nets that the fix reuses and checks the gate plan against
       the RTL (section 15.2)
   * - ``eco/metal_fix.tcl``
     - joins the spares and routes the changed nets (sections 15.3 and
       15.4)
   * - ``eco/metal_paths.tcl``
     - times every path through a used spare (section 15.5)
   * - ``eco/metal_windows.tcl``
     - lists the DRC windows that hold a changed wire (section 15.3)
   * - ``eco/metal_exhaustive.py``
     - compares one register's next state in two netlists on every
       assignment of its inputs (section 15.6)

15.1 Method
-----------

A fix joins spares by metal and vias alone. It takes the spares of the
complete clusters nearest the logic that it changes, takes each used input
off its tie net and joins it to the fix's net, and joins the used outputs.
No cell is placed, moved, sized, swapped or removed, fill included, and
every input that the fix does not use stays tied. The used spares keep
dont_touch, and each used output takes a new net named ``metal_fix_NAME``.

The new logic is mapped by hand to the spare kinds of section 14.1, and
the equivalence check proves the mapping. SDFH has only QN, so each new
register holds its value inverted and its input is built for that. Where a
gate needs fewer inputs than it has, both pins of a pair take the same net
(an AOI22 with B1 and B2 joined gives NOR(A1 A2, B1)), so that the fix's
function does not rest on a tie cell. Each gate takes the free spare of its
kind nearest the pins that it joins, so one script serves both grades,
whose clusters stand in different places.

15.2 Reused nets
----------------

Where the netlist already has a net with exactly a needed function, the
fix reads that net and builds no gate for it. Such nets are found by
function and not by name, in three steps:

1. Every net is simulated on 4,096 random vectors, biased to the fix's
   control words and corner values, and compared with the function that
   the RTL gives for the role.
2. A matching net is kept only if its cone reads no register or port
   beyond those of the stimulus.
3. A net whose cone reads at most 20 inputs is compared on every
   assignment of them. Wider nets rest on the vectors and on the
   equivalence check.

Step 3 matters. In release 1.4 about 90 nets of each grade matched the lite
reset on the vectors, and most of them were the reset merged with a rare
write condition. The plan's next-state functions are also checked against
the RTL's on the vectors before the layout is touched.

15.3 Layout
-----------

Every net whose pins change loses its wires and is routed again on M1 to
M7. While the router runs, every other net with a wire inside the box of
the changed nets' pins and 12 um around it is made special, with a copy of
its wires as special wires, so that the router keeps it. The copies go
afterwards, and each held net's shapes are compared with the start's. The
script fails if a cell changes, an unchanged net's wires move, a changed
net stays unrouted, or the router's own check finds more violations than
at the start.

Sign-off's DRC checks the layout in windows drawn at random. The draws are
repeated until every window that holds a wire of a changed net has been
checked, or the windows that no draw reached are listed.

15.4 Scan
---------

A spare flip-flop that a fix uses has its clock pin taken off the tie and
joined to a leaf net of its clock. If it must be scanned, its chain is
chosen from the layout's order file so that its scan group stays balanced
within one flip-flop. The chain is cut between two neighbouring registers
of the chain that share that leaf net, and the flip-flop is joined there
with short wires (SI from the scan output of the first register, SE from
the first register's scan enable net, and QN to the SI of the second). The
flip-flop is taken from a complete cluster within the x span of the chain's
flip-flops, nearest to both neighbours and to the fix. It is never joined
at a chain's end, since the chains end at ``scan_out`` on the north edge,
too far for x1 and x2 cells.

SDFH has only QN, so the chain's inversion changes from that flip-flop on.
The order file records the flip-flop and the inversion that it adds, and
the chip makes the patterns of the changed chains again from that file.
The scan shift simulation runs through every chain of the fixed layout.

15.5 Timing
-----------

Timing is met by the choice of spares and of drive (x1 or x2, with spare
buffers in series where a hold needs them), not by repair. Every path
through a used spare meets setup at SS and hold at SS and FF in every mode.
Hold at FF must be at least the worst register hold at FF of the layout
that the fix starts from, and each new scan enable pin's hold must be no
worse than that of the worst other pin on its scan enable net.
``eco/metal_paths.tcl`` reports the worst setup and hold path through each
used spare in each mode at SS and FF from sign-off's parasitics, and fails
on a miss.

15.6 Reference synthesis and sign-off
-------------------------------------

Each grade's synthesis writes a record beside its netlist (``choices.txt``)
of how it built each operator and which polarity each register took. The
record is a build product and leaves the netlist as it is. A fix's
reference is the RTL with the fix, synthesized by the grade's script and
settings, and it follows the record of the synthesis from which the grade's
layout was built. Each operator that is the same and leads to the same
registers and ports is built as the record tells, and a reference whose
synthesis log does not count the operators that followed is not used.
Without the record, a fresh synthesis of a slightly changed text builds
some products from other gates than the layout holds, and the equivalence
prover can stop at its limit on such a cone.

The units are not synthesized behind kept borders for this, because a
change that moves a neighbour's port times or loads would build that
neighbour anew unless the earlier run's border times were carried too. The
synthesis trial (``make synth-trial``) shows the method on release 2.0. A
scratch copy of the RTL, with a second all-ones detect on a counter in
``u_regs``, which adds load on ``u_status``'s outputs, is synthesized with
the record, and the cells of every other unit are compared with those of
release 2.0, unit by unit. Its table is given in the release 2.0 run
record. Every operator followed the record, yet every unit but the clock
unit and the lite reset synchronizer came out of other cells, so the
record alone does not keep a neighbour's cells, and a later fix's
reference may still differ from its layout in units that the fix does not
touch. The equivalence check then proves those units by function.

The fixed layout is signed off under a configuration of its own, with the
grade's locked limits and a frozen table against the layout that the fix
starts from. The table keeps the ports, pins, pin order, outline, placement
and base layers (the same cells in the same places, fill included), and
the clock tree with the used spare flip-flops as its named exception. Its
goals are no cell added, moved, resized or removed, and a bound on the
nets rerouted that the fix states. The abstract must still equal the
committed one under the rebuilt check.

The equivalence check compares the fixed layout with the fix's reference
and pairs registers by name, so it reads a copy of the reference in which
each new register carries the name of the spare flip-flop that holds it.
The RTL check pairs the RTL's names, so it lists the new registers as
moved. ``eco/metal_exhaustive.py`` compares the next state of one register
of the two netlists on every assignment of the registers and ports that
its cone reads, 26 at most, to diagnose a register that the equivalence
check leaves undecided. The testbench, with the fix's tests added, runs on
the RTL with the fix and on the fixed layout's final netlist.
