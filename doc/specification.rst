.. ============================================================================
.. specification.rst  Moura-PSE block specification
.. ============================================================================

=============================
Moura-PSE block specification
=============================

1. Design
=========

Moura-PSE resamples a gray-level source strip through a per-area affine map
plus an interpolated distortion mesh. It is one of four identical engines on
the data-path chip of a laser direct imager, one per exposure head. The block
is hardened flat as the level ``moura_pse`` on IHP SG13G2 and runs its core
clock ``clk`` at 117.5 MHz (8.51 ns). Configuration arrives on a serial
register ring clocked by ``ring_clk`` (20 MHz), which is asynchronous to
``clk``.

Source rows arrive from the rasterizer as 64-bit beats of eight 8-bit pixels
and are written into a 16-row line buffer of four two-port 512x32 SRAM banks.
For every output group of ``LANES`` pixels the coordinate generator gives a
source position in unsigned 10.14 fixed point. The fetch controller keeps the
two source rows around that position, the row pair, in two window registers,
and ``LANES`` bilinear lanes interpolate the group. The output leaves as
64-bit beats of eight pixels.

The sizing parameter ``LANES`` sets the number of lanes. Values from 6 to 8 are
supported by the RTL and the reference model. The block is hardened at
``LANES = 6``, the value that comes nearest the cell estimate.
Section 6.5 gives the cell count at each value. The output bus is 64 bits wide
for every value.

The ports, the streams, the configuration ring, the resets and the rules where
requests meet on one resource are specified in the interface specification.
Clocks, pins, power, port budgets, scan and the hand-off views are described in
the integration notes.

1.1 Performance
---------------

The engine delivers one group per ``clk`` cycle wherever the local scale is
at most 1:1, that is wherever the group step is at most ``LANES`` source
pixels. Above 1:1 it is limited by the source reads to one 8-pixel beat of
each row per cycle. At each source-row crossing at most five stall cycles are
added. These figures hold with the source stream and the output stream always
ready, the mesh loaded ahead, and output rows of at least 64 pixels (72 at
``LANES`` 6 and 112 at ``LANES`` 7, the smallest legal widths from 64 up).
They hold from the first group of a strip. A strip that follows another needs
no wait where the writer can run ahead of the reader. Otherwise its first
group waits until the line buffer has filled, and it can come up to 16 row
times and the pipeline after the writer takes the strip's first beat
(section 3.4).

2. Function
===========

The function is defined bit-exactly in this section. The reference model
computes exactly this, and the RTL must match it on every output pixel. The
record fields and number formats are those of the interface specification,
sections 2.2 and 3.3.

2.1 Group positions
-------------------

Output row ``Y`` of a strip (0 to ``out_rows - 1``) belongs to the area that
covers it, and ``a`` is its row index within that area. Group ``g`` of the row
starts at output pixel ``x = g * LANES``. Its affine position is computed
exactly in integers of 2^-14 pixel::

    X_aff = x0 + a * dxdy + x * dxdx
    Y_aff = y0 + a * dydy + x * dydx

The mesh offset is interpolated from the four control points around the
group's first pixel, with ``i = x >> 5``, ``fx = x & 31``, ``j = Y >> 5`` and
``fy = Y & 31``. For each of dx and dy::

    v(i) = (32 - fy) * P(i, j) + fy * P(i, j + 1)
    m    = (32 - fx) * v(i) + fx * v(i + 1)
    mo   = (m + 2) >> 2

``m`` is in units of 2^-16 pixel, and the arithmetic shift rounds half up to
2^-14 pixel, which is the only rounding of the position. The raw position is
``X_raw = X_aff + mo_x`` and ``Y_raw = Y_aff + mo_y``, as signed integers.

2.2 Clamping
------------

Positions are clamped to the strip so that every configuration gives a defined
result. For the first group of an output row, ``X`` is ``X_raw`` clamped to the
range 0 to ``(src_width - 1) << 14``. For every later group, ``X_raw`` is
first clamped to the range ``X_prev`` to ``X_prev + (16 << 14)``, where
``X_prev`` is the clamped position of the group before it, and then to at most
``(src_width - 1) << 14``. A group therefore never moves left of its
predecessor nor more than 16 pixels to the right of it. ``range_error`` is set
when ``X_raw`` is below zero or a step clamp changes the position. Up to release
2.0 the clamp at the right edge is no error.

From release 2.1, ``range_error`` is also set when the first group of an
output row has the clamped position ``X = (src_width - 1) << 14``, that is,
when its ``X_raw`` is on or beyond the last column. Every later group of such a
row is clamped to the same position, so the whole row is drawn from the last
column. A later group that reaches the right edge still sets nothing. The
compare takes only the integer part, ``X[22:14] == src_width - 1``, which is
exact because the clamped position never exceeds ``(src_width - 1) << 14``.

The group step is ``D = X_next - X``, where ``X_next`` is the clamped position
of the next group of the same output row, and is 0 for the last group of a
row. It is in u5.14 and at most 16 pixels.

A ``dxdx`` above 2.0 is taken as 2.0 when the area is adopted, for the
affine term and the lane step alike, and sets ``range_error``. Lane offsets
then stay within the 24-pixel window.

``Y_raw`` below zero is clamped to 0 and sets ``range_error``. The source row
index is ``iy = Y >> 14`` and the vertical weight ``wy = (Y >> 9) & 31``. When
``iy`` is ``src_rows - 1`` or more, ``iy`` becomes ``src_rows - 1`` and ``wy``
becomes 0. The global low row of the pair is ``r = strip_base + iy``, where
``strip_base`` is the global number of the strip's first row.

2.3 Line-buffer extent
----------------------

The line buffer holds 16 rows. The retire row ``R`` is the lowest global row
that a group may still read. At the first group of each output row,
``R = max(R, strip_base, r_first - 3)``, where ``r_first`` is that group's low
row before the extent clamp, and ``R`` is 0 after a core reset. A group's low
row ``r`` must lie in the range ``R`` to ``R + 14``, so that both rows of its
pair are among the 16 rows that the writer may hold. A row outside that range
is clamped into it and sets ``extent_error``. The clamp moves only ``r`` and
keeps ``wy``. After the clamp, the pair is ``(r, r + 1)`` unless ``r`` is the
strip's last row, in which case ``wy`` is 0 and only row ``r`` is read.

This is the warp's vertical-extent limit. For a configuration within it, no
group of an output row lies more than three rows below the row's first group,
nor more than eleven rows above it, and the first group of an output row
never lies below the first group of the output row before it. The writer can
then hold rows up to twelve above the first group of the current output row,
which keeps the source stream flowing at the rates of section 1.1.

2.4 Lanes
---------

Lane ``l`` (0 to ``LANES - 1``) of a group samples at ``X_l = X + l * dxdx``.
Its pixel index is ``ix = X_l >> 14`` and its horizontal weight
``wx = (X_l >> 9) & 31``. When ``ix`` is ``src_width - 1`` or more, ``ix``
becomes ``src_width - 1`` and ``wx`` becomes 0. A neighbour beyond the last
column or row therefore takes the edge pixel, and the fetch controller never
reads past the end of a row or a strip.

With ``p(r, c)`` the pixel of global row ``r`` and column ``c``, the lane
computes, with exact intermediates::

    h0  = (32 - wx) * p(r, ix)     + wx * p(r, ix + 1)
    h1  = (32 - wx) * p(r + 1, ix) + wx * p(r + 1, ix + 1)
    v   = (32 - wy) * h0 + wy * h1
    out = (v + 512) >> 10

