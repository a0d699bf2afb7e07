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
(sections 8.1 and 8.2). Release 1.2 is a full rebuild for lower power with
the same pins and outline, and section 11 gives what changes with it. Its pins, outline, supply straps, clock tree and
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
- In releases 1.1 and 1.2 and the 125 MHz grade, capture at the shift
  frequency is timed, because their shift mode leaves ``scan_en`` free at
  20 MHz. Capture at the functional frequency (at-speed capture at 117.5 MHz,
  or 125 MHz for the grade) is not timed, nor is ``scan_en`` against the
  core period.
- The reset paths through the test-mode bypass are bounded by the
  maximum-delay budgets of section 7 only, in every release.
- The SRAM macros' BIST ports are tied inactive inside the block, so memory
  test has no access at the block's pins, and the macros are in no chain.
- The IR drop of the chip grid up to the block's TopMetal1 straps is not
  included in the block's figure, nor is the drop along a strap between the
  chip's crossings (section 6).
- The Liberty views of release 1.0 model the functional mode only.
  ``scan_en`` and ``test_mode`` carry no arcs, and the resets only their
  setup arcs from the maximum-delay budgets of section 7, with no removal
  arcs. Shift mode is timed flat from ``moura_pse.v``, the SPEF files and
  ``moura_pse.shift.sdc``. Releases 1.1 and 1.2 add the shift models of
  section 9, and their functional models have the same limits.
- The spare cells of release 1.2 and of the grade have been placed and
  checked for reach, but no change has been made with them.
- The fast corner's SRAM timing rests on the macros' -55 C view.

11. Release 1.2
===============

Release 1.2 is a full rebuild of the same RTL for lower power, and the chip
can take it in place of release 1.1. Its pins, pin order, outline and supply
straps are those of release 1.1, which sign-off's frozen check confirms
against release 1.1's final database, and the port budgets, clocks, resets,
modes and scan chains of sections 2 to 8 are unchanged. Its figures come from
run R2, the whole build of release 1.2 at 6 threads, and its sign-off with
``--record``. Run S9 rebuilt R2's final database byte for byte from a clean
checkout. The rest of this section gives what changes for the chip.

11.1 Clock insertion delay
--------------------------

The clock tree is built from the sinks with every register nine cells below
the pin and no delay chains (specification, section 4.6), so the insertion
delay is about 1 ns shorter than in releases 1.0 and 1.1. The chip's tree
must balance its interface flops to the figures of the following table, from
the final stage's clock report on the extracted layout of R2.

============ ========== ============ ============ ============ ==========
Clock        Corner     Least        Mean         Most         Skew
============ ========== ============ ============ ============ ==========
``clk``      slow       1.533 ns     1.875 ns     2.147 ns     0.452 ns
``clk``      typical    0.962 ns     1.172 ns     1.333 ns     0.269 ns
``clk``      fast       0.620 ns     0.743 ns     0.842 ns     0.157 ns
``ring_clk`` slow       0.879 ns     1.057 ns     1.149 ns     0.177 ns
``ring_clk`` typical    0.540 ns     0.653 ns     0.710 ns     0.113 ns
``ring_clk`` fast       0.339 ns     0.409 ns     0.444 ns     0.069 ns
============ ========== ============ ============ ============ ==========

The register clock pins see at most 115 ps of slew at the typical corner,
and the port registers lie within 0.261 ns of the mean arrival. The Liberty
views of release 1.2 carry the new insertion delay in their arcs.

11.2 Power and IR drop
----------------------

On the workload, release 1.2 draws 27.58 mW at the typical corner, of which
5.73 mW is the clock network, against 35.29 and 13.29 mW for release 1.1
(run records power_1v1.rst and power_1v2.rst). The static drop of the
block's own grid is 0.076% (0.91 mV) on the workload, with every TopMetal1
pin shape held at the ideal supply. The share of section 6 is unchanged.

11.3 Scan enable
----------------

The flow of release 1.2 times ``scan_en`` at the shift period and builds its
buffer tree itself, with the levels and bounds of ECO 1, once the clock tree
exists. The tree reaches 7,180 loads, the 7,029 of release 1.1 and the test
enables of the 151 clock gates that the clock tree stage cloned, through
five levels and 1,029 buffers. The chip's timing of ``scan_en`` is that of
section 8.2. The figures of the project's scan enable report on the
extracted layout of R2 are given in the following table.

========== ============== ============== ============== ===========================
Corner     Least          Most           Worst slew     Slack at the SE pins,
                                                        setup and hold
========== ============== ============== ============== ===========================
slow       1.295 ns       1.584 ns       0.254 ns       +26.072 ns, +1.069 ns
typical    0.850 ns       1.062 ns       0.166 ns       +27.474 ns, +0.704 ns
fast       0.561 ns       0.706 ns       0.102 ns       +28.356 ns, +0.464 ns
========== ============== ============== ============== ===========================

