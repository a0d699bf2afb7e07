.. ============================================================================
.. w1k.rst  The W1K derivative, from RTL to W1K release 1.0
.. ============================================================================

==================================================
Run record: the W1K derivative
==================================================

The W1K derivative, ``moura_pse_w1k``, is release 2.1's function for source
strips up to 1024 pixels on four two-port 1024x32 banks, at 8.51 ns in an
outline from 65% starting utilization (block specification, section 8; its
record, chain and bank mapping in the interface specification, section 6).
Its settings are in ``flow/release_w1k.mk`` over release 1.2's, its sources
are made by ``make w1k-source`` from release 2.1's with ``w1k/w1k_rtl.patch``
and ``w1k/w1k_bench.patch``, and its sign-off configuration is
``signoff/moura_pse_w1k.toml`` with the locked limits of the derivative.
Every figure below is at the slow corner (1.08 V, 125 C) with 5% derates and
0.26 ns of setup uncertainty for setup, and at the fast corner (1.32 V,
-40 C) for hold, unless a line says otherwise. All runs were made at 8
threads. R2 is release 1.2's build (the same clock) and F1 release 3.0's.

1. Function and netlist
=======================

The RTL patch widens ``src_beats_m1`` to 7 bits (a 172-bit chain), the
writer's beat counter, the fetch controller's columns, residency fields,
tags and read addresses, and the bank address to 10 bits; moves the clamp to
``1023 << 14`` and the raw position's saturation to 2^25; compares
``X[23:14]`` in the right-edge term; widens the writer-lead timeout to 8 bits
(255 cycles); and puts the 1024x32 wrapper in place of the 512x32. Each bound
of the RTL that is a row time was read against a 128-beat row (block
specification, section 8.1). The bench, model and cases were written apart
from the RTL, from the specification.

============================== ============== ==============
Figure                         Release 2.1    Derivative
============================== ============== ==============
Logic cells, synthesis         35,609         35,952
Standard-cell area, synthesis  600,782 um2    606,718 um2
Bench runs                     12             12
Lines covered                  99.80%         99.80%
Branches covered               99.26%         99.26%
Mutants, sign-off's draw       30 of 30       30 of 30
Control mutants                19 of 20       19 of 20
Own mutants, changed lines     -              19 of 19
============================== ============== ==============

The synthesis is the flow's own rule with release 1.2's settings at 8.51 ns.
Coverage and sign-off's mutants come from ``signoff run
signoff/moura_pse_w1k.toml --only lock,design,bench,coverage,mutants`` on the
working tree before the first commit of the derivative. The control survivor
is the window's ``head_ready`` without its reset, as in releases 1.0 to 3.0;
the derivative's window is release 2.1's file byte for byte, so ``make
proofs`` covers it. One branch the bench does not reach is the raw position's
saturation at 2^25 itself (``pse_coord_gen.sv``, no case steps past 2,048
pixels); the own mutant that moves it back to 2^24 is killed by
``topclamp``. The workload runs on 1024-pixel strips: 5,376 groups in 5,437
cycles, 30 crossings, no excess stall, a throughput margin of 1.016, and the
first output beat 15 cycles after source row 15 is complete.

The own mutation check (``make w1k-mutants``) first left mutant 4 alive, the
step clamp's ``X_prev + 16`` without its carry into bit 23, since no case
applied the step clamp from an ``X_prev`` between 496 and 1,007 pixels. The
``midclamp`` case was added to ``areas_edges`` for it, and the check then
killed all nineteen in 84 s at 4 jobs.

2. Outline and floorplan
========================

``make FLOW_RELEASE=w1k outline-w1k`` derived the outline from the
derivative's netlist by the rule of section 6.1 of the block specification
at 65%: a core of 3,443.52 x 763.56 um (7,174 sites by 202 rows, 4.51:1,
65.15%) and a die of 3,463.68 x 786.24 um, 2,723,284 um2 against the goal of
at most 2,760,000 um2 (block specification, section 8.3).

The bank row needs 2,871.96 um with the least channel, so 571.56 um are left
beyond it. The channel keeps its plan of 150 um (149.76 um as placed), since
the 68 south pins, their input registers and the only vertical route across
the bank row do not grow, and the sides take 255.90 um each. The band above
the row is 374.19 um high and 251.41 um beside the mesh store, 56 um lower
than release 3.0's, and 498 um longer. The pins keep their edges and order,
with the south and north groups at four tracks (1.92 um); the west group has
251 um between the bank row and the mesh store for its 65.5 um of pins.