``out`` is rounded half up and lies in 0 to 255. Where a weight is 0, the
neighbour that it multiplies does not affect the result.

2.5 Row-pair crossings
----------------------

The groups since a core reset form one sequence, row by row and strip by
strip. A crossing is a change of the clamped low row ``r`` between two
consecutive groups of that sequence, including the step from the last group of
one output row to the first group of the next, and from the last group of a
strip to the first group of the next strip. The first group after a reset
follows no crossing. The throughput figures of section 1.1 count stall cycles
against crossings. At most five cycles of gap are allowed before the first
group after a crossing, and none before any other group.

Groups are seen at the ports only through the output beats. A beat leaves
once the group that holds its last pixel has been made, so the groups made
between two beats are those whose first pixel lies in the later beat. Beat
``k`` may therefore follow beat ``k - 1`` by one cycle for each group whose
first pixel is in beat ``k``, plus five cycles for each crossing before those
groups. Cycles beyond that are excess stall cycles. The workload's cycle count
runs from the first output beat to the last, plus the groups that start in the
first beat. With ``LANES`` at 8 every beat holds one group, and the rule reduces
to one cycle a beat.

3. Microarchitecture
====================

3.1 Units
---------

The units are listed in the following table in data-flow order. Each module
is in its own file.

========================== ============================ ==================================================
Unit                       Module                       Main state
========================== ============================ ==================================================
Strip writer               ``pse_strip_writer``         Input register and skid, beat and row counters
Line buffer                ``pse_line_buffer``          Four ``pse_lb_bank``, read capture at each bank
Mesh store                 ``pse_mesh_store``           1P 256x32, input register, write pointer
Coordinate generator       ``pse_coord_gen``            Accumulators, mesh interpolation, coordinate queue
Fetch controller           ``pse_fetch_ctrl``           Read issue, tags, published retire row
Window                     ``pse_window``               Two parity-indexed 24-pixel windows, staging words
Lanes                      ``pse_lane`` x ``LANES``     Five pipeline stages each
Output buffer              ``pse_out_buffer``           Output FIFO, packing, credits to the window
Configuration              ``pse_cfg_ring``,            Chain and shadow, held record, crossing
                           ``pse_cfg_core``
Wrappers                   ``pse_clock_gate``,          Clock gate, synchronizer, reset synchronizer,
                           ``pse_sync``,                two-port and single-port SRAM
                           ``pse_reset_sync``,
                           ``pse_sram_2p512x32``,
                           ``pse_sram_1p256x32``
========================== ============================ ==================================================

3.2 Line buffer
---------------

The row mapping of the banks and the two rules that keep the writer and the
reader off one address are given in the interface specification, section 5.1.
The read path from issue to window load is four cycles, given in the following
table.

===== ===== ==============================================================
Stage Cycle Work
===== ===== ==============================================================
F0    0     Read address chosen and registered in the fetch controller
F1    1     Address travels to the bank, the SRAM samples it
F2    2     SRAM access, data captured in registers at the bank's pins
F3    3     Data travels to the window block, staging or window loaded
===== ===== ==============================================================

Between the writer's skid and the SRAM, a beat passes the writer's write
register and one transport register at each bank. Nothing but the capture
register follows a bank's read data, because the access takes nearly the whole
cycle at the slow corner.

3.3 Coordinate queue
--------------------

The generator produces at most one group per cycle into a queue of eight
entries. A full queue accepts a push in any cycle in which the head issues, so
it holds eight entries while the window issues every cycle, and its full flag
depends on the issue in the same cycle. The queue has two read points. The fetch controller's look point
walks ahead through the entries, and the window's issue point follows it and
removes entries. The fetch controller therefore sees up to seven groups beyond
the one in the window, including the first groups of the next output row. The
head and the entry after it are held in registers of their own, so the lanes
and the window load from flops rather than through a read multiplexer. An
entry issues only after the fetch controller has looked at it.
Each entry holds the fields of the following table.

============== ======= =================================================================
Field          Bits    Meaning
============== ======= =================================================================
``x``          24      Clamped group position ``X``, u10.14, within the source row
``step``       19      Group step ``D`` to the next group of the row, u5.14
``lane_step``  16      ``dxdx`` of the group's area, u2.14
``row``        16      Global low row ``r`` of the pair
``wy``         5       Vertical weight, already 0 at the strip's last row
``row_edge``   1       ``r`` is the strip's last row, so row ``r + 1`` is not read
``last_beat``  6       ``src_beats_m1`` of the group's strip
``retire``     16      Retire row ``R`` in force from this group on
``row_first``  1       First group of an output row, so both windows are loaded
============== ======= =================================================================

3.4 Fetch controller and window
-------------------------------

The fetch controller takes each entry at the look point and allocates the
beats that the group needs in each row of its pair. A group needs the beats
from ``(x >> 14) >> 3`` up to the beat of pixel
``min(((x + (LANES - 1) * lane_step) >> 14) + 1, src_width - 1)``. At a
scale of at most 1:1 that is at most two beats for a group after a crossing
or a row start and at most one more beat otherwise. Each parity has eight
staging words of 64 bits, allocated in group order. For every group the
fetch controller pushes a group record to the window, which holds for each
parity the first word that the group reads (a staging word, or a row-start
word for a group that those words serve), the word count and the first
staging word that the group keeps, together with the pixel offset
``x[16:14]`` within the first word and whether a crossing precedes the
group. A group keeps the staging words from its first staged beat on, and
none where it stages no beat.

When the window loads a group it releases every staging word in front of the
first word that the group keeps, whichever words serve the group. Once the
window has loaded the last group allocated, that group's words alone are
held, at most three, so an allocation of up to three new words never waits
for room that only a later load could free. A read carries the lap of its staging
word, and a word counts as filled only once the read of its current
allocation has landed. A read whose word has been released before or at the
edge at which it lands fills nothing. These rules hold from release 3.1 and
W1K release 1.1. In the earlier releases a group served by the row-start
words releases no staging word, so a run of such groups can hold all eight
and stop the output, and a read that lands at the edge of its word's release
leaves the word marked filled.

One read of each parity can issue per cycle, both banks of the parity
together. A beat that the previous group of the same row already holds is
not read again. Each parity also keeps the words of the latest output row's
first group, up to three beats, tagged by row and beat. An output row that
starts on the same row and first beat as the one before it reads none of
them, so a row pair that serves many output rows costs no read per row. New
row-start words are captured only when no group still uses the old ones. A
group is allocated only once both rows of its pair are complete, and its
``retire`` field is published to the writer as the interface specification,
section 5.1 states.

The window computes both row windows as a logarithmic rotation of the
group's staging words by its first word and its offset, and loads them into
the window registers (384 bits) in the cycle before the group issues. Data
that lands from the line buffer at the end of F3 bypasses the staging words
into the rotation, so a group can issue in the cycle after its last word
lands. The shift from one group to the next is carried in the group records,
so the advance needs no accumulator and no late carry. Only the pixels from
``x >> 14`` up to the last pixel that the group needs are defined in a
window. The rest of the 24 pixels are don't-care.

At a crossing the window holds the group back until seven groups, the head
among them, have been allocated or five stall cycles have passed, whichever comes
first. The fetch controller uses those cycles to rebuild its lead, so that a
later row start on the same pair, which has no allowance, finds its words
already staged. The first group after a reset is treated like a group after a
crossing. Above 1:1 the window issues only when the staging words hold the
pixels that the group needs, so throughput is source-limited.