11.4 Spare cells
----------------

Release 1.2 holds 75 clusters of spare cells for a metal-only change, in
three rows over the core. Each holds two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one each of ``sg13g2_buf_1``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1`` and ``sg13g2_sdfrbpq_1``, and three
``sg13g2_tielo`` that tie every input low, the flop's clock and reset
included. That is 750 cells and 225 tie cells, 11,975 um2 in all. The gates
and ties are marked dont_touch, and the flops are not, because the clock
tree stage stops on a dont_touch flop. Every standard cell lies within
138.7 um of a cluster's centre, against the target of 150 um. A change must
clear a spare's dont_touch and untie its inputs first. The instances are
named ``spare_NNN_<cell>_<n>``, and the clusters' centres are given in the
following table.

=========== ========= =========  =========== ========= =========  =========== ========= =========
Cluster         x, um     y, um  Cluster         x, um     y, um  Cluster         x, um     y, um
=========== ========= =========  =========== ========= =========  =========== ========= =========
``000``         73.96    130.99  ``025``      1,126.74    375.82  ``050``      2,182.74    621.81
``001``         72.30    375.53  ``026``      1,126.86    618.90  ``051``      2,313.38    247.01
``002``         73.26    614.25  ``027``      1,259.45    241.77  ``052``      2,314.74    372.62
``003``        166.60    130.99  ``028``      1,259.30    375.82  ``053``      2,315.30    620.65
``004``        205.48    376.98  ``029``      1,259.41    619.19  ``054``      2,444.53    246.72
``005``        204.33    614.25  ``030``      1,389.16    246.72  ``055``      2,444.31    375.24
``006``        337.40    246.72  ``031``      1,390.15    375.53  ``056``      2,445.64    622.97
``007``        336.44    376.69  ``032``      1,388.12    620.94  ``057``      2,577.53    247.59
``008``        337.40    614.25  ``033``      1,522.89    373.20  ``058``      2,576.79    376.11
``009``        469.07    242.94  ``034``      1,522.93    622.10  ``059``      2,577.56    621.52
``010``        467.56    373.49  ``035``      1,600.91    128.96  ``060``      2,709.82    244.97
``011``        467.67    622.10  ``036``      1,653.93    128.37  ``061``      2,708.64    374.66
``012``        597.93    242.65  ``037``      1,652.86    376.11  ``062``      2,708.42    618.61
``013``        598.56    377.27  ``038``      1,653.19    621.81  ``063``      2,840.27    242.07
``014``        600.37    621.52  ``039``      1,708.80    132.74  ``064``      2,841.16    378.73
``015``        732.33    247.30  ``040``      1,786.01    376.11  ``065``      2,840.86    620.94
``016``        732.37    376.69  ``041``      1,786.23    623.85  ``066``      2,972.34    247.59
``017``        730.86    621.23  ``042``      1,918.97    247.59  ``067``      2,972.53    374.66
``018``        863.78    246.72  ``043``      1,918.56    375.53  ``068``      2,972.31    621.81
``019``        863.56    374.37  ``044``      1,918.08    627.04  ``069``      3,104.23    377.85
``020``        862.12    621.52  ``045``      2,050.30    242.07  ``070``      3,105.64    620.65
``021``        994.19    246.72  ``046``      2,050.08    379.60  ``071``      3,142.60    130.99
``022``        994.86    379.02  ``047``      2,050.97    623.55  ``072``      3,235.24    130.99
``023``        994.26    622.68  ``048``      2,184.11    247.88  ``073``      3,237.49    376.40
``024``      1,127.00    246.72  ``049``      2,182.45    376.98  ``074``      3,235.57    622.10
=========== ========= =========  =========== ========= =========  =========== ========= =========

Constant inputs share their tie cells, at most eight loads within 30 um of
each, so the block holds 809 tie cells in place of 5,135.

11.5 Views
----------

The views of release 1.2 are written by ``make views`` into
``build/moura_pse_1v2/views``, the same set as release 1.1's, with Liberty of
both modes at each corner. Its LEF and Liberty files are committed under
``views/`` with the prefix ``moura_pse_1v2``, and its sign-off configuration
compares them with its build.

12. The 125 MHz speed grade (release 2.0)
=========================================

The grade is release 1.2's block, with the same RTL and netlist, rebuilt
for a core clock of 125 MHz (8.0 ns). The chip can take it in place of
release 1.2: its pins, pin order, outline and supply straps are release
1.2's, which sign-off's frozen check confirms against release 1.2's final
database. Resets, modes, scan chains, the ring and the shift and ring clocks
at 50 ns are unchanged. Its figures come from run G2, the grade's whole
build at 6 threads, and its sign-off with ``--record`` (the run record of the
125 MHz speed grade). The rest of this section gives what changes for the
chip against section 11.

