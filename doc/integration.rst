.. ============================================================================
.. integration.rst  Notes for the chip integrator
.. ============================================================================

===========================
Moura-PSE integration notes
===========================

1. Block
========

Moura-PSE is one of four identical engines on the data-path chip, one for each
exposure head. Each engine is the hardened level ``moura_pse``, placed between
the rasterizer on its south side and the modulator data formatter on its north
side. The die is 3,312.96 x 756.00 um, with the core at 10.08 um (x) and
11.34 um (y) inside it. Its outline and main sizes are derived in the block
specification, section 6. Its behaviour at the ports is given in the interface
specification.

The measured figures in these notes come from the final database of run S6, a
whole ``make signoff`` build from a clean checkout of commit 8ae4fff, unless a
figure names another run. The pin and supply figures were read by
``make pin-report`` from the database of run S4 and read again, unchanged,
from that of S6. The insertion delays are those of the flow's clock report on
the extracted parasitics of S6.

Release 1.1 is release 1.0 with ECO 1, which replaces the scan enable's
repeater chains with a buffer tree and times ``scan_en`` in shift mode
(sections 8.1 and 8.2). Its pins, outline, supply straps, clock tree and
functional port budgets are those of release 1.0. Its figures come from run
C1, ECO 1 on the database of S6, whose final database run S7b rebuilt byte
for byte from a clean checkout.

2. Clocks
=========

The block has two clocks, which are asynchronous to each other in every mode.
The only path between them is the configuration crossing, and its
synchronizers are inside the block. The clocks are given in the following
table.

============ ===================== ========== =================================================
Clock        Functional            Shift      Source
============ ===================== ========== =================================================
``clk``      117.5 MHz (8.51 ns)   20 MHz     Core clock of the data path
``ring_clk`` 20 MHz (50 ns)        20 MHz     Configuration ring clock, common to the four
                                              engines and the ring host
============ ===================== ========== =================================================

The three streams are synchronous to ``clk``. The rasterizer, the formatter
and the DMA side of the mesh port must therefore run on the same clock, and
the chip times each interface with the block's Liberty views, which carry its
clock insertion delay. The insertion delay from each clock pin to the block's
registers, measured on the extracted layout, is given in the following table.
The chip's clock tree should reach its own interface flops near the mean.

============ ========== ================ ============== ==============
Clock        Corner     Least            Mean           Most
============ ========== ================ ============== ==============
``clk``      slow       2.532 ns         2.864 ns       3.171 ns
``clk``      typical    1.590 ns         1.795 ns       1.982 ns
``clk``      fast       1.034 ns         1.179 ns       1.306 ns
``ring_clk`` slow       1.254 ns         1.341 ns       1.421 ns
``ring_clk`` typical    0.786 ns         0.846 ns       0.896 ns
``ring_clk`` fast       0.522 ns         0.554 ns       0.588 ns
============ ========== ================ ============== ==============

3. Resets
=========

Both resets are asynchronous and active low. Each is released inside the block
through its own synchronizers, so the chip need not align a release with
either clock. The clock of a domain must run for its release to take effect.
The minimum lengths of the interface specification, section 4.1, are given in
the following table.

=============== ============================ =====================================================
Reset           Minimum length               Status valid at the ring (interface specification 4.5)
=============== ============================ =====================================================
``rst_n``       4 ``clk`` cycles             From the fourth ``ring_clk`` edge after the release
``ring_rst_n``  4 ``ring_clk`` cycles (200   From the sixth ``ring_clk`` edge after the release
                ns)
=============== ============================ =====================================================

At power-up the resets are applied in the following order:

1. Assert ``rst_n`` and ``ring_rst_n``.
2. Run ``clk`` and ``ring_clk`` and hold both resets for at least their
   minimum lengths.
3. Release the two resets, in either order.
4. Once the status field is valid, the ring host reads ``core_ready`` in every
   engine, shifts the first frame and sends the strip records.

The rasterizer and the DMA may start before the records arrive. After a core
reset in operation they must start again at the first row and the first entry
of a strip, which is simplest when their stream state is reset with ``rst_n``.

In shift mode ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``ring_rst_n`` drive the flops directly and must be held high while the chains
shift.

4. Configuration ring
=====================