When a group finds a row of its pair not yet complete, the fetch controller
allocates nothing more until the writer has reached its limit (``rows_done``
at ``R + 16``) or no row has completed for 127 cycles. The line buffer is then
full before the reader goes on, so at 1:1 the source stream, which delivers one
beat a cycle, stays ahead of the reader. This happens at the start of every
strip that begins without a lead of the writer, the first strip after a core
reset included, and the timeout ends it at the last strip, whose rows stop
coming.

The wait then costs the fill of 16 rows, 16 times ``src_beats`` cycles at one
beat a cycle plus about 12 cycles of pipeline, which is 1036 cycles for a
512-pixel strip. Where a strip's first group lies in the strip's first four
rows, ``R`` is the strip's first row, so the group comes at most that long
after the writer takes the strip's first beat. Where the rows stop coming
before the writer's limit, the group comes 127 cycles and the pipeline after
the last completed row. A first group deeper in the strip also waits for the
rows below ``R``.

A strip that follows another needs no wait where the writer can run ahead of
the reader, because the writer then fills the first rows of the next strip
while the reader finishes the current one. Its first group then follows the
last group of the strip before it within the five stall cycles of a
crossing, and the throughput target holds across strips as well as within
one (section 7.3). Where the writer cannot run ahead, the strip waits for the
fill as a first strip does. At ``LANES`` 8 and a scale of 1:1, for example,
the reader takes a beat a cycle as the writer does, so the writer cannot gain
on it, and source rows at the end of a strip that no group reads leave the
next strip without a lead.

3.5 Lanes and output
--------------------

Each lane computes its pixel offset, weights and edge clamp (L0) from the entry
at the issue point, one cycle before the group issues, and holds them while the
window stalls. In the issue cycle it selects its four pixels from the two
window registers (L1), before they advance. It then interpolates horizontally
(L2) and vertically (L3), and rounds (L4). The lane offsets ``l * lane_step``
are shift-and-add constants in canonic signed digits (``3S = 4S - S``,
``7S = 8S - S``), as in the reference document *Constant Multiplication*,
section "Multiplication by a Constant".

The output buffer holds eight groups, enough for every group in flight, and
returns a credit to the window for each group that leaves. The window issues a
group only when a credit is free, so ``out_ready`` reaches only the buffer's
read side. With ``LANES`` below 8 the buffer packs the groups into beats as the
interface specification, section 2.5 states.

3.6 Mesh store and generator
----------------------------

The write limit of the mesh store and the order of a DMA write against a
generator read are given in the interface specification, section 5.2. The
mesh store takes DMA entries into an input register of two entries and writes
them at its write pointer.

The generator reads each pair of control points ``P(i, j)`` and
``P(i, j + 1)`` ahead of the group that first needs them, two reads a column,
so a new output row starts without a bubble. It computes each group in four
stages: G0 (group sequence and affine accumulators), M (mesh blend and raw
position), P (edge clamps) and C (step clamp and extent clamp). The step clamp
is a one-cycle loop, because the clamped position of each group bounds the
next one.

3.7 Configuration crossing
--------------------------

``ring_update`` toggles the request flag in the ``ring_clk`` domain. A
two-stage synchronizer carries it into ``clk``, where it is compared with the
core's last-seen copy. When they differ and the held record is empty, the core
toggles the acknowledge flag, which is also its last-seen copy of the request,
and sets a copy request flop that either reset clears. The copy enable then
passes through two flops that only the core reset clears, and the shadow is
copied into the held record from the second of them, three ``clk`` cycles
after the acknowledge toggles. The copy request flop absorbs the glitch that
the comparison can show when a ring reset clears a request synchronizer and an
acknowledge that are both high. A ring reset that asserts while a request is
being recognized therefore gives either a whole copy or none, never part of
one. The acknowledge returns to the ring through a two-stage synchronizer, and
``pending`` is the difference of the request and the synchronized
acknowledge.

Every handshake flop (request, its synchronizer, last-seen copy, acknowledge
and its synchronizer) is cleared by either reset, each released through its
own domain's reset synchronizer, so a toggle is never misread as a new
request. The shadow cannot change until the acknowledge has passed the
synchronizer in the ring domain and a new update has been accepted, which is
more than two ``ring_clk`` periods after the acknowledge toggles. The copy is
made three ``clk`` cycles after the toggle, well inside that time. The
outcomes at the ports are given in the interface specification, section 5.3.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

``clk`` runs at 8.51 ns in functional mode, and at 8.0 ns in the 125 MHz
speed grade (section 5.1). ``ring_clk`` runs at 50 ns and is asynchronous
to ``clk`` in every mode. The configuration crossing of
section 3.7 is the only path between the two domains.

4.2 Reset synchronizers
-----------------------

Each domain has its own reset synchronizer with asynchronous assertion and
synchronous release in two stages. The handshake flops of the crossing are
cleared by either reset, through two further synchronizers, one in each
domain, whose input is low while either reset pin is low. When ``test_mode``
is 1 every synchronizer is bypassed and the raw pins drive the resets. What
each reset does at the ports, and its minimum length, are given in the
interface specification, section 4.

4.3 Modes
---------

Two modes are signed off. In ``func``, ``test_mode`` and ``scan_en`` are 0,
``clk`` runs at 8.51 ns and ``ring_clk`` at 50 ns. In ``shift``, both are 1
and both clocks run at 50 ns. Chains 0 to 7 hold the ``clk`` flops and chain
8 the ``ring_clk`` flops, so no chain mixes clocks and no lockup latch is
needed.

From release 1.1 on, the ``shift`` mode leaves ``scan_en`` free, with 40% of
the shift period against each clock, so that shift and capture at 20 MHz are
timed at every scan flop and clock gate. Its loads are reached through a
buffer tree of five levels with at most 1.6 ns of insertion at the slow
corner, built by ECO 1 (integration notes, section 8.1). Release 1.2's flow
builds the same tree itself once the clock tree exists, and times
``scan_en`` against both clocks at the shift period in place of release
1.0's false path (integration notes, section 11.3).

4.4 Clock gating and wrappers
-----------------------------

Clock gating is used throughout, through the wrapper ``pse_clock_gate`` on
``sg13g2_slgcp_1``, with its test enable on ``scan_en``. The SRAM wrappers tie
the macros' BIST inputs inactive and their ``A_DLY`` and ``B_DLY`` inputs to 1.

4.5 Clock tree
--------------

The ``clk`` tree is built from the pin on the south edge as a buffered trunk
with a buffer every 100 um, and leaf clusters of at most 8 sinks within
50 um, because the library limits every pin to a fanout of 8. The root buffer
is ``sg13g2_buf_16``, the tree buffers ``sg13g2_buf_8`` and the leaf buffers
of the ungated registers ``sg13g2_buf_4``. The tree builder still sizes part
of each gated subtree with ``sg13g2_buf_16`` where its characterization asks
for it. The trunk's sinks are the 474 ungated registers and the clock pins of
the 133 clock gates, and each gate drives a gated subtree of its own. The SRAM
clock pins are driven from the tree net one level above the clock gate of
their read-capture registers, each through a ``sg13g2_buf_8``, so that an
SRAM is clocked ahead of the registers that capture its read data.

A gated register is clocked later than an ungated one by the gate's delay and
its subtree, about 0.9 ns at the slow corner. The tree builder's latency
balancing therefore delays the ungated registers with a chain of
``sg13g2_buf_16`` at the root and the shallow gated branches with further
delay buffers, 91 in all on the two clocks in run S5. The delay buffers must
stay, because the port budgets count from the mean clock arrival and sign-off
holds the port registers within 500 ps of it. Without them the register that
launches ``out_valid`` was clocked 0.785 ns before the mean, and the
slow-corner skew rose from 0.43 to 1.24 ns (runs T1 and T2 of the run table).
They cost about 4,100 um2 and 1.3 mW of clock power at the typical corner.