12.1 Period and port timing
---------------------------

``clk`` runs at 8.0 ns. The external delays of section 7 keep their values in
ns: 3.8 ns for the source stream, 3.4 ns for the output stream, 4.6 ns for
the mesh port and 20 ns for the ring, counted as there from the mean clock
arrival at the block's registers. Only the ports timed at 40% of the period
change with it: ``scan_in[7:0]`` and ``scan_out[7:0]`` get 3.2 ns in
functional mode, in place of 3.404 ns. The block's share of each budget is
therefore 0.51 ns smaller than at 8.51 ns, and it is met with the slack of
the following table, at the slow corner for setup and at the fast corner
for hold, from ``scripts/report_path_classes.sh`` on G2's final database
(worst path from the inputs and to the outputs of each interface).

=============================== ============ ============ ============ ============
Interface                       Input setup  Output setup Input hold   Output hold
=============================== ============ ============ ============ ============
Source (``src_*``)              +1.598 ns    +2.984 ns    +0.170 ns    +0.232 ns
Output (``out_*``)              +0.555 ns    +3.431 ns    +0.239 ns    +0.165 ns
Mesh (``mesh_*``)               +1.413 ns    +2.442 ns    +0.149 ns    +0.184 ns
Ring (``ring_*``), ``ring_clk`` +6.892 ns    +28.993 ns   +0.187 ns    +0.187 ns
Scan (``scan_*``), functional   +3.281 ns    +3.616 ns    +0.027 ns    +0.179 ns
=============================== ============ ============ ============ ============

The chip's own paths at each port must meet section 7 with the same external
delays. The hold figures assume the chip's minimum external delay of 0 ns.

12.2 Clock insertion delay
--------------------------

The tree is built by release 1.2's stage on the grade's placement. The chip's
tree must balance its interface flops to the figures of the following table,
from the final stage's clock report on the extracted layout of G2.

============ ========== ============ ============ ============ ==========
Clock        Corner     Least        Mean         Most         Skew
============ ========== ============ ============ ============ ==========
``clk``      slow       1.454 ns     1.804 ns     2.130 ns     0.524 ns
``clk``      typical    0.906 ns     1.124 ns     1.324 ns     0.323 ns
``clk``      fast       0.578 ns     0.710 ns     0.827 ns     0.188 ns
``ring_clk`` slow       0.917 ns     1.061 ns     1.148 ns     0.135 ns
``ring_clk`` typical    0.561 ns     0.655 ns     0.709 ns     0.088 ns
``ring_clk`` fast       0.346 ns     0.407 ns     0.439 ns     0.057 ns
============ ========== ============ ============ ============ ==========

The mean ``clk`` insertion is 71 ps shorter than release 1.2's at the slow
corner, and the skew 72 ps larger. The register clock pins see at most
112 ps of slew at the typical corner, and the port registers lie within
0.274 ns of the mean arrival.

12.3 Power and IR drop
----------------------

On the workload with ``clk`` at 8.0 ns, the grade draws 28.91 mW at the
typical corner, of which 6.07 mW is the clock network, against 27.58 and
5.73 mW for release 1.2 at 8.51 ns. The chip's power budget of 32.0 mW for
the block holds. The static drop of the block's own grid is 0.110%
(1.33 mV) on the workload, with every TopMetal1 pin shape held at the ideal
supply; the share of section 6 is unchanged.

12.4 Scan enable and spare cells
--------------------------------

The scan enable is built and timed as in section 11.3. The project's scan
enable report on G2's extracted layout gives an insertion of at most
1.768 ns at the slow corner and +0.513 ns of hold at the SE pins at the fast
corner. The 75 spare cell clusters follow section 11.4's rule and mix, but
the grade's placement moved 617 of their 975 cells, so the cluster centres of
section 11.4 are release 1.2's; every standard cell of the grade lies within
139.5 um of a cluster's centre. The grade holds 803 tie cells.

12.5 Views
----------

The grade's views are written by ``make views`` into
``build/moura_pse_125/views``, the same set as release 1.2's, with the
functional Liberty timed at 8.0 ns. Its LEF and Liberty files are committed
under ``views/`` with the prefix ``moura_pse_125``, and its sign-off
configuration compares them with its build. The read-back check and its
selftest (``make FLOW_RELEASE=125 views-selftest``, 20 damaged copies, each
refused) pass on the grade's views.

13. Release 2.1 (ECO 2)
=======================

