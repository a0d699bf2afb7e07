.. ============================================================================
.. interface.rst  Ports, streams, configuration ring and resets
.. ============================================================================

=================================
Moura-PSE interface specification
=================================

1. Ports
========

Moura-PSE is seen at its pins as three valid/ready streams on ``clk``, a
serial configuration ring on ``ring_clk``, one asynchronous reset for each
clock, and the scan ports. The function that it computes is defined in the
block specification, section 2. The parameter ``LANES`` sets the pixels of an
output group and changes no port.

The ports are listed in the following table.

=============== ===== ====== ========== ======================================================
Port            Dir   Width  Clock      Function
=============== ===== ====== ========== ======================================================
``clk``         in    1                 Core clock, 117.5 MHz
``rst_n``       in    1      async      Core reset, active low
``src_data``    in    64     clk        Source beat, eight pixels
``src_valid``   in    1      clk        Source beat valid
``src_ready``   out   1      clk        Source beat accepted when high with ``src_valid``
``out_data``    out   64     clk        Output beat, eight pixels
``out_valid``   out   1      clk        Output beat valid
``out_ready``   in    1      clk        Output beat taken when high with ``out_valid``
``mesh_data``   in    32     clk        Mesh control point
``mesh_valid``  in    1      clk        Mesh entry valid
``mesh_ready``  out   1      clk        Mesh entry accepted when high with ``mesh_valid``
``ring_clk``    in    1                 Configuration ring clock, 20 MHz
``ring_rst_n``  in    1      async      Ring reset, active low
``ring_in``     in    1      ring_clk   Serial data from the previous engine or the host
``ring_shift``  in    1      ring_clk   Shift enable
``ring_update`` in    1      ring_clk   Transfer of the chain to the core
``ring_out``    out   1      ring_clk   Serial data to the next engine or the host
``scan_en``     in    1                 Scan shift enable
``test_mode``   in    1                 Test mode, bypasses the reset synchronizers
``scan_in``     in    9                 Scan chain inputs, chains 0 to 7 on clk, 8 on ring_clk
``scan_out``    out   9                 Scan chain outputs
=============== ===== ====== ========== ======================================================

Every output is driven by a flop. Every input reaches its first flop through
a few gates of accept or pointer logic placed next to the pin, and no
combinational path joins an input to an output. ``scan_out`` is tied low in
the RTL and is connected when the chains are stitched in the layout.

2. Streams
==========

2.1 Handshake
-------------

The three streams follow one rule. A transfer takes place on a rising edge of
``clk`` at which valid and ready are both high. A sender keeps valid and data
stable until the transfer. ``src_ready`` and ``mesh_ready`` can fall without a
transfer. The only exception to the rule is the core reset, at whose
assertion ``out_valid`` falls even if its beat has not been taken
(section 4.2).

2.2 Number formats
------------------

Positions and steps are binary fixed point with 14 fractional bits. The
formats used at the ports and in the record are given in the following table.

============ ======= ========= ================================================
Format       Bits    Signed    Range
============ ======= ========= ================================================
u10.14       24      no        0 to 1023.99994 pixels
u2.14        16      no        0 to 3.99994
s2.14        16      yes       -2.0 to 1.99994
u5.14        19      no        0 to 31.99994 (group step)
mesh offset  16      yes       -512.0 to 511.984 pixels, in 1/64 pixel
============ ======= ========= ================================================

2.3 Source stream
-----------------

A source beat holds eight 8-bit gray pixels. Pixel 0, the leftmost, is in
bits 7:0, and pixel ``i`` is in bits ``8i+7:8i``.

A strip has ``src_rows`` rows of ``src_width`` pixels, as its strip record
gives them (section 3.3). ``src_width`` is a multiple of 8 from 8 to 512, so
a row is ``src_beats = src_width / 8`` beats. Row 0 comes first, and the beats
of a row come in order of increasing pixel index. Beat ``k`` of a row holds
pixels ``8k`` to ``8k+7``. Strips follow each other on the stream without a
gap or marker, because the engine knows from its configuration where a strip
ends.

Source rows are numbered continuously across strips. The first row of a strip
has the number that follows the last row of the previous strip, and the first
strip after a core reset starts at row 0. This number, taken modulo 2^16, is
the global row number. It gives the line-buffer slot, the bank parity, the
residency and the writer limit (section 5.1), so a strip can follow its
predecessor into the line buffer without waiting for it to drain.

2.4 Mesh stream
---------------