The tree's figures on the extracted layout of run S5 are given in the
following table.

========================== ============ ============ ============
Figure                     Slow         Typical      Fast
========================== ============ ============ ============
``clk`` mean latency       2.864 ns     1.795 ns     1.179 ns
``clk`` skew               0.368 ns     0.222 ns     0.163 ns
``ring_clk`` mean latency  1.341 ns     0.846 ns     0.554 ns
Register clock pin slew    218 ps       145 ps       97 ps
========================== ============ ============ ============

4.6 Clock tree of release 1.2
-----------------------------

Release 1.2 builds its tree from the sinks with the flow's own stage
(``flow/clock_tree.py``), in place of the tree builder, whose H-tree for each
gated net and delay chains at the root took 38% of release 1.1's power
(run record power_1v1.rst). Every register sits below the same chain of
cells, so that latency is balanced by structure and no delay chain is
needed. The chain is given in the following table, with the settings of
``flow/release_1v2.mk``.

=========== =================================== ========================== =====================
Level       Place                               Cells, smallest first      Fanout and span
=========== =================================== ========================== =====================
Root        centre of the core                  ``sg13g2_buf_16``          2
H-tree 1-3  centres of halves, split along the  ``sg13g2_buf_8``, 16       2
            longer side                                                    
Tap         centres of 16 regions of 412 x      ``sg13g2_buf_4`` to 16     8 local buffers
            367 um                                                         
Local       centroid of its sinks               ``sg13g2_buf_4`` to 16     8 gates or stand-ins
Gate        beside its trunk buffer             ``sg13g2_slgcp_1``         1
Stand-in    beside its trunk buffer, for the    ``sg13g2_buf_2``, 4        1
            ungated registers                                              
Trunk       centroid of its leaves              ``sg13g2_buf_2`` to 8      8 leaves within 400 um
Leaf        centroid of its registers           ``sg13g2_buf_2`` to 8      8 registers within
                                                                           180 um
=========== =================================== ========================== =====================

Spans are half-perimeters of the bounding box. Liberty limits every pin to a
fanout of 8, so a gate whose registers need more than eight leaves is cloned,
one clone for each further trunk, with the same enable and test enable. The
clones' test enables are loads of ``scan_en``, so its tree is built after
the clock tree. Each
gate is moved beside its trunk buffer, because its output is weak. The ring
clock has no H-tree, and its root sits at the centre of its sinks.

Each buffer starts as the smallest cell of its level and is upsized while the
slew at its loads exceeds the level's target at the slow corner with
placement parasitics: 160 ps at the register clock pins, 120 ps elsewhere.
The register pins must see at most 140 ps at the typical corner, which is
sign-off's 150 ps less a margin of 10 ps. The slow corner's slew is about 1.5
times the typical one, and the routed estimate about 1.15 times the placement
estimate, so 160 ps at placement gives about 124 ps at the typical corner.

The SRAM clock buffers hang on the H-tree's third level, one above the taps.
An SRAM is then one buffer below that net and its registers five cells, so
the SRAM is clocked about four cell delays ahead, because its inputs need
0.74 to 1.02 ns of hold at the slow corner. The read path gains the same
margin.

5. Timing budgets
=================

All budgets are at the slow corner (1.08 V, 125 C) with 5% on-chip variation
and 0.26 ns of setup uncertainty. Each port budget is the clock period less the
external delay and the setup uncertainty, and the external delays are given in
the integration notes, section 7. The budgets of the main path classes are given in the following
table.

============================================ ============ ================================================
Path                                         Budget       Derivation
============================================ ============ ================================================
Register to register on ``clk``              8.25 ns      8.51 - 0.26
SRAM ``B_DOUT`` to capture register          About 1.0 ns After the 6.70 ns access and 5%
Source inputs to first register              4.45 ns      8.51 - 3.8 - 0.26
Mesh inputs to first register                3.65 ns      8.51 - 4.6 - 0.26
``out_ready`` to first register              4.85 ns      8.51 - 3.4 - 0.26
Clock to ``out_*`` pins                      4.85 ns      8.51 - 3.4 - 0.26
Ring ports                                   29.7 ns      50 - 20 - 0.26, on ``ring_clk``
============================================ ============ ================================================

About 7.1 ns of the register-to-register budget remains for logic and wire
once the derate, clock-to-output and scan-flop setup are taken. The flow
hands synthesis that figure (``SYNTH_TARGET_PS``), but its ABC script maps for
the least delay without reading a target, so the figure has no effect: a
synthesis at 6.6 ns gave the same netlist byte for byte (the 125 MHz grade's
run record, section 2). The expected worst paths are the window-advance loop, the
lane pixel select and the bank transport stage. The window-advance loop runs
from the window's issue flags through the group-record select and the rotation
back into the window registers (section 3.4). The SRAM input hold times are
larger at the slow corner than at the fast corner, so hold is repaired at both
corners.

The window-advance loop's timing on the final database of run S6 (commit
8ae4fff), at the slow corner with its extracted parasitics and propagated
clocks, is given in the following table. ``scripts/report_window_loop.sh``
writes it in every ``make signoff``. Cells count the path from the launching
register's output to the endpoint, and logic cells leave out buffers and
inverters.

================================= ======== ====== ====== ==========================================
Loop end                          Slack    Cells  Logic  Worst endpoint
================================= ======== ====== ====== ==========================================
Window registers (193)            0.153 ns 20     10     ``g_lane[0].u_lane.window_odd[17]_reg``
Group records (144)               3.004 ns 12     5      ``u_window.g_record[5].value[14]_reg``
Issue and staging control (37)    0.413 ns 21     15     ``u_window.g_parity[1].filled[5]_reg``
Clock gate enables (31)           2.621 ns 13     9      ``u_window.g_record[0]`` gate
================================= ======== ====== ====== ==========================================

The loop therefore closes at the slow corner with 0.153 ns of slack and a
depth of 10 logic cells, 20 cells with buffers and inverters.

5.1 The 125 MHz speed grade
---------------------------

The grade runs ``clk`` at 8.0 ns with the same RTL, netlist, floorplan and
clock tree stage as release 1.2. Its port budgets keep their external delays
in ns, so the block's share of each shrinks by the 0.51 ns that the period
loses, as given in the following table.

============================================ ============ ================================================
Path                                         Budget       Derivation
============================================ ============ ================================================
Register to register on ``clk``              7.74 ns      8.0 - 0.26
SRAM ``B_DOUT`` to capture register          About 0.5 ns After the 6.91 ns access with 5%, the flop's
                                                          setup and the uncertainty, before the SRAM's
                                                          early clock (section 4.6), which adds 0.59 ns
Source inputs to first register              3.94 ns      8.0 - 3.8 - 0.26
Mesh inputs to first register                3.14 ns      8.0 - 4.6 - 0.26
``out_ready`` to first register              4.34 ns      8.0 - 3.4 - 0.26
Clock to ``out_*`` pins                      4.34 ns      8.0 - 3.4 - 0.26
Ring ports                                   29.7 ns      50 - 20 - 0.26, on ``ring_clk``
============================================ ============ ================================================