Release 2.1 is release 2.0 with one functional change, built as a
metal-only ECO on release 2.0's final database. Every cell, its place and
orientation, the filler, the clock tree, the pins and the outline are
release 2.0's, which sign-off's frozen check confirms (``base_layers``,
``clock_tree``, ``pins``, ``pin_order``, ``outline``, ``ports``). The LEF
abstract is byte for byte release 2.0's. The chip can therefore take
release 2.1 in place of release 2.0 with new metal masks only. Its figures
come from run E2 and its sign-off with ``--record`` (run record of ECO 2).

13.1 Status rule
----------------

From release 2.1, ``range_error`` is also set when the first group of an
output row lies on or past the strip's last column, which draws the whole
row from that column (block specification, section 2.2; interface
specification, section 3.5). A later group that reaches the right edge
still sets nothing. Host software that treats ``range_error`` as a
configuration fault sees it for such rows from release 2.1 on, and a
configuration that starts rows past the strip on purpose now reports them.

13.2 Changed masks
------------------

The masks that change against release 2.0 are those of the following list,
from ``scripts/compare_masks.py`` on the two GDS streams. No base layer
changes, and TopVia1 and TopMetal1 are unchanged.

=============== ======== =========================================
Layer           GDS      XOR area against release 2.0, um2
=============== ======== =========================================
Metal1          8/0      0.39
Via1            19/0     2.38
Metal2          10/0     282.65
Via2            29/0     7.87
Metal3          30/0     365.44
Via3            49/0     0.87
Metal4          50/0     228.84
Via4            66/0     0.07
Metal5          67/0     0.25
=============== ======== =========================================

13.3 Port timing and hold
-------------------------

The change touches no port path. ``scripts/report_path_classes.sh`` on
release 2.1's final database gives the port slack of section 12.1 to within
1 ps: the smallest is +0.555 ns at the output stream's input (``out_ready``)
for setup, and +0.027 ns at the scan inputs for hold at the fast corner
(release 2.0: +0.027 ns in the same report). Clock insertion and skew are
those of section 12.2 to within 2 ps.

13.4 Power at 125 MHz
---------------------

On the workload with ``clk`` at 8.0 ns, release 2.1 draws 28.91 mW at the
typical corner, of which 6.07 mW is the clock network, as release 2.0 does
(28.91 and 6.07 mW; the 23 gates add 5 uW). The static drop of the block's
own grid is 0.110% (1.33 mV), as in release 2.0.

13.5 Spare cells
----------------

The change uses 23 spare gates in clusters ``spare_019``, ``spare_020``,
``spare_022`` and ``spare_023``, and one tie of ``spare_020`` lost its loads
and has its output open. The remaining gates keep their ties. Every
standard cell lies within 139.5 um of a cluster's centre, but for
``nor2_1``, ``mux2_1`` and ``a21oi_1`` the nearest unused gate can now be
up to 230 um away in the coordinate generator's area.

13.6 Views
----------

``make views`` writes release 2.1's views into ``build/moura_pse_eco2/views``,
the same set as release 2.0's. Its LEF and Liberty files are committed under
``views/`` with the prefix ``moura_pse_2v1``. The LEF equals release 2.0's;
the Liberty values differ from release 2.0's by at most 1.1 ps. The
read-back check and its selftest
(``make FLOW_RELEASE=125 views-selftest SELFTEST_BUILD=build/moura_pse_eco2``)
pass on release 2.1's views.

13.7 Short strips back to back
------------------------------

This holds for releases 2.0 and 2.1 alike. The core takes the next strip's
record only when the strip before it has started, so a host has one strip's
time to deliver the record after that. A host that reads ``pending`` once
per frame (8.6 us for one engine at 20 MHz) can lose up to a frame. With
``clk`` at 8.0 ns the bench's host delivered the third record of its
``multistrip`` case as the 5.4 us strip before it ended, and that strip
waited 1,035 cycles for a fill (specification, section 7.3). Whether a
strip shorter than a frame is fed in time depends on where the host's reads
fall, so a host that sends such strips back to back should read the status
more often than once per frame. No shorter bound was derived.


14. Release 3.0 (the 65% outline)
=================================

Release 3.0 is release 2.1's function and netlist, byte for byte, built
again in a smaller outline for a chip slot of its own (block specification,
section 6.6). It is not a drop-in for release 2.1: the outline and the pin
positions change. The ports, their edges and their order on each edge, the
clocks at 8.0 ns and 50 ns, the modes, the scan chains, the port budgets,
the layers and the power goals are release 2.1's; sign-off's frozen check
confirms the ports and their order against release 2.0's final database,
whose ports release 2.1 keeps. Its figures come from run F1 and its
sign-off with ``--record`` (run record of release 3.0). The function,
status rule and bench behaviour are those of section 13.

14.1 Outline and pins
---------------------