A mesh entry holds one control point as two signed offsets in the mesh offset
format, dx in bits 15:0 and dy in bits 31:16.

The mesh of a strip is a grid of control points at a pitch of 32 output pixels
in both directions. Point ``(i, j)`` lies at output pixel ``32i`` of output row
``32j``. A mesh row holds ``mesh_pitch`` points, and a strip needs
``mesh_rows = floor((out_rows - 1) / 32) + 2`` mesh rows. Point ``i`` of mesh
row ``j`` is entry ``j * mesh_pitch + i`` of the strip's mesh. The DMA sends
the entries of consecutive strips back to back in this order.

``mesh_pitch`` must be at least ``floor((out_width - LANES) / 32) + 2`` and at
most 63. Entries are numbered continuously across strips, like source rows,
and the first entry after a core reset is entry 0. Entry ``e`` is stored at
address ``e mod 256`` of the mesh store.

2.5 Output stream
-----------------

An output beat holds eight 8-bit pixels, ordered as in a source beat. An output
strip has ``out_rows`` rows of ``out_width = out_groups * LANES`` pixels.
``out_width`` must be a multiple of 8 and of ``LANES`` (24 at ``LANES`` 6,
56 at ``LANES`` 7) and at most 1024. The pixels of a strip
leave in raster order, eight to a beat, with pixel 0 of an output row in bits
7:0 of that row's first beat. Strips follow each other without a gap or
marker. With ``LANES`` below 8 a beat holds parts of two groups, and every beat
holds the start of at least one group.

2.6 Order between the streams and the ring
------------------------------------------

No order is required between the three streams, or between a stream and the
configuration ring. The strip writer holds up to two source beats while it
waits for the record of their strip, and then keeps ``src_ready`` low. The
mesh port takes entries up to the limit of section 5.2 whether or not a record
is held. A unit that reaches the start of a strip or an area waits until the
record for it is held (section 3.4).

3. Configuration ring
=====================

3.1 Chain and shift
-------------------

The ring is a 171-bit shift register, the chain, clocked by ``ring_clk``. Bits
170:8 hold the configuration record and bits 7:0 the status field. On each
rising edge of ``ring_clk`` at which ``ring_shift`` is high, the chain shifts
towards its most significant bit, ``ring_in`` enters bit 0, and the output flop
that drives ``ring_out`` takes the bit that leaves bit 170. A record is
therefore sent most significant bit first. ``ring_out`` changes only at a shift
edge and holds its bit while ``ring_shift`` is low.

On every edge at which ``ring_shift`` is low, bits 7:0 capture the status of
section 3.5, so the next shift carries the status out. The record bits keep
their value while ``ring_shift`` is low.

Each engine adds 172 stages to the ring, the chain and the output flop.
Section 3.6 gives the frame that a host shifts through one or more engines.

3.2 Update and shadow
---------------------

On a rising edge of ``ring_clk`` at which ``ring_update`` is high and no update
is pending, the record bits of the chain are copied into the shadow register,
and an update request is sent to the core. If ``ring_shift`` is high at the
same edge, the shadow takes the chain's value from before the shift. Section
5.3 states when an update is ignored and how the core takes the request. The
shadow has no reset, and it changes only on an accepted update.

3.3 Record fields
-----------------

The fields of the record are given in the following table, by bit position in
the chain.

========== ======= ================= ========== =======================================================
Bits       Width   Field             Format     Meaning
========== ======= ================= ========== =======================================================
8          1       ``new_strip``                1 starts a new strip, 0 gives the next area of the strip
14:9       6       ``src_beats_m1``  unsigned   Source row length in beats, minus 1
24:15      10      ``src_rows_m1``   unsigned   Source rows of the strip, minus 1
32:25      8       ``out_groups_m1`` unsigned   Groups per output row, minus 1
42:33      10      ``out_rows_m1``   unsigned   Output rows of the strip, minus 1
48:43      6       ``mesh_pitch``    unsigned   Points per mesh row, 2 to 63
58:49      10      ``area_rows_m1``  unsigned   Output rows of the area, minus 1
82:59      24      ``x0``            u10.14     Source x of the area's first row at output pixel 0
106:83     24      ``y0``            u10.14     Source y of the area's first row at output pixel 0
122:107    16      ``dxdx``          u2.14      Source x step per output pixel, at most 2.0
138:123    16      ``dxdy``          s2.14      Source x step per output row
154:139    16      ``dydx``          s2.14      Source y step per output pixel
170:155    16      ``dydy``          u2.14      Source y step per output row
========== ======= ================= ========== =======================================================