The flow of the grade (``flow/release_125.mk``) differs from release 1.2's
in its functional constraints at 8.0 ns and in its repair margins, 0.15 ns
at placement, after the tree and on the routed database, and 0.20 ns after
global route, where release 1.2 uses 0 and 0.05 ns. The margins size the
weak drivers of long nets that decided the grade's worst paths. The grade's
window-advance loop closes with +0.745 ns at 8.0 ns (run G2), and its worst
path with +0.240 ns, from the fetch controller's stage slot to a window
register (the run record of the 125 MHz speed grade, sections 1 to 3).

6. Floorplan
============

6.1 Outline
-----------

The outline is a 4.5:1 rectangle. Its core area is the standard-cell area of
the synthesized netlist plus the macro area, over a utilization of 52%. It is
fixed at RTL freeze, which was declared on the RTL of commit 6fd5d2d, and the
floorplan script reads it from ``flow/outline.json`` since. Before the freeze
the script derived it from each new netlist, and it snaps the width to the site grid (0.48 um) and the height to
the row grid (3.78 um). The derivation from the synthesis at ``LANES = 6``
(commit 6fd5d2d, run P3 of the run table) is given in the following table.

======================== ====================== ==================================================
Quantity                 Value                  Derivation
======================== ====================== ==================================================
Standard cells           35,742 cells           Synthesis, 35,669 of them logic cells
Standard-cell area       600,917 um2            Synthesis, as the floorplan reads it
Bank macro               685.49 x 219.77 um     Kit LEF, two-port 512x32
Mesh store macro         416.64 x 118.78 um     Kit LEF, single-port 256x32
Macro area               652,089 um2            4 x 685.49 x 219.77 + 416.64 x 118.78
Core area at 52%         2,409,625 um2          (600,917 + 652,089) / 0.52
Core width               3,292.80 um            sqrt(4.5 x core area) = 3,292.9, snapped to 6,860 sites
Core height              733.32 um              Width / 4.5 = 731.8, snapped to 194 rows
Utilization as placed    51.9%                  (600,917 + 652,089) / (3,292.80 x 733.32)
Aspect as placed         4.49                   3,292.80 / 733.32
Die                      3,312.96 x 756.00 um   Core plus margins of 10.08 um (x) and 11.34 um (y)
======================== ====================== ==================================================

6.2 Bank row
------------

The four banks form one row along the south edge. They are mirrored (MX), so
that their pins face north into the logic. The ``lo`` banks (odd, then even
from the west) lie west of a centre channel and the ``hi`` banks (even, then
odd) east of it. Each side has a fixed gap of 20 um between its two banks. The
channel holds the 68 south pins and their input registers and must be at least
70 um wide. Every macro has a keep-out of 10 um, or 4 um on its pin side. The
width that the row needs is derived in the following table.

======================================== ============= =========================================
Item                                     Width         Derivation
======================================== ============= =========================================
Four banks                               2,741.96 um   4 x 685.49
Two gaps                                 40.00 um      2 x 20
Banks and gaps                           2,781.96 um
Centre channel, least                    70.00 um
Side clearance, least                    20.00 um      10 um keep-out at each end
Row needs                                2,871.96 um
Core width                               3,292.80 um   Section 6.1
Margin                                   420.84 um     3,292.80 - 2,871.96
Channel as placed                        149.76 um     150 um planned, snapped down to two sites
Side clearance as placed                 180.54 um     On each side
======================================== ============= =========================================

A 4.5:1 core at 52% gives the row its 2,871.96 um from about 301,000 um2 of
standard cells upwards. The floorplan script checks the row against the core
width and fails when it does not fit.

6.3 Placement
-------------

The south edge faces the rasterizer and the north edge the formatter. The
placement of the fixed objects is given in the following table.

========================== ================================================================
Object                     Place
========================== ================================================================
Banks                      One row along the south edge, mirrored, pins facing north
Mesh store                 North-west corner, unmirrored, pins facing south
Read capture registers     First row above each bank's read data pin, fixed before
                           global placement
Source pins, ``clk``,      South edge, in the centre channel
``rst_n``
Output pins                North edge, centre
Mesh and ring pins         West edge, between the bank row and the mesh store
Scan and test pins         East edge
========================== ================================================================

The rest of the logic is placed by timing-driven global placement in the band
of 509.55 um above the bank row (733.32 less 219.77 and the 4 um keep-out).
The band narrows to 386.77 um where the mesh store and its keep-out lie above
the west bank. The integration notes,
section 5 give the pin order on each edge.

6.4 Layers and power grid
-------------------------

The banks block Metal1 to Metal4, and their pins are on Metal2 at their north
edges. Signals are routed on Metal2 to Metal5, and nothing of the block lies
above TopMetal1. The grid has Metal1 rails and TopMetal1 straps of 2.2 um at a
pitch of 75.6 um, which are the block's supply pins for the chip grid on
TopMetal2. Metal5 straps cross the Metal4 supply pins of all five macros. They
lie more than 53.41 um inside a bank and 45.47 um inside the mesh store from
the pin edge, so that they also cross ``VDDARRAY!``. The static drop must stay
within 3% on each rail.

6.5 Size against the estimate
-----------------------------

The first synthesis is 30% above the estimate of 31,000 cells at ``LANES = 8``.
The counts from the same synthesis script at each value of ``LANES`` are given
in the following table.

========= ============ ===================
LANES     Cells        Against 31,000
========= ============ ===================
6         35,497       +14.5%
7         39,194       +26.4%
8         40,377       +30.2%
========= ============ ===================

``LANES`` is the parameter that the plan sets to come nearest the estimate, so
the block is hardened at ``LANES = 6``. Its groups of six pixels leave packed,
four groups to three beats, and the throughput of one group a cycle is six
pixels a cycle.

6.6 Release 3.0 outline and floorplan
-------------------------------------

Sections 6.1 to 6.5 hold for releases 1.0 to 2.1. Release 3.0 builds release
2.1's netlist (the 125 MHz grade with the right-edge range error) in a
smaller outline for a chip slot of its own. It is not a drop-in for release
2.1: the outline and the pin positions change, and the ports, their edges and
their order do not. Its settings are in ``flow/release_3v0.mk`` and its
outline in ``flow/outline_3v0.json``, which ``make FLOW_RELEASE=3v0
outline-3v0`` wrote from the floorplan script's derivation.

The outline follows the rule of section 6.1 at 65% in place of 52%, on
release 2.1's synthesized netlist, as the following table gives.

======================== ====================== ==================================================
Quantity                 Value                  Derivation
======================== ====================== ==================================================
Standard-cell area       600,810 um2            Release 2.1's netlist, as the floorplan reads it
Macro area               652,089 um2            As in section 6.1
Core area at 65%         1,927,536 um2          (600,810 + 652,089) / 0.65
Core width               2,945.28 um            sqrt(4.5 x core area) = 2,945.2, snapped to 6,136 sites
Core height              653.94 um              Width / 4.5 = 654.5, snapped to 173 rows
Utilization as placed    65.05%                 (600,810 + 652,089) / (2,945.28 x 653.94)
Aspect as placed         4.50                   2,945.28 / 653.94
Die                      2,965.44 x 676.62 um   Core plus margins of 10.08 um (x) and 11.34 um (y)
Die area                 2,006,476 um2          Goal at most 2,020,000 um2
======================== ====================== ==================================================

The bank row of section 6.2 is kept. Of the core width, 73.32 um are left
beyond what the row needs, against 420.84 um in releases 1.0 to 2.1.

======================================== ============= =========================================
Item                                     Width         Derivation
======================================== ============= =========================================
Row needs                                2,871.96 um   Section 6.2
Core width                               2,945.28 um
Room for channel and sides               163.32 um     2,945.28 - 2,781.96
Channel as placed                        143.04 um     150 um planned, cut to 163.32 - 2 x 10 and
                                                       snapped down to two sites