The die is 2,965.44 x 676.62 um (2,006,476 um2), against 3,312.96 x
756.00 um, with the core at (10.08, 11.34) um as before. The banks keep
their row along the south edge with the source channel between the even
banks, now 143.04 um wide, and the mesh store the north-west corner. The pin
positions, as pin centres from the die's lower left corner, are given in the
following table; the order within each group is that of section 5.

======================= ============== ====================== ============
Group                   Edge           Span                   Pitch
======================= ============== ====================== ============
``src_*``, ``clk``,     South          1,434.24 to 1,530.72   1.44 um
``rst_n``
``out_*``               North          1,420.32 to 1,545.12   1.92 um
``mesh_*``, ``ring_*``  West           355.74 to 421.26       1.68 um
``scan_*``,             East           438.90 to 470.82       1.68 um
``test_mode``
======================= ============== ====================== ============

The south pins stand at three Metal2 tracks in place of four. The
TopMetal1 supply straps keep their width, pitch and offset from the core
(39 of each supply, the first VSS strap 13.60 um from the core edge).

14.2 Port timing and hold
-------------------------

The external delays of section 12.1 hold unchanged. The block meets them
with the slack of the following table, from ``scripts/report_path_classes.sh``
on F1's final database (worst path from the inputs and to the outputs of
each interface; slow corner for setup, fast corner for hold).

=============================== ============ ============ ============ ============
Interface                       Input setup  Output setup Input hold   Output hold
=============================== ============ ============ ============ ============
Source (``src_*``)              +0.583 ns    +3.117 ns    +0.076 ns    +0.225 ns
Output (``out_*``)              +0.182 ns    +3.428 ns    +0.248 ns    +0.169 ns
Mesh (``mesh_*``)               +1.529 ns    +2.350 ns    +0.114 ns    +0.208 ns
Ring (``ring_*``), ``ring_clk`` +6.829 ns    +28.990 ns   +0.221 ns    +0.175 ns
Scan (``scan_*``), functional   +3.199 ns    +3.585 ns    +0.046 ns    +0.174 ns
=============================== ============ ============ ============ ============

Against release 2.1, the source inputs lose about 1.0 ns of their margin
(+0.583 against +1.598 ns) and ``out_ready`` about 0.37 ns (+0.182 against
+0.555 ns, now the block's worst setup path, into an output entry's clock
gate). Both are met within the block's share; a chip that used the old
margins for its own paths must not.

14.3 Clock insertion delay
--------------------------

The tree is built again by the same stage for the outline. The chip's tree
must balance its interface flops to the figures of the following table, from
the clock report on F1's extracted layout.

============ ========== ============ ============ ============ ==========
Clock        Corner     Least        Mean         Most         Skew
============ ========== ============ ============ ============ ==========
``clk``      slow       1.564 ns     1.857 ns     2.182 ns     0.453 ns
``clk``      typical    0.971 ns     1.158 ns     1.362 ns     0.289 ns
``clk``      fast       0.616 ns     0.733 ns     0.854 ns     0.172 ns
``ring_clk`` slow       0.812 ns     1.002 ns     1.084 ns     0.187 ns
``ring_clk`` typical    0.496 ns     0.621 ns     0.675 ns     0.126 ns
``ring_clk`` fast       0.311 ns     0.390 ns     0.426 ns     0.082 ns
============ ========== ============ ============ ============ ==========

The mean ``clk`` insertion is 53 ps longer than release 2.1's at the slow
corner and the skew 71 ps smaller.

14.4 Power and IR drop
----------------------

On the workload with ``clk`` at 8.0 ns, release 3.0 draws 28.50 mW at the
typical corner, of which 5.74 mW is the clock network, against 28.91 and
6.07 mW for release 2.1: the shorter wires take 0.41 mW off, 0.34 mW of it in
the clock tree. The static drop of the block's own grid is 0.059% (0.71 mV)
on the workload, with every TopMetal1 pin shape held at the ideal supply,
against 0.110% (1.33 mV); the share of section 6 is unchanged.

14.5 Scan enable, spare cells and ties
--------------------------------------

The scan enable tree is built and timed as in release 2.0: the project's
scan enable report on F1's extracted layout gives an insertion of at most
1.586 ns at the slow corner and +0.423 ns of hold at the SE pins at the fast
corner. The 66 spare cell clusters keep the mix of section 11.4, in three
rows at 217.98 um and 22 columns at 133.9 um; every standard cell lies
within 130.9 um of a cluster's centre. Release 3.0 holds 779 tie cells.

14.6 Views
----------

Release 3.0's views are written by ``make views`` into
``build/moura_pse_3v0/views``, the same set as release 2.1's. Its LEF and
Liberty files are committed under ``views/`` with the prefix
``moura_pse_3v0``, and its sign-off configuration compares them with its
build. The read-back check and its selftest
(``make FLOW_RELEASE=3v0 views-selftest``, 20 damaged copies, each refused)
pass on release 3.0's views.