Bits 58:8 hold the strip terms and ``new_strip``, and bits 170:49 the area
terms. A record with ``new_strip`` at 0 carries only area terms, and its strip
fields are ignored.

3.4 Record sequence
-------------------

The core holds one record, the held record, beside the terms that each unit is
using. Section 5.3 states how a record enters it. A record with ``new_strip``
at 1 is adopted by the strip writer at the first beat of the strip and by the
coordinate generator at the first group of the strip. A record with
``new_strip`` at 0 is adopted by the generator alone, at the first group of the
next area. The held record is emptied once every unit that adopts it has done
so. A unit that reaches a strip start or an area start waits until a record for
it is held. The writer can therefore run into the next strip while the
generator finishes the current one, and no unit can see the terms of a later
strip.

The host sends, for each strip, one record with ``new_strip`` at 1 and then one
record with ``new_strip`` at 0 for each further area, in order of output rows.
The areas of a strip must cover its output rows. An area that reaches past the
end of its strip is cut at the end. When the generator reaches the end of an
area and the held record starts a new strip, or such a record arrives while
the generator waits there, the current area continues to the end of the strip
and the sticky status bit ``sequence_error`` is set. The record that started
the new strip is then adopted as usual at the end of the current strip. When
no strip is active and the held record has ``new_strip`` at 0, the record is
discarded and ``sequence_error`` is set. This also applies to area records
sent after the last strip has ended. An area record beyond the areas that
cover the current strip is discarded when that strip ends, and
``sequence_error`` is set.

A configuration that breaks a rule stated with "must" in this document or in
the block specification (an output width that is not a multiple of 8, a mesh
pitch below its minimum, or source and mesh streams shorter than the strips
need) has no defined result, and the engine may wait for data that never
comes. A core reset recovers from it.

3.5 Status
----------

The status field, captured into chain bits 7:0 whenever ``ring_shift`` is low,
holds the bits of the following table.

===== ==================== ========== ==========================================================
Bit   Name                 Domain     Meaning
===== ==================== ========== ==========================================================
0     ``pending``          ring_clk   An update has been sent and not yet acknowledged
1     ``overrun``          ring_clk   An update arrived while one was pending (sticky)
2     ``core_ready``       clk        The core is out of reset
3     ``range_error``      clk        A position was clamped at zero or a step was clamped (sticky)
4     ``extent_error``     clk        A row pair lay outside the line-buffer extent (sticky)
5     ``sequence_error``   clk        A record arrived out of sequence, section 3.4 (sticky)
7:6   ``taken_count``      clk        Count of records copied by the core, modulo 4, Gray coded
===== ==================== ========== ==========================================================

The status of each engine returns to the host through the ring. A frame
carries the status captured at the last edge before its first shift edge.
``pending`` and ``overrun`` reach the chain at the next edge after they change.
The bits of the ``clk`` domain pass through two-stage synchronizers, so they
reach the chain two to three ``ring_clk`` edges after they change. Because the
core copies a record three ``clk`` cycles after it acknowledges it,
``taken_count`` can change one ``ring_clk`` edge after ``pending`` falls.

``range_error`` and ``extent_error`` are set before any pixel of the group
that causes them leaves the block. ``sequence_error`` is set when the
generator discards a record or continues an area past its end (section 3.4),
before any pixel of a group that the generator makes from then on leaves the
block.

The sticky bits of the ``clk`` domain and ``taken_count`` are cleared by the
core reset, and ``overrun`` by the ring reset. The clamps behind
``range_error`` and ``extent_error`` are defined in the block specification,
sections 2.2 and 2.3.

From release 2.1, ``range_error`` is also set by an output row whose first
group lies on or past the strip's last column, which draws the whole row from
that column (block specification, section 2.2). The flag is set in the same
cycle as the other range errors of that group, and a core reset clears it as
before, also when such a row was the last one taken before the reset.
Releases 1.0 to 2.0 leave it clear for such a row.

3.6 Frames for a host
---------------------

A host shifts frames through a ring of ``n`` engines. Engine 0 takes
``ring_in`` from the host, and engine ``n - 1`` drives the host's input. The
chip has four engines, so its ring has 688 stages. The host changes
``ring_in``, ``ring_shift`` and ``ring_update`` after a rising edge of
``ring_clk`` and samples ``ring_out`` before the next rising edge.