Side clearance as placed                 10.14 um      On each side, the 10 um keep-out and 0.14 um
======================================== ============= =========================================

The channel keeps all the room, because it holds the 68 south pins, their
input registers and the only vertical route from the south edge across the
bank row, and because the even banks beside it carry the read data that the
window takes. The sides hold nothing: no pin lies beside the bank row's outer
ends, and the band above the row is reached over the banks. The floorplan
script still fails when the row does not fit.

The band above the bank row is 430.17 um high (653.94 less 219.77 and the
4 um keep-out), and 307.39 um beside the mesh store. Global placement pads
each cell by one site on each side and runs before tie sharing, with the read
capture registers fixed: on release 2.1's netlist it sees 877,745 um2 of
movable cells (951,435 um2 with its pin-density allowance) on 1,224,558 um2 of
free rows, a utilization of 77.7% by its own count (55.6% in release 2.0). The
target density is set to 0.80, above that figure with the 3.95% that
timing-driven placement adds; the stock 0.62 of releases 1.0 to 2.1 stops
placement here.

Routing supply is counted at the global router's adjusted capacities: Metal2
to Metal5 over the logic (35%, 50%, 85% and 85% of their tracks), over the
banks only Metal5 in the horizontal, less its straps, and no vertical track
across the bank row outside the channel. TopMetal1 carries straps only. The
pins keep their edges and order, with positions derived again by the same
rules.

======================= ============== ====================== ================ ======================
Group                   Edge           Span, um               Pitch            Release 2.1
======================= ============== ====================== ================ ======================
Source pins, ``clk``,   South, channel 1,434.24 to 1,530.72   1.44 um          1.92 um, in its channel
``rst_n``                                                     (3 tracks)
Output pins             North, centre  1,420.32 to 1,545.12   1.92 um          1.92 um
Mesh and ring pins      West           355.74 to 421.26       1.68 um          1.68 um
Scan and test pins      East           438.90 to 470.82       1.68 um          1.68 um
======================= ============== ====================== ================ ======================

The spans are pin centres from the die's lower left corner. The power grid,
tie cells, spare cells and scan chains follow section 6.4 and releases 1.2 to
2.1, derived again for the outline: three rows of spare clusters at
217.98 um, 22 columns at 133.9 um (175.7 um allowed for a reach of 150 um).
The clock tree is built again for the outline. Release 3.1 is built in the
same outline with the same floorplan, and its pins are release 3.0's.

7. Verification
===============

7.1 Reference model
-------------------

The reference model is a Python model of section 2 and of the output packing,
written from this specification before the RTL. Its tests check hand-computed
cases (rounding, clamps, extent, crossings, record field positions, packing at
``LANES = 6``, sequence errors) and that the generated test cases are current.
The test cases are generated from the model. Each holds the ring records, the
source beats, the mesh entries, the expected output beats and the crossing
marks. The bench runs the RTL at its default of ``LANES = 6``, with the cases
generated at that value. The extra cases at ``LANES`` 7 and the model tests at
8 are checked by the model alone.

7.2 Bench runs
--------------

The self-checking top-level testbench drives every port, compares each output
beat with the model's, and checks the status field and the port rules of the
interface specification. Its runs are selected by plusargs and are given in the
following table.

============================ =====================================================================
Plusargs                     Content
============================ =====================================================================
``+test=workload``           Sustained workload at a local scale of at most 1:1, source and sink
                             always ready, with a vertical step below 1 so that some output rows
                             start on the same row pair. Prints the throughput figures.
``+test=magnify``            Strong vertical magnification, six or more output rows on each pair.
                             Fails on any stall beyond the allowance.
``+test=downscale``          Horizontal step 2.0 and vertical step 1.5, source-limited
``+test=backtrack``          Pair moving down and back up along every output row, then the
                             ``overlap`` case under 50% random sink stalls, whose groups start
                             below the previous group's top beat while the look-ahead runs dry
``+test=stall +seed=7``      Random gaps on the source and mesh streams and random sink stalls
``+test=stripes``            Two strips of different widths, the source running ahead, then the
                             ``multistrip`` case of four strips back to back at a scale of at most
                             1:1. Prints the throughput figures of both.
``+test=meshwrap``           Mesh store wrapping over 256 entries, with gaps on the mesh stream
``+test=areas_edges``        Several areas, clamps at every edge, a lane step above 2.0, and
                             records out of sequence, with core resets between the cases
``+test=extent``             Row pairs leaving the line-buffer extent above and below
``+test=reset_core``         Core resets in traffic, during a transfer of each stream and of the
                             crossing, and with an update pending behind a full held record
``+test=reset_ring``         Ring resets in traffic, overrun, ring inputs held through a reset,
                             an update on a shift edge, and a ring reset swept in 3.3 ns steps
                             across the transfer of a record, which must show both outcomes
``+test=reset_both +seed=3`` Both resets from a random start, released in either order, and an
                             update during a core reset
============================ =====================================================================

From release 2.1, whose bench is a patched copy, ``+test=areas_edges`` runs
``rightedge`` with ``range_error`` expected (its second strip lies wholly
past the last column), ``rightinside`` with the flag clear (rows starting
inside, later groups passing the edge and moving back) and ``rightcolumn``
with the flag expected (every row starting on the last column), and
``+test=reset_core`` adds a core reset while the stage before the step clamp
holds such a row's first group, after which the flag must be clear. The
bench states each case's flag and fails on a case folder written before the
rule of section 2.2. Release 2.1's bench runs ``clk`` at 8.0 ns.

From release 3.1 and W1K release 1.1, ``+test=areas_edges`` also runs the
staging cases of section 3.4, each after a core reset: ``rotated`` (a 2:1
downscale with a slight rotation, most rows on the strip's last source
row), ``thinstrips`` (32 strips of two source rows back to back, random
mesh dy) and ``drift`` (one row pair over many row starts at a horizontal
scale of 2:1, each row half a pixel left of the one before). The lanes run
at ``LANES`` 8 adds ``drift`` at that width.

Every run checks that ``src_ready``, ``mesh_ready`` and ``out_valid`` are low
during a core reset and for two edges after it, and the reset runs use the
minimum lengths. A separate four-state simulation checks that no control
output is unknown after reset.

7.3 Throughput figures and goals
--------------------------------

The ``workload`` run prints the lines of the following table, counted from the
first output group to the last.

===================================== ============================================================
Line                                  Meaning
===================================== ============================================================
``FIGURE workload_groups N``          Output groups delivered
``FIGURE workload_cycles N``          ``clk`` cycles taken
``FIGURE workload_crossings N``       Source-row crossings, as the reference model counts them
``FIGURE workload_excess_stalls N``   Cycles beyond the allowance, summed over the gaps between
                                      consecutive output groups (five at a crossing, none elsewhere)
===================================== ============================================================

Sign-off reads them as ``bench_workload_groups`` and the like. Its goals are a
throughput margin ``(groups + 5 * crossings) / cycles`` of at least 1.0 and no
excess stall cycle, and it reports ``groups / cycles`` as the measured groups
per cycle. The bench fails the ``workload`` and ``magnify`` runs by itself when
a stall exceeds the allowance.

The ``stripes`` run prints the same lines for its two cases, as
``stripes_*`` and ``multistrip_*``, counted from the first group of the first
strip, strip starts included. The figures of commit c871b3d are given in the
following table. The first strip's fill (1036 cycles) comes before the first
group and is not counted, as section 1.1 states.