15. The W1K derivative
======================

The W1K derivative, ``moura_pse_w1k``, is a block of its own for an imager
whose source strips reach 1024 pixels (block specification, section 8). Its
views carry its own name, so they never stand in for the base engine's on a
chip that uses both. Its ports are release 2.1's, each on the same edge in
the same order; sign-off's frozen check confirms them against release 2.0's
final database, whose ports release 2.1 keeps. The clocks (8.51 ns and
50 ns), modes, resets and port budgets are those of release 1.2. Its figures
come from run K4 and its sign-off with ``--record`` (run record of the W1K
derivative).

15.1 Record, chain and source width
-----------------------------------

The record is 164 bits and the chain 172 bits, with ``src_beats_m1`` of 7
bits and every field above it one bit higher (interface specification,
section 6.2). Each derivative adds 173 stages to the ring, so a host that
drives a ring of derivatives shifts frames of ``173 * n`` edges, and a
ring of four takes 34.6 us a frame at 20 MHz. Source strips are 8 to 1024
pixels wide. The status field and the handshake rules are release 2.1's.

15.2 Outline and pins
---------------------

The die is 3,463.68 x 786.24 um (2,723,284 um2), with the core at
(10.08, 11.34) um. The four banks lie along the south edge, 385.37 um high,
with the 149.76 um source channel between the even banks, and the mesh store
in the north-west corner. The pin positions, as pin centres from the die's
lower left corner, are given in the following table.

======================= ============== ====================== ============
Group                   Edge           Span                   Pitch
======================= ============== ====================== ============
``src_*``, ``clk``,     South          1,667.04 to 1,795.68   1.92 um
``rst_n``
``out_*``               North          1,669.44 to 1,794.24   1.92 um
``mesh_*``, ``ring_*``  West           493.50 to 559.02       1.68 um
``scan_*``,             East           576.66 to 608.58       1.68 um
``test_mode``
======================= ============== ====================== ============

The nine scan chains hold 6,962 flops, the longest 827 (41.35 us a load at
20 MHz).

15.3 Port timing and hold
-------------------------

The external delays of release 1.2 hold unchanged at 8.51 ns. The block
meets them with the slack of the following table, from
``scripts/report_path_classes.sh`` on K4's final database (worst path from
the inputs and to the outputs of each interface; slow corner for setup,
fast corner for hold).

=============================== ============ ============ ============ ============
Interface                       Input setup  Output setup Input hold   Output hold
=============================== ============ ============ ============ ============
Source (``src_*``)              +2.931 ns    +3.413 ns    +0.127 ns    +0.249 ns
Output (``out_*``)              +0.327 ns    +3.158 ns    +0.279 ns    +0.208 ns
Mesh (``mesh_*``)               +1.982 ns    +2.851 ns    +0.106 ns    +0.213 ns
Ring (``ring_*``), ``ring_clk`` +7.451 ns    +28.903 ns   +0.166 ns    +0.206 ns
Scan (``scan_*``), functional   +3.386 ns    +3.714 ns    +0.096 ns    +0.115 ns
=============================== ============ ============ ============ ============

``out_ready`` into ``out_valid_reg`` is the thinnest port path, as in
release 3.0, with +0.327 ns.

15.4 Clock insertion delay
--------------------------

The tree is built by release 1.2's stage for the outline, with the banks'
clock pins one level above the taps. The chip's tree must balance its
interface flops to the figures of the following table, from the clock report
on K4's extracted layout.

============ ========== ============ ============ ============ ==========
Clock        Corner     Least        Mean         Most         Skew
============ ========== ============ ============ ============ ==========
``clk``      slow       1.698 ns     2.082 ns     2.438 ns     0.561 ns
``clk``      typical    1.073 ns     1.308 ns     1.528 ns     0.342 ns
``clk``      fast       0.695 ns     0.833 ns     0.960 ns     0.192 ns
``ring_clk`` slow       0.873 ns     1.092 ns     1.199 ns     0.234 ns
``ring_clk`` typical    0.535 ns     0.674 ns     0.738 ns     0.146 ns
``ring_clk`` fast       0.333 ns     0.420 ns     0.457 ns     0.090 ns
============ ========== ============ ============ ============ ==========

The mean ``clk`` insertion is 0.21 ns longer than release 1.2's at the slow
corner, and the port registers lie within 0.282 ns of the mean (sign-off's
limit 0.5 ns).

15.5 Power and IR drop
----------------------