A frame is ``172 * n`` shift edges long and holds one 172-bit slot for each
engine, starting with engine ``n - 1``. A slot is one bit for the output flop
followed by the engine's chain bits 170 to 0. The output flop's bit does not
reach the chain, and chain bits 7:0 are overwritten by the next status capture.
While it shifts, the host reads the old contents of the ring in the same order.
For each engine it reads the output flop, then the record of the previous
frame, then the status field, bit 7 first. At 20 MHz a frame through four
engines takes 34.4 us.

A record reaches the core in the following steps:

1. The host shifts a frame with ``ring_update`` low. The frame holds the new
   records and returns the status of every engine.
2. With ``ring_shift`` low, the host raises ``ring_update`` for one edge, if
   ``pending`` read 0 in every engine that the update reaches. An engine with
   ``pending`` at 1 would ignore the update and set ``overrun``.
3. The host keeps ``ring_shift`` low for at least one edge after the update
   edge before it starts the next frame, so that the next frame carries
   ``pending`` for this update. A change of a bit of the ``clk`` domain needs
   up to three edges to reach the chain (section 3.5).

When a frame shows ``pending`` at 1, the host waits and shifts the same records
again, which reads the status once more. With the held records empty, a record
takes one frame, one update edge and one idle edge. A host shifts a full frame
into the chain before its first update after a ring reset, because the ring
reset clears the chain.

4. Resets
=========

4.1 Reset summary
-----------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each domain that it reaches. Assertion clears at once every
flop that the reset reaches, in both domains, so no pipeline or handshake
needs a clock to be cleared. The minimum lengths cover the two release stages
with margin. The effect of each reset is given in the following table.

=============== ============================================ =============================== ==================
Reset           Clears                                       Keeps                           Minimum length
=============== ============================================ =============================== ==================
``rst_n``       Writer, line-buffer residency, mesh store    Line-buffer and mesh store      4 ``clk`` cycles
                pointers, generator, queue, fetch            contents, chain, shadow,
                controller, window, lanes, output buffer.    ``overrun``
                Empties the held record and clears the
                unit terms, the ``clk`` status bits and
                ``taken_count``. Clears the handshake flops
                at both ends of the crossing.
``ring_rst_n``  Chain, output flop, ``overrun``, status      Shadow, held record, the core   4 ``ring_clk``
                synchronizers, and the handshake flops at    and its terms                   cycles
                both ends of the crossing
=============== ============================================ =============================== ==================

The outputs take the values of the following table while their reset is
asserted.

=============== ========================= ===============================================
Output          Value in reset            Reset
=============== ========================= ===============================================
``src_ready``   0                         ``rst_n``
``mesh_ready``  0                         ``rst_n``
``out_valid``   0                         ``rst_n``
``out_data``    Not defined               None, and not used while ``out_valid`` is 0
``ring_out``    0                         ``ring_rst_n``
=============== ========================= ===============================================

4.2 Core reset alone
--------------------

A core reset alone stops the engine at once. ``src_ready``, ``mesh_ready`` and
``out_valid`` are low from the assertion of ``rst_n`` through the second
``clk`` edge after its release, so no port accepts a transfer while the logic
behind it is in reset. ``src_ready`` and ``mesh_ready`` rise at the third edge
after the release, or at the fourth where the release falls within the reset
synchronizer's resolution window of an edge, and a transfer can take place at
the next edge. The window runs from the recovery time of the synchronizer's
first flop (``sg13g2_sdfrbpq_1``) before the clock's arrival at that flop to
its removal time after it, at most 0.40 and 0.03 ns at the slow corner for
slews up to 0.5 ns, and the clock arrives at any register at most 2.45 ns
after its edge at the pin in run K6 (W1K release 1.2) and 2.20 ns in run F2
(release 3.1), at the slow corner. A release at least 3 ns from a
rising edge of ``clk`` is outside that window. In releases 1.0 and 1.1, whose
clock arrives up to 3.17 ns after the edge in run S6, the bound is 4 ns.

Source beats and mesh entries taken before the reset are discarded, and an
output beat that was waiting for ``out_ready`` is dropped. The line buffer and
the mesh store keep their contents, but no row or entry counts as resident.
After the reset the engine starts at global source row 0 and mesh entry 0 and
waits for a strip record, so the rasterizer and the DMA must start again at
the first row and the first entry of a strip.

The ring keeps shifting during a core reset, and ``core_ready`` reads 0. The
effect on an update in transfer is stated in section 5.3.

4.3 Ring reset alone
--------------------