The four engines form one ring of 688 stages. The host drives ``ring_in`` of
engine 0, the ``ring_out`` of each engine drives ``ring_in`` of the next, and
the ``ring_out`` of engine 3 returns to the host. The frame and the update
sequence of the host are given in the interface specification, section 3.6.

``ring_shift`` must reach the four engines at the same ``ring_clk`` edge,
because the ring shifts as one register. ``ring_update`` may be common to the
four engines or separate for each. A common ``ring_update`` delivers one record
to every engine at each update, and no record leaves an engine unchanged. A
host that must update one engine alone therefore needs separate update lines.

Each hop from ``ring_out`` to the next ``ring_in`` is a register-to-register
path on ``ring_clk`` between two engines. The chip times it, setup and hold,
with the engines' Liberty views and its own skew of ``ring_clk``.

5. Pins
=======

The source stream is on the south long edge, facing the rasterizer, and the
output stream on the north long edge, facing the formatter. The mesh port and
the ring are on the west short edge, towards the DMA, and the scan and test
pins on the east edge. Every signal pin is a 0.20 x 0.80 um shape at the die
edge, on a routing track (0.48 um on Metal2 and 0.42 um on Metal3). The pins
are given in the following table, by edge and in order of position. A
position is the pin centre from the block origin at the lower left corner, in
x on the south and north edges and in y on the west and east edges. A bus
range lists its bits in the order of the positions.

====== ====== ==================== ====== ============ ============ ========
Edge   Layer  Pins                 Count  From, um     To, um       Pitch
====== ====== ==================== ====== ============ ============ ========
South  Metal2 ``src_data[0:31]``   32     1,591.68     1,651.20     1.92
South  Metal2 ``src_valid``        1      1,653.12
South  Metal2 ``clk``              1      1,655.04
South  Metal2 ``rst_n``            1      1,656.96
South  Metal2 ``src_ready``        1      1,658.88
South  Metal2 ``src_data[32:63]``  32     1,660.80     1,720.32     1.92
North  Metal2 ``out_data[0:31]``   32     1,594.08     1,653.60     1.92
North  Metal2 ``out_valid``        1      1,655.52
North  Metal2 ``out_ready``        1      1,657.44
North  Metal2 ``out_data[32:63]``  32     1,659.36     1,718.88     1.92
West   Metal3 ``ring_out``         1      395.64
West   Metal3 ``ring_update``      1      397.32
West   Metal3 ``ring_shift``       1      399.00
West   Metal3 ``ring_in``          1      400.68
West   Metal3 ``ring_rst_n``       1      402.36
West   Metal3 ``ring_clk``         1      404.04
West   Metal3 ``mesh_ready``       1      405.72
West   Metal3 ``mesh_valid``       1      407.40
West   Metal3 ``mesh_data[0:31]``  32     409.08       461.16       1.68
East   Metal3 ``test_mode``        1      478.80
East   Metal3 ``scan_en``          1      480.48
East   Metal3 ``scan_out[8:0]``    9      482.16       495.60       1.68
East   Metal3 ``scan_in[8:0]``     9      497.28       510.72       1.68
====== ====== ==================== ====== ============ ============ ========

The south pins lie in the centre channel between the ``lo`` and ``hi`` banks,
and the north pins are centred on the edge above them. The west pins lie
between the bank row and the mesh store, and the east pins at the same height.
Every pin is on the edge that the floorplan plans for it.

6. Power
========

The block has one supply domain with the nets ``VDD`` and ``VSS``. The macros'
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are connected to them inside the
block. The supply pins are the vertical TopMetal1 straps of the block's grid,
which run the full height of the die, from y = 0 to 756.00 um. The block uses
no layer above TopMetal1, and TopMetal2 over the block belongs to the chip
grid. The straps are given in the following table, with positions of the strap
centres from the block origin.

======= ======= ========= ========== ================ ================
Net     Straps  Width     Pitch      First centre     Last centre
======= ======= ========= ========== ================ ================
``VSS`` 44      2.20 um   75.60 um   23.68 um         3,274.48 um
``VDD`` 43      2.20 um   75.60 um   61.48 um         3,236.68 um
======= ======= ========= ========== ================ ================

