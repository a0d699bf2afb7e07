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
stock density, to see the bank read and the band early. Its read slack was
+0.128 ns with ideal clocks and +0.759 ns after the tree (K1: +0.128 and
+0.767 ns), and its global route could not be judged: the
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

4. Closure
==========

K4 was routed to no violation in 13 minutes (eight passes). Its extraction
read +0.13 ns before the ECO stage, which swapped two pins, added 28 hold
buffers, upsized two drivers of bank address pins for the macros' input
slew and rerouted 59 nets to no violation. The final stage reads +0.117 ns
of setup and +0.050 ns of hold. From synthesis to views the derivative
builds in about 40 minutes at 8 threads, of which K4's stages from global
route on took 27.

The worst setup path runs from a window staging-slot register to lane 0's
window register (``stage_slot_even[2]_reg`` to
``g_lane[0].u_lane.window_even[13]_reg``), with an ``sg13g2_a221oi_1``
driving 76 fF at a slew of 1.53 ns (1.38 ns of its 9.88 ns). The ECO stage's
repair could not buffer that net (RSZ-0075, makeBufferedNet failed for its
driver), and no larger size of the cell is in the library. The path is met
and was left as it is.

``signoff run signoff/moura_pse_w1k.toml --record`` on K4's build with the
working tree of commit ef7e3c0 passed 30 checks and failed frozen without
judging it: the check looks for the design's top in its start, and release
2.0's database has the top ``moura_pse``. ``flow/frozen_start.py`` now
writes release 2.0's die, standard cells and ports as a DEF of the name
``moura_pse_w1k``, which make builds before the derivative's sign-off, and
``--only frozen`` passed on it (ports and pin order, 2 of 2). The record
wrote the first rows of the derivative's configuration. The own scripts
passed on K4's database: the scan shift simulation (27 s), the flow check,
the window-advance loop report (+0.284 ns, 19 cells), the scan enable report
(insertion 1.770 ns within 5.0 ns, hold +0.490 ns at the SE pins), the spare
report (8 checks), the power split (the classes account for the whole
30.093 mW), the path class report, the four-state check on the final
netlist, the area report and the clock reports of both modes. The path
class report first failed on the derivative: it read flow/config.mk's
512x32 bank, as did the window-loop and scan enable reports, and all three
now take the bank macro and libraries from their caller.

5. Against R2 and F1
====================

The following table gives the derivative beside release 1.2 (R2, the same
clock) and release 3.0 (F1, 8.0 ns). Sign-off figures are those of each
release's record, the area classes ``flow/report_area.py``, the skew the
clock report at the registers, and the density the standard cells against
the free rows of each final database.

=========================================== ================= ================= =================
Figure                                      R2 (1.2)          F1 (3.0)          K4 (W1K)
=========================================== ================= ================= =================
Die                                         2,504,598 um2     2,006,476 um2     2,723,284 um2
Core                                        2,414,676 um2     1,926,036 um2     2,629,334 um2
Macros                                      652,089 um2       652,089 um2       1,106,158 um2
Utilization of the core (cells without      59.65%            74.68%            72.37%
filler and macros)
Standard-cell density of the rows           45.79%            63.79%            54.32%
Standard cells without filler               788,273 um2       786,292 um2       796,679 um2
  synthesized cells left as they were       258,284           256,808           260,151
  scan flop swap                            435,383           433,796           439,829
  placement buffering                       28,488            28,531            28,052
  clock tree and gates                      28,194            26,233            26,015
  scan enable tree                          10,277            10,211            10,331
  spare cells                               11,975            10,538            13,731
  tie cells                                 5,871             5,654             5,719
  hold buffers                              2,727             2,368             2,401
  timing repair, fanout and port buffers,   7,074             12,153            10,451
  resizing and diodes
Routed wire                                 2,365 mm          2,246 mm          2,425 mm
  Metal2 / Metal3 / Metal4 / Metal5, mm     653 / 971 /       588 / 874 /       578 / 888 /
                                            247 / 494         251 / 533         280 / 679
Workload power                              27.58 mW          28.50 mW          30.09 mW
  of it clock network                       5.73 mW           5.74 mW           5.59 mW
  of it macros                              3.44 mW (12.5%)   3.50 mW (12.3%)   4.88 mW (16.2%)