On the workload, which runs on 1024-pixel source strips with ``clk`` at
8.51 ns, the derivative draws 30.09 mW at the typical corner, of which
5.59 mW is the clock network and 4.88 mW the five macros, against 27.58,
5.73 and 3.44 mW for release 1.2 on 512-pixel strips. The static drop of the
block's own grid is 0.166% (1.99 mV) on VDD and 0.081% on VSS, with every
TopMetal1 pin shape held at the ideal supply; the share of section 6 is
unchanged. The banks' macro grid keeps six Metal5 strap pairs, which cross
each bank's supply pins from its array edge.

15.6 Scan enable, spare cells and ties
--------------------------------------

The scan enable tree is built and timed as in release 1.2: the project's
scan enable report on K4's extracted layout gives an insertion of at most
1.770 ns at the slow corner and +0.490 ns of hold at the SE pins at the fast
corner. The 86 spare cell clusters keep the mix of section 11.4, in four
rows at 190.9 um and 26 columns at 132.4 um; every standard cell lies within
115.9 um of a cluster's centre. The derivative holds 788 tie cells.

15.7 Views
----------

The derivative's views are written by ``make views`` into
``build/moura_pse_w1k/views``, the same set as release 3.0's, named
``moura_pse_w1k``: GDS, LEF, Liberty of the ``func`` and ``shift`` modes at
three corners, netlists, SPEF and constraints. Its LEF and Liberty files are
committed under ``views/`` with the prefix ``moura_pse_w1k``, and its
sign-off configuration compares them with its build. The read-back check and
its selftest (``make FLOW_RELEASE=w1k views-selftest``, 20 damaged copies,
each refused) pass on the derivative's views.

16. Release 3.1 and W1K release 1.1 (the staging-slot repair)
=============================================================

Release 3.1 is release 3.0's die, ports, pins, clocks, modes, scan chains and
port budgets with the staging-slot repair of the window (block
specification, section 3.4), and W1K release 1.1 the same repair in the W1K
derivative of section 15. Neither changes a port, a register field or a rule
of the interface specification. The abstract view of each is byte for byte
its predecessor's (``views/moura_pse_3v1.lef`` equals
``views/moura_pse_3v0.lef``, and the derivative's LEF equals W1K release
1.0's), so each drops into its predecessor's slot; the timing views change,
and the chip's timing must be run again with them. Their figures come from
runs F2 and K5 and their sign-offs with ``--record`` (run record of the
staging-slot repair). Releases 1.0 to 3.0 and W1K release 1.0 keep both
faults: with output rows that restart on one row pair, each left of the row
before, their output can stop, and some sequences of row starts give wrong
pixels. A chip that holds one of them should take release 3.1 or W1K
release 1.1.

16.1 Port timing and hold
-------------------------

The external delays of releases 3.0 and 1.2 hold unchanged. The blocks meet
them with the slack of the following table, from
``scripts/report_path_classes.sh`` on the final databases of F2 (8.0 ns) and
K5 (8.51 ns); worst path from the inputs and to the outputs of each
interface, slow corner for setup and fast corner for hold.

=============================== ========================= =========================
Interface                       Release 3.1 (F2)          W1K release 1.1 (K5)
                                setup in/out, hold in/out setup in/out, hold in/out
=============================== ========================= =========================
Source (``src_*``)              +1.908/+3.153,            +2.488/+3.199,
                                +0.170/+0.187 ns          +0.124/+0.320 ns
Output (``out_*``)              +0.309/+3.499,            +0.197/+3.914,
                                +0.288/+0.165 ns          +0.234/+0.182 ns
Mesh (``mesh_*``)               +1.389/+2.431,            +1.951/+2.892,
                                +0.136/+0.191 ns          +0.138/+0.197 ns
Ring (``ring_*``), ``ring_clk`` +6.808/+28.783,           +7.581/+29.026,
                                +0.234/+0.235 ns          +0.186/+0.182 ns
Scan (``scan_*``), functional   +3.118/+3.525,            +3.205/+3.786,
                                +0.192/+0.176 ns          +0.123/+0.134 ns
=============================== ========================= =========================

``out_ready`` into an output entry's clock gate is again the thinnest port
path of both.

16.2 Clock insertion delay
--------------------------

The chip's tree must balance its interface flops to the figures of the
following table, from the clock report on the extracted layouts of F2 and
K5.

============ ========== ================================ ================================
Clock        Corner     Release 3.1, least/mean/most,    W1K release 1.1, least/mean/most,
                        skew                             skew
============ ========== ================================ ================================
``clk``      slow       1.582/1.870/2.195, 0.446 ns      1.739/2.106/2.505, 0.583 ns
``clk``      typical    0.983/1.162/1.359, 0.273 ns      1.098/1.322/1.568, 0.355 ns
``clk``      fast       0.621/0.730/0.843, 0.158 ns      0.705/0.837/0.977, 0.197 ns
``ring_clk`` slow       0.896/1.005/1.095, 0.105 ns      0.890/1.087/1.183, 0.199 ns
``ring_clk`` typical    0.549/0.623/0.675, 0.068 ns      0.544/0.672/0.732, 0.131 ns
``ring_clk`` fast       0.341/0.391/0.424, 0.047 ns      0.337/0.419/0.456, 0.084 ns
============ ========== ================================ ================================