``VSS`` and ``VDD`` therefore alternate every 37.80 um. The first ``VSS``
strap lies 13.60 um inside the core edge, which is the grid's strap offset.
Every strap carries a pin shape of its net. The chip's TopMetal2 straps run
east to west across the block and land on the TopMetal1 straps with vias where
they cross them, and every TopMetal1 strap must be crossed by at least one
chip strap of its net near its south end and one near its north end.

The specification's limit of 3% static drop per rail covers the whole path
from the chip's supply to the cells, so the block and the chip grid share it.
The block's share consists of two parts. The first is the drop of its own
grid below the TopMetal1 straps, which the sign-off IR check of run S6
measured on the workload's activity (35.3 mW) as 0.071% (0.85 mV), with every
TopMetal1 pin shape held at the ideal supply. The second is the drop along a
strap between the chip's crossings, which that check leaves out. A strap of
756 um and 2.2 um at 0.021 ohm a square has 7.2 ohm from end to end. Fed at
its two ends only, it drops I x 7.2 / 8 ohm at its middle for a current I
spread along it, which at the workload's power, shared by the 43 ``VDD``
straps, is 0.68 mA and 0.62 mV, or 0.05%. The block therefore takes 0.5% of
the 3% on each rail, which covers both parts at up to four times the
workload's power, and the chip grid has the remaining 2.5% up to the block's
straps. Sign-off holds the block to the whole 3% on its own, because it
cannot see the chip grid, so the 0.5% share is not checked by it.

7. Port timing budgets
======================

An external delay is the part of the clock period that the chip uses outside
the block. It counts from the mean arrival of the clock edge at the block's
registers, that is from the clock pin plus the mean insertion delay of
section 2, and not from the clock pin itself. The minimum external delay is
0 ns. Inputs are driven as by ``sg13g2_buf_4``, and every output drives 20 fF.
The block is timed with 0.26 ns of setup uncertainty, 50 ps of hold
uncertainty and 5% on-chip variation. The functional-mode external delays are
given in the following table.

============================================== ============ ===================
Ports                                          Clock        External delay
============================================== ============ ===================
``src_data``, ``src_valid``, ``src_ready``     ``clk``      3.8 ns
``out_data``, ``out_valid``, ``out_ready``     ``clk``      3.4 ns
``mesh_data``, ``mesh_valid``, ``mesh_ready``  ``clk``      4.6 ns
``ring_in``, ``ring_shift``, ``ring_update``,  ``ring_clk`` 20 ns
``ring_out``
``scan_in[7:0]``, ``scan_out[7:0]``            ``clk``      40% of the period
                                                            (3.404 ns)
``scan_in[8]``, ``scan_out[8]``                ``ring_clk`` 40% of the period
                                                            (20 ns)
============================================== ============ ===================

In shift mode every port has 40% of its clock's period, 20 ns at 50 ns.
``test_mode`` is held constant within each mode. Release 1.0 holds
``scan_en`` constant too. Release 1.1 times ``scan_en`` in shift mode with the
same 20 ns against both clocks, so that the change between shift and capture
is timed (section 8.2).

The chip must give the block the following at each port:

- At an input, the chip's path from the clock edge at the block's registers
  to the pin takes at most the external delay, so that the data is stable by
  then, and at least 0 ns, so that it does not change before that edge.
- An output is valid at the pin by the period less its external delay and the
  setup uncertainty, counted from the clock edge at the block's registers, and
  changes no earlier than that edge. The chip's wire from the pin and the setup
  of its capturing flop take at most the external delay, and the capturing
  flop's hold requirement less the wire delay must not exceed 0 ns.

The block's own share of each period is derived in the block specification,
section 5. ``rst_n`` and ``ring_rst_n`` are asynchronous, and inside the block
each reaches every flop that it clears within one period of that flop's clock.

8. Scan
=======

Scan is full. Every flop is replaced by a mux-D scan flop after synthesis, and
the chains are stitched after global placement. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 20 MHz. ``scan_en`` also opens
every clock gate. No chain mixes clocks, so none needs a lockup latch. The
chains of run S6, as stitched, are given in the following table.