A ring reset alone leaves the core running with its terms and its held record,
and the streams are not affected. The chain, the output flop and ``overrun``
are cleared, so ``ring_out`` reads 0. ``ring_shift`` and ``ring_update`` are
ignored while ``ring_rst_n`` is asserted and for two ``ring_clk`` edges after
its release, or three where the release falls close to an edge. The effect on
an update in transfer is stated in section 5.3.

4.4 Both resets
---------------

Both resets may be asserted together or overlapping, and released in either
order. Each part of the engine then behaves as under its own reset, and the
crossing starts clean. After the later release the chain reads 0,
``taken_count`` reads 0 and no update is pending.

4.5 Status after a reset
------------------------

The status field is valid at every capture from the sixth ``ring_clk`` edge
after the release of ``ring_rst_n``, and from the fourth ``ring_clk`` edge
after the release of ``rst_n``, once the synchronizers have settled. After a
core reset ``core_ready`` reads 1, and the sticky bits of the ``clk`` domain
and ``taken_count`` read 0. After a ring reset ``pending`` and ``overrun`` read
0.

5. Shared resources
===================

5.1 Line-buffer banks
---------------------

Global row ``s`` is stored in slot ``s mod 16``, in the banks of parity
``s[0]``, with the low word of each beat (pixels 0 to 3) in the ``lo`` bank and
the high word in the ``hi`` bank, at address ``{s[3:1], beat[5:0]}``. The strip
writer writes through port A of each bank and the fetch controller reads
through port B. The macro has no conflict handling, so a write and a read must
never meet on one address. Different addresses of one bank may be written and
read in the same cycle. Two rules keep the writer and the reader apart.

The writer may write row ``s`` unless ``(s - R) mod 2^16`` lies in the range 16
to 32767, where ``R`` is the retire row that the fetch controller publishes
(the block specification, section 2.3). Slot ``s mod 16`` then belongs to a row
below ``R``, which no group reads again. A retire row above the writer's row
does not hold the writer back, because the rows below ``R`` are never read,
for example where a strip's first output row starts more than 16 rows into the
strip. The fetch controller publishes a group's retire row only when no read of
an earlier group is waiting to issue. Each such read then reaches the SRAM no
later than the edge at which the published row changes, and the writer samples
that row one edge later.

The writer counts completed rows in ``rows_done``. A row counts as complete
from the edge at which its last beat enters the transport registers at the
banks, and the SRAM writes that beat at the next edge. The fetch controller
reads row ``s`` only when ``rows_done - s``, taken as a signed 16-bit
difference, is above 0, and that read reaches the SRAM after the last write of
the row.

The writer and the reader therefore never meet on one address, and no order
between them needs to be defined.

5.2 Mesh store
--------------

The DMA port writes entry ``e`` at address ``e mod 256`` of the single-port
mesh store, at most one entry a cycle. Entry ``e`` may be written only while
``e`` minus the generator's mesh retire entry, taken as a signed 16-bit
difference, is below 256. The retire entry is the first entry of the lowest
mesh row that the generator still needs, and it moves to the next strip's first
entry once the generator has read the last control points that a strip uses.
The difference is signed because the retire entry can then lie above entries
of the strip that the DMA has not yet written. The generator reads an entry
only after it has been written.

In a cycle in which the generator reads and the DMA port writes, the
generator's read goes first and the write waits a cycle. The two never address
one entry in the same cycle, so the order is free and the result is the same
either way. ``mesh_ready`` falls when the entries waiting at the port fill its
input register of two entries.

5.3 Configuration record
------------------------

The shadow, the request and the held record are shared between the ring and the
core. A request is copied into the held record only while the held record is
empty, that is once every unit has adopted the record before it (section 3.4).
The core then toggles the acknowledge, and the copy is made three ``clk`` cycles
later. ``pending`` reads 1 from the update edge until the acknowledge has
reached the ring. The shadow is written only while no update is pending and is
read by the core only while one is, so the ring never changes the shadow during
a copy. Records therefore reach the units in the order in which they were sent,
and an update never changes terms that a unit is using.

The outcome of an update edge in each state is given in the following table.

============================================ ================================================================
State at the update edge                     Outcome
============================================ ================================================================
No update pending, both resets released      Shadow loaded, request sent, ``pending`` rises. The record is
                                             copied once the held record is empty, and ``taken_count``
                                             advances by one at the copy.
Update pending                               Ignored. ``overrun`` is set, and the pending record is kept.
Core reset asserted, or released less than   Ignored. ``overrun`` stays clear, ``pending`` stays 0 and
three ``ring_clk`` edges before              ``taken_count`` does not advance.
Ring reset asserted, or released less than   Ignored.
three ``ring_clk`` edges before
============================================ ================================================================