Before the derivative's RTL existed, run K0 placed release 2.1's netlist
with the 1024x32 banks put in by name, in the derivative's outline at the
stock density, to see the bank read and the band early. It gave the same
read slack as the derivative's trials (+0.128 ns with ideal clocks,
+0.759 ns after the tree), and its global route could not be judged: the
stand-in's tied-off address bits formed a net without routes, which stopped
the antenna check. K0 informed no setting other than the outline's use.

3. Trials
=========

The gates of each trial are those of the issue's section 3: no density error
and no global-route overflow, and setup after placement repair with ideal
clocks of at least +0.15 ns with no failing endpoint. The derivative's
repair margins are the grade's (``SETUP_MARGIN`` 0.15 ns, ``GRT_SETUP_MARGIN``
0.20 ns, review finding W4). The trials are given in the following table.

===== ====================================== =========== =========== =========== =========== =============
Run   Change against the run before          Placement   After tree  Global      Global      Extracted,
                                             repair                  route       route wire  after route
===== ====================================== =========== =========== =========== =========== =============
K1    Density 0.74                           +0.128 ns   +0.198 ns   -0.266 ns   3,348 mm    -
K2    Density 0.85                           +0.128 ns   +0.169 ns   -0.080 ns   3,217 mm    -
K3    Delay chains taken out after repair    +0.128 ns   +0.169 ns   +0.163 ns   3,217 mm    -0.560 ns
K4    Metal5 RC fitted to K3's extraction    +0.128 ns   +0.169 ns   +0.152 ns   3,217 mm    see section 4
===== ====================================== =========== =========== =========== =========== =============

In every trial the worst class after placement repair was the bank read,
+0.128 ns with ideal clocks, which no placement can change: the macro's
access (7.789 ns with the derate) and the capture flop's setup at zero clock
slew (0.333 ns) leave 0.128 ns of the 8.25 ns. Every other class met the gate
with at least +0.518 ns. The read rose to +0.767 ns after the tree, which
clocks the banks 0.543 ns ahead of their capture registers. The trials were
therefore judged on the other classes and went on.

K1 placed at the density of the rule of release 3.0, 0.74, which spread the
cells over 89% of the free rows. The window, lanes and output buffer took the
east half of the band (window 1,430 um wide), lane 5 reached down into the
east side rows, and the worst path after global route, from the merged
``l0_ready`` register of lane 0 to lane 5's select registers, crossed
1,500 um in three nets of 320, 330 and 590 um. K2 placed at 0.85: the side
rows stayed free, the window took 1,049 um, and the wire fell by 4%. Its one
failing endpoint after global route was a lane adder behind 23 buffers in
series within 20 um, which setup repair had strung on one net. K3 takes such
chains out after each setup repair (``GRT_CHAIN_CELLS`` 8 within
``GRT_CHAIN_SPAN_UM`` 50) and met global route at +0.163 ns.

K3 was routed to no violation in 13 minutes, and its extraction read
-0.560 ns with 54 failing endpoints. The worst path ran through two rebuffer
cells of size 1 driving 176 and 186 fF, whose nets global route had
estimated at 106 and 83 fF. The nets on that path lay mostly on Metal5,
where the kit's wire estimate (``setRC.tcl``) gives 0.086 fF/um. A least
squares fit of the extracted net totals on the routed lengths by layer
(``flow/fit_layer_rc.py``, 10,080 nets of at least 50 um) gives the
following per-layer values at the typical extraction. Release 3.0's route
(F1) gives the same picture.

======== ============== =============== ============== ===============
Layer    Kit, fF/um     K3 fit, fF/um   F1 fit, fF/um  K3 routed, mm
======== ============== =============== ============== ===============
Metal2   0.169          0.153           0.154          293
Metal3   0.183          0.155           0.157          559
Metal4   0.166          0.158           0.133          215
Metal5   0.086          0.189           0.172          658
======== ============== =============== ============== ===============

K4 takes Metal5's capacitance and resistance from the fit
(``flow/layer_rc_w1k.tcl``, generated) in global route's estimate, which
then read -0.79 ns before repair and +0.152 ns after it, with 101 buffers
more from the electrical repair and 122 from setup repair. Metal2 to Metal4
keep the kit's values, which lie within 16% of the fit and above it. The ECO
stage of K3 had also stopped in ``repair_timing`` (RSZ-0074, a net whose
global route reached one of its two loads) on the net of the worst path's
first rebuffer cell.