====== ============ ======= ================ ================
Chain  Clock        Flops   Input            Output
====== ============ ======= ================ ================
0      ``clk``      818     ``scan_in[0]``   ``scan_out[0]``
1      ``clk``      817     ``scan_in[1]``   ``scan_out[1]``
2      ``clk``      818     ``scan_in[2]``   ``scan_out[2]``
3      ``clk``      819     ``scan_in[3]``   ``scan_out[3]``
4      ``clk``      815     ``scan_in[4]``   ``scan_out[4]``
5      ``clk``      818     ``scan_in[5]``   ``scan_out[5]``
6      ``clk``      817     ``scan_in[6]``   ``scan_out[6]``
7      ``clk``      817     ``scan_in[7]``   ``scan_out[7]``
8      ``ring_clk`` 355     ``scan_in[8]``   ``scan_out[8]``
====== ============ ======= ================ ================

The chains hold 6,894 flops. A load of the longest chain takes 819 shift
cycles, or 40.95 us at 20 MHz. The SRAM macros are in no chain.

8.1 Scan enable tree
--------------------

``scan_en`` drives 7,029 loads: the SCE pins of the 6,894 scan flops and of
the 135 clock gates. In release 1.0 it reaches them through the placement's
repeater chains, whose delay no check measures. Release 1.1 replaces those
chains with a buffer tree, built by ECO 1 on release 1.0's final database.
Its root is an ``sg13g2_buf_16`` beside the ``scan_en`` pin on the east edge,
and five levels of buffers reach every load, each buffer driving at most
eight pins. The levels are given in the following table.

======= ==================== ========= =================================
Level   Cell                 Buffers   Longest net, half-perimeter
======= ==================== ========= =================================
Root    ``sg13g2_buf_16``    1         2,461 um
4       ``sg13g2_buf_16``    2         1,752 um
3       ``sg13g2_buf_8``     14        688 um
2       ``sg13g2_buf_4``     110       311 um
1       ``sg13g2_buf_2``     879       231 um
======= ==================== ========= =================================

The insertion delay from the pin to the loads, measured by the project's
scan enable report on the extracted layout of run C1, is given in the
following table with the worst slew at a load. Every load's slew is within
the cells' limit of 2.507 ns. Release 1.0's chains took up to 36.418 ns at
the slow corner.

========== ============== ============== ==============
Corner     Least          Most           Worst slew
========== ============== ============== ==============
slow       1.348 ns       1.583 ns       0.245 ns
typical    0.881 ns       1.052 ns       0.161 ns
fast       0.577 ns       0.696 ns       0.101 ns
========== ============== ============== ==============

8.2 Scan enable timing
----------------------

In release 1.1 ``scan_en`` has an external delay of 20 ns (40% of the 50 ns
shift period) against the mean arrival of each clock, with 0 ns as its
minimum, as for any input in section 7. The chip must therefore change it no
earlier than the clock edge at the block's registers and have it stable at the
pin within 20 ns of that edge, in both directions: into capture after the
last shift edge, and back to shift after the capture edge. The block's own
share then leaves 24.986 ns of setup slack at the slow corner, and at least
0.418 ns of hold slack at its loads at the fast corner, where the tree's
insertion is compared with the clock tree's. The shift-mode Liberty models of
section 9 carry these checks as setup and hold arcs of ``scan_en`` against
``clk`` and ``ring_clk``, together with the ``scan_in`` and ``scan_out`` arcs
at 20 MHz.

9. Hand-off files
=================

Each file is written from the final routed database into
``build/moura_pse/views`` by ``make views``, except the layout, which
``make final`` writes as ``build/moura_pse/final.gds`` and ``make views``
copies beside the others. A view exists only once its target has run, and the
views follow the ECO stage when ``make eco`` or ``make signoff`` builds the
database. The files are given in the following table.

========================================= ===============================================
File                                      Content
========================================= ===============================================
``moura_pse.gds``                         Final layout
``moura_pse.lef``                         Outline, signal pins on Metal2 and Metal3,
                                          supply pins on TopMetal1, obstructions on
                                          Metal1 to TopMetal1
``moura_pse_slow.lib``,                   Timing model of the ports at each corner, with
``moura_pse_typ.lib``,                    ``VDD`` and ``VSS`` as supply pins and the
``moura_pse_fast.lib``                    outline as its area
``moura_pse.v``                           Final netlist with the chains stitched,
                                          filler left out