============================ ======= ======= =============== ==================
Case                         Groups  Cycles  Groups a cycle  Throughput margin
============================ ======= ======= =============== ==================
``workload``, one strip      4032    4127    0.977           1.034
``stripes``, two strips      2448    2518    0.972           1.038
``multistrip``, four strips  4672    4805    0.972           1.041
============================ ======= ======= =============== ==================

Each later strip of ``multistrip`` started two stall cycles after the last
group of the strip before it, within the five of a crossing. These two cases
measure and print only. They do not fail on a throughput miss.

With ``clk`` at 8.0 ns, the period of the 125 MHz grade, the third strip of
``multistrip`` starts 1,035 cycles after the strip before it, as long as a
first strip fills, and the case gives 0.800 groups a cycle over 5,839 cycles.
Releases 2.0 and 2.1 give the same figures at 8.0 ns (release 2.1's
sign-off runs its bench at 8.0 ns). A sweep of the period with release
2.1's bench found the late start at 8.0, 8.1 and 8.2 ns (1,035, 980 and 927
cycles), 0.828 groups a cycle at 8.3 ns with every strip starting on time,
and 0.972 at 7.0, 7.5, 8.4 and 8.51 ns.

A trace of the ring traffic gives the cause. The core takes a record into
its held copy only when the held record before it has been adopted, at that
strip's start, and the bench's host reads ``pending`` once per frame
(8.6 us at 20 MHz) before it sends the next record. At 8.0 ns the host read
``pending`` high at 91.2 us, 3.5 us before strip 2 started (94.7 us), so its
next read ended at 99.9 us and record 3 arrived at 100.0 us, when strip 2,
which lasts about 5.4 us, was ending. Strip 3 then waited for its record and
a whole fill (first beat at 108.3 us). At 8.51 ns the same read fell 5.4 us
before strip 2 started, and record 3 arrived 2.3 us before strip 2 ended, in
time. The block's rate is not the limit. A strip shorter than one frame
plus the host's reaction can leave the strip after it waiting for a fill,
depending on where the host's reads fall, so a host that must keep short
strips back to back has to read the status more often than once per frame
or shorten the frame. The ``workload`` and ``stripes`` figures are the
same at every period tried.

7.4 Proofs
----------

The window's ``head_ready`` flag has no effect at the outputs in the cycle
after a reset, because ``settled`` resets to 0 and holds ``issue`` low. The
mutant check draws this flag without its reset and cannot settle it in its
time. ``make proofs`` proves the window with that mutation equal to the window
as written at every output in every cycle, with both copies reset at the
start and every input free afterwards. The proof runs on abc pdr, so a pass
is complete and not bounded. The clock gate cell is replaced there by a
latch model of the project's own. ``make proofs-selftest`` holds the flag at 1
instead, which must fail the same proof, and does.

8. W1K derivative
=================

8.1 Function
------------

The W1K derivative, ``moura_pse_w1k``, is release 2.1's engine for source
strips of 8 to 1024 pixels. Its ports, streams, status field and resets are
release 2.1's, and its record, chain and bank mapping are given in the
interface specification, section 6. Positions keep the u10.14 format, and the
function of section 2 holds with ``src_width`` up to 1024. The changes are
given in the following table.

============================ ========================================== ==========================================
Item                         Release 2.1                                Derivative
============================ ========================================== ==========================================
``src_beats_m1``             6 bits, up to 64 beats                     7 bits, up to 128 beats
Record and chain             163 and 171 bits                           164 and 172 bits
Bank                         Two-port 512x32                            Two-port 1024x32
Bank address                 ``{s[3:1], beat[5:0]}``                    ``{s[3:1], beat[6:0]}``
Clamp to the last column     Up to ``511 << 14``                        Up to ``1023 << 14``
Raw position saturation      At 2^24 (1,024 pixels)                     At 2^25 (2,048 pixels)
Right-edge ``range_error``   ``X[22:14]`` against the last column       ``X[23:14]`` against the last column
Writer-lead timeout          127 cycles without a completed row         255 cycles without a completed row
============================ ========================================== ==========================================

The raw position of a row's first group and the lane positions
(``X + l * dxdx``, up to 14 pixels beyond ``X``) pass 2^24 near the right
edge of a 1024-pixel strip. Every width that carries them holds the carry up
to the clamp, and the raw position saturates at 2^25, so that a step from
``X_prev`` = 1020 to a raw 1040 pixels is clamped and sets ``range_error``
as section 2.2 states. The step clamp's sum ``X_prev + (16 << 14)`` keeps 24
bits: it can wrap only from ``X_prev`` of 1008 pixels on, where the clamped
position never lies above ``X_prev + 16``, because the last column is at most
1023.

The writer-lead wait of section 3.4 ends after 255 cycles without a completed
row, since a 1024-pixel row takes 128 cycles at one beat a cycle. The fill of
16 rows then takes 16 x 128 + 12 = 2,060 cycles for a 1024-pixel strip. Every
other bound of the RTL that is a row time was read against a 128-beat row:
the writer's beat counter and the fetch controller's columns, residency
fields, tags and read addresses grow by one bit. The slot, stall and group
counts, the row counters and the reset lengths do not depend on the row
length and are unchanged.

The derivative's sources are release 2.1's with ``w1k/w1k_rtl.patch`` and,
for the bench, model and cases, ``w1k/w1k_bench.patch`` on top, applied to a
copy by ``make w1k-source``. The two-port wrapper ``pse_sram_2p1024x32``
takes the place of ``pse_sram_2p512x32``, and the top is renamed in
``rtl/moura_pse.sv``.

8.2 Memories and bank read
--------------------------

The four banks are two-port 1024x32 macros (``RM_IHPSG13_2P_1024x32_c2_bm_bist``,
685.49 x 385.37 um, the width of the 512x32 and 1.75 times its height) on the
mapping of the interface specification, section 6.3. The mesh store is
unchanged. The macros' input setup and hold tables are those of the 512x32,
so hold at the macro inputs is repaired as in releases 1.0 to 3.0. The read
path keeps the capture registers at the banks' pins (section 3.2), and the
banks' clock pins must arrive no later than their capture registers. The
budget of the read at the slow corner is given in the following table, from
the kit's views and the paths of run K1.

================================= ============ ==================================================
Item                              Value        Derivation
================================= ============ ==================================================
Period less setup uncertainty     8.25 ns      8.51 - 0.26
Access, ``B_CLK`` to ``B_DOUT``   7.789 ns     7.418 ns in the slow view with ideal clocks, and 5%
Wire to the capture register      0.000 ns     The register sits at the pin
Capture register setup            0.333 ns     ``sg13g2_sdfrbpq_1`` at zero clock slew, and 5%
Slack with ideal clocks           +0.128 ns    8.25 - 7.789 - 0.333, run K1 after placement
SRAM clock ahead of the registers 0.543 ns     One tree level above the taps (section 4.6)
Slack after the tree              +0.767 ns    Run K1, with the setup of 0.303 ns at the tree's
                                               clock slew
================================= ============ ==================================================

Release 2.1's 512x32 read takes 6.898 ns with the derate and leaves
+0.509 ns with ideal clocks at 8.0 ns. The derivative's read therefore stays
below the trials' gate of +0.15 ns with ideal clocks (review table,
finding A3) by 22 ps,
since no wire or cell on it can be repaired, and meets it once the tree
clocks the banks early.

8.3 Outline
-----------