Static IR drop                              0.076%            0.059%            0.166%
Setup, slow                                 +0.232 ns         +0.182 ns         +0.117 ns
Hold, fast                                  +0.064 ns         +0.048 ns         +0.044 ns
Bank read class, ideal clocks, placement    +1.019 ns         +0.509 ns         +0.128 ns
``clk`` insertion, mean, slow               1.875 ns          1.857 ns          2.082 ns
``clk`` skew at the registers, slow / fast  0.452 / 0.157 ns  0.453 / 0.172 ns  0.561 / 0.192 ns
=========================================== ================= ================= =================

The macros draw 1.44 mW more than the 512x32 banks, and the clock network
0.14 mW less than R2's. The tree's mean insertion is 0.21 ns longer than
R2's at the slow corner and its registers spread 0.11 ns more. By level
(``make clock-levels``), most of the spread comes at the trunk and leaf
levels (0.434 and 0.557 ns, against the taps' 0.227 ns), since the band is
498 um longer than release 3.0's and 56 um lower. The banks' clock pins
arrive 0.76 to 0.82 ns before their capture registers at the slow corner. The IR drop is larger, from the macros' higher current through the
same six strap pairs of each bank, and stays far within 3%.

The thinnest margins, from the derivative's sign-off reports, are given in
the following table. A margin within 2% of its limit has its cause named.

=================================== ============================ =============== ===================================================
Figure                              Value                        Limit           Cause
=================================== ============================ =============== ===================================================
Setup, slow                         +0.117 ns (1.4% of 8.25 ns)  0               A weak ``a221oi_1`` into 76 fF (section 4)
Hold, fast                          +0.044 ns                    0               Scan data into a window word register
Throughput margin                   1.016                        At least 1.0    The first strip's fill of 2,060 cycles in a run of
                                                                                 5,437
Die area                            2,723,284 um2 (1.3% under)   2,760,000 um2   The outline rule at 65%
Fanout                              8                            8               Liberty's limit, which repair works to
Capacitance                         267.2 fF                     300 fF          A placement buffer
Bank input slew, slow               0.464 ns                     0.595 ns        A bank read address pin
Register clock pin slew, typical    112.5 ps                     150 ps
Power and clock power               30.09 and 5.59 mW            32.0, 10.0 mW
=================================== ============================ =============== ===================================================

6. Open items and weaknesses
============================

- The bank read meets the trial gate of +0.15 ns with ideal clocks by none
  of its margin: it reads +0.128 ns in every trial, since its slack is the
  macro's access and the capture flop's setup alone. It was judged after the
  tree (+0.767 ns) and on the final database (+0.785 ns).
- The placement density and the chain limit were each set from one trial's
  report, and no other value was run. The Metal5 fit was made once, on K3's
  route, and is applied to global route's estimate only; placement and the
  tree keep the kit's average wire values.
- The final setup path's weak driver was not sized or buffered by hand.
- The saturation branch of the raw position at 2^25 is never reached by the
  bench.
- The equivalence of the final netlist with the RTL rests on random
  simulation for 71 of 22,548 compare points (lane sum registers), with no
  difference in 64 runs of 20,000 cycles; the synthesized netlist against
  the final one is a full proof.
- The 1024x32 banks are black boxes in LVS, as the 512x32 are.
- The bench's W1 check takes an 8-cycle floor between the completion of
  row 15 and the first output beat from the read and lane stages; the RTL
  shows 15. With the 7-bit timeout the workload still gave no excess stall,
  so only that check and the own mutant catch review finding W1.

7. Release
==========

``signoff run signoff/moura_pse_w1k.toml --release`` on K4's build at
commit 5d468a0 ended SIGNOFF PASS with nothing pending, 32 checks passed,
with the figures of K4's record (``runs/release_w1k_1_0.rst``). W1K release
1.0 is that commit with K4's layout. The views' read-back check and its
selftest (20 damaged copies, each refused) passed on K4's views.

Run S14, ``make signoff`` from a clean checkout of commit 72f83cf, rebuilt
the derivative's final database byte for byte K4's (MD5 9d7d1940) beside
releases 1.0 to 3.0, each byte for byte its earlier run, and ended SIGNOFF
PASS for all seven with their own scripts (``runs/signoff_s14.rst``).