16.3 Power, IR drop and views
-----------------------------

On the workload at the typical corner, release 3.1 draws 28.75 mW with
``clk`` at 8.0 ns, of which 5.69 mW is the clock network and 3.50 mW the
macros (release 3.0: 28.50, 5.74 and 3.50 mW), and W1K release 1.1 draws
29.70 mW at 8.51 ns on 1024-pixel strips, of which 5.56 mW is the clock
network and 4.88 mW the macros (W1K release 1.0: 30.09, 5.59 and 4.88 mW).
The static drop of the block's own grid is 0.066% (0.79 mV) for release
3.1 and 0.211% (2.53 mV) for W1K release 1.1, with every TopMetal1 pin
shape held at the ideal supply; the share of section 6 is unchanged.

The views are written into ``build/moura_pse_3v1/views`` (named
``moura_pse``) and ``build/moura_pse_w1k/views`` (named ``moura_pse_w1k``),
the same sets as sections 14.6 and 15.7. Release 3.1's LEF and Liberty files
are committed under ``views/`` with the prefix ``moura_pse_3v1``, and the
derivative's keep the prefix ``moura_pse_w1k``.

17. W1K release 1.2 (the row fraction reset)
============================================

W1K release 1.2 is W1K release 1.1 with a core reset on the mesh walker's
row fraction, so that a four-state gate-level simulation of the block, such
as the chip's own, leaves no control output unknown after reset. It changes
no port, register field or rule of the interface specification, and no
behaviour seen at the ports. Its LEF equals W1K release 1.1's and 1.0's
byte for byte; its timing views change. A chip that holds W1K release 1.1
should take W1K release 1.2. Its figures come from run K6 and its sign-off
in run S15 (run record of the row fraction reset).

17.1 Port timing and hold
-------------------------

The external delays of release 1.2 hold unchanged. The block meets them
with the slack of the following table, from
``scripts/report_path_classes.sh`` on K6's final database (8.51 ns); worst
path from the inputs and to the outputs of each interface, slow corner for
setup and fast corner for hold.

=============================== ============== ============== ============== ==============
Interface                       Setup, inputs  Setup, outputs Hold, inputs   Hold, outputs
=============================== ============== ============== ============== ==============
Source (``src_*``)              +2.823 ns      +3.695 ns      +0.134 ns      +0.187 ns
Output (``out_*``)              +0.467 ns      +3.804 ns      +0.174 ns      +0.218 ns
Mesh (``mesh_*``)               +1.953 ns      +2.885 ns      +0.118 ns      +0.194 ns
Ring (``ring_*``), ``ring_clk`` +7.511 ns      +28.756 ns     +0.162 ns      +0.243 ns
Scan (``scan_*``), functional   +3.128 ns      +3.642 ns      +0.048 ns      +0.163 ns
=============================== ============== ============== ============== ==============

``out_ready`` into an output entry's clock gate is again the thinnest port
path. The hold of +0.048 ns on the scan inputs is a scan input into a
window register's scan data pin.

17.2 Clock insertion delay
--------------------------

The chip's tree must balance its interface flops to the figures of the
following table, from the clock report on K6's extracted layout.

============ ========== ================================
Clock        Corner     Least/mean/most, skew
============ ========== ================================
``clk``      slow       1.678/2.114/2.448, 0.593 ns
``clk``      typical    1.063/1.327/1.537, 0.362 ns
``clk``      fast       0.689/0.842/0.967, 0.205 ns
``ring_clk`` slow       0.927/1.061/1.158, 0.133 ns
``ring_clk`` typical    0.567/0.656/0.717, 0.091 ns
``ring_clk`` fast       0.350/0.412/0.449, 0.062 ns
============ ========== ================================

17.3 Power, IR drop and views
-----------------------------

On the workload at the typical corner, W1K release 1.2 draws 30.24 mW at
8.51 ns on 1024-pixel strips, of which 5.74 mW is the clock network and
4.88 mW the macros (W1K release 1.1: 29.70, 5.56 and 4.88 mW). The static
drop of the block's own grid is 0.184% (2.21 mV), with every TopMetal1 pin
shape held at the ideal supply; the share of section 6 is unchanged.

The views are written into ``build/moura_pse_w1k/views`` (named
``moura_pse_w1k``), the same set as section 15.7, and the LEF and Liberty
files are committed under ``views/`` with the prefix ``moura_pse_w1k``.