An update at the first or second rising edge of ``ring_clk`` after the
release of ``rst_n`` or ``ring_rst_n``, after the later release where both
were asserted, is therefore ignored, and one at the third edge is taken. Where
the release falls within the synchronizer's resolution window of a rising edge
of ``ring_clk``, the update at the third edge can also be ignored. A release at
least 15 ns from a rising edge of ``ring_clk`` is outside that window. After a
ring reset the chain holds zeros, so an update taken then copies an all-zero
record, which advances ``taken_count`` and, with no strip active, sets
``sequence_error``.

A reset during a transfer ends it with the whole record copied or with none of
it. A core reset cancels a pending update, empties the held record and clears
``taken_count``, and the ring sees ``pending`` fall. The chain and the shadow
keep their values, so the host can repeat the update by raising ``ring_update``
alone. A ring reset cancels a pending update unless the core has already
started to copy it, in which case the copy is completed whole. ``pending`` falls
in both cases. The host tells the two apart by ``taken_count``, which has
advanced by one if the record was copied, and sends the record again if it has
not. Both resets together cancel the update and leave ``taken_count`` at 0.

``ring_update`` should be low at the last ``ring_clk`` edge before a reset
assertion and at the first edge after it, because the shadow has no reset and
could take the chain's value while the chain is being cleared.

6. W1K derivative
=================

The W1K derivative, ``moura_pse_w1k``, takes source strips up to 1024 pixels
wide. It has release 2.1's ports, streams, status field, resets and rules,
with the changes of this section. The block specification, section 8, gives
its implementation.

6.1 Source width
----------------

``src_width`` is a multiple of 8 from 8 to 1024, so a source row is 1 to 128
beats. Positions keep the u10.14 format of section 2.2, and the clamp of the
block specification, section 2.2, reaches ``1023 << 14``. The output width
(up to 1024 pixels) is unchanged.

6.2 Record and chain
--------------------

``src_beats_m1`` is 7 bits wide, so the record is 164 bits and the chain 172
bits. Chain bits 171:8 hold the record and bits 7:0 the status field of
section 3.5, which is unchanged. The fields above ``src_beats_m1`` move up by
one bit, as the following table gives.

========== ======= ================= ========== =======================================================
Bits       Width   Field             Format     Meaning
========== ======= ================= ========== =======================================================
8          1       ``new_strip``                1 starts a new strip, 0 gives the next area of the strip
15:9       7       ``src_beats_m1``  unsigned   Source row length in beats, minus 1
25:16      10      ``src_rows_m1``   unsigned   Source rows of the strip, minus 1
33:26      8       ``out_groups_m1`` unsigned   Groups per output row, minus 1
43:34      10      ``out_rows_m1``   unsigned   Output rows of the strip, minus 1
49:44      6       ``mesh_pitch``    unsigned   Points per mesh row, 2 to 63
59:50      10      ``area_rows_m1``  unsigned   Output rows of the area, minus 1
83:60      24      ``x0``            u10.14     Source x of the area's first row at output pixel 0
107:84     24      ``y0``            u10.14     Source y of the area's first row at output pixel 0
123:108    16      ``dxdx``          u2.14      Source x step per output pixel, at most 2.0
139:124    16      ``dxdy``          s2.14      Source x step per output row
155:140    16      ``dydx``          s2.14      Source y step per output pixel
171:156    16      ``dydy``          u2.14      Source y step per output row
========== ======= ================= ========== =======================================================

Bits 59:8 hold the strip terms and ``new_strip``, and bits 171:50 the area
terms. Each engine adds 173 stages to the ring, the chain and the output flop.
A frame through ``n`` engines is ``173 * n`` shift edges long, with one slot
for each engine of one bit for the output flop followed by chain bits 171 to
0. A ring of four derivatives has 692 stages, and a frame takes 34.6 us at
20 MHz. The derivative's record is not release 2.1's, so a host must never
mix the two layouts in one ring without a slot of the right length for each
engine.

6.3 Line-buffer banks
---------------------

Each bank holds 1024 words. Global row ``s`` is stored in slot ``s mod 16``,
in the banks of parity ``s[0]``, with the low word of each beat in the ``lo``
bank and the high word in the ``hi`` bank, at address ``{s[3:1], beat[6:0]}``.
The writer limit and the ``rows_done`` rules of section 5.1 are unchanged.