The outline follows the rule of section 6.1 at 65%, on the derivative's
synthesized netlist, as release 3.0's does (section 6.6). Its settings are in
``flow/release_w1k.mk``, and ``make FLOW_RELEASE=w1k outline-w1k`` wrote
``flow/outline_w1k.json`` from the floorplan script's derivation, given in
the following table.

======================== ====================== ==================================================
Quantity                 Value                  Derivation
======================== ====================== ==================================================
Standard cells           36,025 cells           Synthesis, 35,952 of them logic cells (release 2.1:
                                                35,609)
Standard-cell area       606,748 um2            The derivative's netlist, as the floorplan reads it
Bank macro               685.49 x 385.37 um     Kit LEF, two-port 1024x32
Macro area               1,106,158 um2          4 x 685.49 x 385.37 + 416.64 x 118.78
Core area at 65%         2,635,240 um2          (606,748 + 1,106,158) / 0.65
Core width               3,443.52 um            sqrt(4.5 x core area) = 3,443.6, snapped to 7,174 sites
Core height              763.56 um              Width / 4.5 = 765.3, snapped to 202 rows
Utilization as placed    65.15%                 (606,748 + 1,106,158) / (3,443.52 x 763.56)
Aspect as placed         4.51                   3,443.52 / 763.56
Die                      3,463.68 x 786.24 um   Core plus margins of 10.08 um (x) and 11.34 um (y)
Die area                 2,723,284 um2          Goal at most 2,760,000 um2
======================== ====================== ==================================================

8.4 Floorplan
-------------

The bank row of section 6.2 is kept with the taller banks. Its parts are
given in the following table.

======================================== ============= =========================================
Item                                     Width         Derivation
======================================== ============= =========================================
Four banks and two gaps of 20 um         2,781.96 um   4 x 685.49 + 2 x 20
Row needs                                2,871.96 um   With the least channel of 70 um and two
                                                       side keep-outs of 10 um
Core width                               3,443.52 um
Room beyond the least row                571.56 um     3,443.52 - 2,871.96
Channel as placed                        149.76 um     150 um planned, snapped down to two sites
Side clearance as placed                 255.90 um     On each side
======================================== ============= =========================================

The channel keeps the plan of releases 1.0 to 3.0, since what it holds does
not grow: the 68 south pins, their input registers and the only vertical
route from the south edge across the bank row. The rest of the room goes to
the two sides. Nothing needs to lie there, because no pin lies beside the
row's outer ends and the transport and capture registers of the outer banks
sit at their north edges, in the band. The side rows take the spare clusters
and tie cells of their area and stay otherwise free at the placement density
below.

The band above the bank row is 374.19 um high (763.56 less 385.37 and the
4 um keep-out), and 251.41 um beside the mesh store. Global placement counts
960,336 um2 of movable cells with its pin-density allowance on the free rows,
65.85% by its own figure (77.7% in release 3.0). A target density of 0.74,
that figure with release 3.0's timing-driven growth and 0.05 of room,
spread the cells over 89% of the rows in run K1: the window, the lanes and
the output buffer took the east half of the band and the east side rows, and
a lane select path crossed 1,500 um. The target is 0.85, at which the cells
take about the area that they took in release 3.0 (1.13 against
1.19 mm2) and the side rows stay free (run K2). No region, blockage or guide
is set.

Routing supply is counted at the global router's adjusted capacities:
Metal2 to Metal5 over the logic, over the banks Metal5 alone in the
horizontal less its straps, and no vertical track across the bank row outside
the channel. The banks now cover 40% of the core. The demand was estimated
from release 3.0's global route (run F1) scaled by the placed wirelength
(1,995.6 against 1,841.1 mm), and is given against the router's table of the
derivative's trials in the following table.

============ ============== ============== ============== ==============
Layer        Supply, tracks Estimate       Run K1         Run K2
============ ============== ============== ============== ==============
Metal2       141,787        56.4%          55.0%          50.3%
Metal3       250,639        52.0%          52.2%          47.8%
Metal4       349,585        10.6%          11.4%          11.3%
Metal5       461,410        16.7%          20.1%          20.4%
============ ============== ============== ============== ==============

The tightest places are the rows above the banks, where the capture and
transport registers meet the window's fan-in, the channel's mouth, and the
window-to-lane fan-out in the east half of the band. Against the estimate,
the router put less on Metal2 and more on Metal5 (20% against 17%).

The pins keep their edges and order, with positions derived again by the
same rules. The power grid follows section 6.4 with the banks' macro grid of
six Metal5 strap pairs, which cross each bank's ``VDD!``, ``VSS!`` and
``VDDARRAY!`` pins from the bank's array edge, as on the 512x32. The spare
grid is 26 columns at 132.4 um by 4 rows at 190.9 um, 86 clusters with the
farthest cell 115.9 um from a cluster centre (140 um allowed, the reach of
150 um less 10 um for legalization). The tie cells and the nine scan chains
follow releases 1.2 to 3.0, and the clock tree is built again for the
outline with the banks' clock pins one level above the taps.

8.5 Verification
----------------

The derivative's model takes source strips up to 1024 pixels in the record
layout of the interface specification, section 6.2, at ``LANES`` 6 to 8.
The bench instantiates ``moura_pse_w1k`` and keeps release 2.1's twelve runs,
with the derivative's cases added to them as the following table gives.

============================ =====================================================================
Plusargs                     Derivative's cases added
============================ =====================================================================
``+test=workload``           The sustained workload on 1024-pixel strips at a local scale of at
                             most 1:1 (``FIGURE workload_src_width 1024``), with the check that
                             the first output beat follows the completion of source row 15
``+test=magnify``            Release 2.1's 512-pixel workload after a core reset
``+test=downscale``          A 2:1 downscale across 1024 pixels (source-limited)
``+test=stall +seed=7``      Strips of 8, 512, 520, 1016 and 1024 pixels with gaps on every stream
``+test=stripes``            Three 1024-pixel strips back to back, the writer running into the
                             next strip and reusing its slots, and the widths above
``+test=areas_edges``        Release 2.1's right-edge cases moved to column 1023, the step clamp
                             and lane clamp at the top of the position range (``topclamp``, from
                             ``X_prev`` of 1008 or more past column 1024) and in its middle
                             (``midclamp``, from 466 to 998 pixels), each expecting
                             ``range_error``
``+test=reset_core``         A core reset on a held row at column 1023
``+test=reset_ring``         A record in the derivative's layout shifted through the ring, with
                             the chain length and the status read back
============================ =====================================================================

``make w1k-lanes`` builds the bench at ``LANES`` 7 and 8 and runs the RTL
against the model on their cases. ``make w1k-x-check`` runs the four-state
check of the derivative's RTL, and its sign-off checks run it on the final
netlist. In the derivative the mesh walker's row fraction ``fy`` takes the
core reset, although the setup state loads it, because the synthesized
next-state logic of its bit 0 reads the bit's own value in that state and
stays unknown in a four-state simulation. ``make FLOW_RELEASE=w1k
mesh-reset-selftest`` shows the check failing on a netlist synthesized
without that reset. ``make w1k-mutants`` runs the mutants of
``w1k/mutants.txt``, nineteen on lines that the derivative's RTL patch adds
(widths, clamps, the saturation, the right-edge compare, the writer-lead
count, addresses and the record field), against the workload and
``areas_edges`` runs, and fails unless every one is killed. Fifteen of them
share one bench build and are chosen at run time. ``make
w1k-mutants-selftest`` shows the check failing on an equivalent mutant, on a
text that the copy does not hold, and on a line outside the patch.