``moura_pse.pwr.v``                       Final netlist with the supply connections,
                                          filler included
``moura_pse_slow.spef``,                  Extracted parasitics of the final layout, one
``moura_pse_typ.spef``,                   for each corner
``moura_pse_fast.spef``
``moura_pse.func.sdc``,                   Constraints of each mode, as read on the final
``moura_pse.shift.sdc``                   database
========================================= ===============================================

Release 1.1 is written in the same way from the ECO's final database into
``build/moura_pse_eco1/views``. Its files carry the names above, except the
timing models, which it gives for each mode as listed in the following table.
Its ``moura_pse.shift.sdc`` leaves ``scan_en`` free and times it against both
clocks.

========================================= ===============================================
File                                      Content
========================================= ===============================================
``moura_pse_func_slow.lib``,              Timing model of the ports in functional mode
``moura_pse_func_typ.lib``,               at each corner, library named as the file
``moura_pse_func_fast.lib``
``moura_pse_shift_slow.lib``,             Timing model of the ports in shift mode at
``moura_pse_shift_typ.lib``,              20 MHz at each corner, with the setup and hold
``moura_pse_shift_fast.lib``              arcs of ``scan_en`` and ``scan_in`` and the
                                          clock-to-output arcs of ``scan_out``
========================================= ===============================================

``make views`` ends with a read-back check of each release's views, which
fails on a missing port, a pin off its edge or layer, a supply pin off the
TopMetal1 straps, any shape on TopMetal2, a layout stream cut short, a corner
mix-up, a shift model without its scan arcs or a constraint name that matches
nothing. The LEF and the Liberty views are also kept in the repository under
``views/``, those of release 1.1 with the prefix ``moura_pse_1v1``, and the
sign-off configuration of each release compares them with its build.

The corners of the views are given in the following table. The SRAM macros
have no view at -40 C, so the fast corner takes their -55 C view.

========== ============== ====================================================
Corner     Cells          Parasitics
========== ============== ====================================================
Slow       1.08 V, 125 C  Nominal extraction with 12% more capacitance
Typical    1.20 V, 25 C   Nominal extraction
Fast       1.32 V, -40 C  Nominal extraction with 12% less capacitance
========== ============== ====================================================

The constraint views refer the port delays to a register clock pin inside the
block, so they serve to time the block's netlist within the chip's own
timing. With the Liberty views, the chip applies section 7 in its own
constraints.

10. Not covered
===============

The following is not covered by the block's sign-off or by these notes:

- In release 1.0, capture mode is not a timed mode. Only ``func`` and
  ``shift`` are signed off, so a capture cycle is timed only as far as the
  functional mode covers it, and the switching of ``scan_en`` between shift
  and capture is not timed. Its 7,029 loads are reached through buffer chains
  up to 92 deep, whose delay no check measures, because its paths are false in
  the flow and constant at sign-off. With release 1.0 the tester must leave
  ``scan_en`` time to settle before the next clock edge after it changes.
- In release 1.1, capture at the shift frequency is timed, because its shift
  mode leaves ``scan_en`` free at 20 MHz. Capture at the functional frequency
  (at-speed capture at 117.5 MHz) is not timed, nor is ``scan_en`` against the
  8.51 ns period.
- The reset paths through the test-mode bypass are bounded by the
  maximum-delay budgets of section 7 only, in both releases.
- The SRAM macros' BIST ports are tied inactive inside the block, so memory
  test has no access at the block's pins, and the macros are in no chain.
- The IR drop of the chip grid up to the block's TopMetal1 straps is not
  included in the block's figure, nor is the drop along a strap between the
  chip's crossings (section 6).
- The Liberty views of release 1.0 model the functional mode only.
  ``scan_en`` and ``test_mode`` carry no arcs, and the resets only their
  setup arcs from the maximum-delay budgets of section 7, with no removal
  arcs. Shift mode is timed flat from ``moura_pse.v``, the SPEF files and
  ``moura_pse.shift.sdc``. Release 1.1 adds the shift models of section 9,
  and its functional models have the same limits.
- The fast corner's SRAM timing rests on the macros' -55 C view.
