.. ============================================================================
.. area_3v0.rst  Release 3.0, the area recovery rebuild
.. ============================================================================

==================================================
Run record: release 3.0, the 65% outline
==================================================

Release 3.0 is release 2.1's function and netlist, the 125 MHz grade with the
right-edge range error, built again in an outline derived from 65% starting
utilization in place of 52%. Its settings are in ``flow/release_3v0.mk``,
which the releases before it never read; its sign-off configuration is
``signoff/moura_pse_3v0.toml`` with the locked limits of release 3.0. Every
figure below is at the slow corner (1.08 V, 125 C) with 5% derates and
0.26 ns of setup uncertainty for setup, and at the fast corner (1.32 V,
-40 C) for hold, unless a line says otherwise. G2 is release 2.0's build and
E2 release 2.1's, whose sign-off figures are those of their records.

1. Outline and floorplan
========================

1.1 Derivation
--------------

``make FLOW_RELEASE=3v0 outline-3v0`` runs the floorplan script on release
2.1's netlist with no outline file, so that it derives the outline by the
rule of section 6.1 of the block specification at ``CORE_UTILIZATION`` 0.65,
and writes ``flow/outline_3v0.json`` from its report. Release 3.0's netlist
(``build/moura_pse_3v0/1_synth.v``) is synthesized by the flow's own rule
from release 2.1's sources with the grade's settings, and is byte for byte
release 2.1's (``cmp``, also an own check of the sign-off target).

======================== ====================== ==================================================
Quantity                 Value                  Derivation
======================== ====================== ==================================================
Standard-cell area       600,810 um2            Release 2.1's netlist, as the floorplan reads it
Macro area               652,089 um2            4 banks and the mesh store
Core area at 65%         1,927,536 um2          (600,810 + 652,089) / 0.65
Core                     2,945.28 x 653.94 um   6,136 sites by 173 rows, 4.50:1
Utilization as placed    65.05%
Die                      2,965.44 x 676.62 um   Margins of 10.08 and 11.34 um, as before
Die area                 2,006,476 um2          Goal at most 2,020,000 um2; G2 and E2 2,504,598
======================== ====================== ==================================================

1.2 Bank row and channel
------------------------

The row needs 2,871.96 um of the core's 2,945.28 um, leaving 73.32 um more
than the least channel and side clearances. The channel's plan of 150 um is
kept and cut to the room there is: 143.04 um of channel (149.76 um in G2) and
10.14 um at each side (180.54 um in G2). The channel holds the 68 south pins,
their input registers and the only vertical route from the south edge across
the bank row, and the even banks beside it face the window with their read
data; the sides hold nothing, since no pin lies beside the outer banks and
the band above the row is reached over them. The south pins come at a pitch
of 1.44 um (three Metal2 tracks) in place of 1.92 um.

1.3 Placement density (finding A1)
----------------------------------

Global placement pads each cell by one site on each side and runs before tie
sharing, with the 128 read capture registers fixed. Its log on run F1 gives
877,745 um2 of movable cells, a pin-density allowance of 73,690 um2 and
1,224,558 um2 of free rows: a utilization of 77.70% by its own count, against
55.57% in G2. The target density must lie above that, and the 0.62 of
releases 1.0 to 2.1 stops placement. It is set to 0.80 in
``flow/release_3v0.mk``: the plan's ratio of about 0.75 with the placement buffers, and room
for the 3.95% that timing-driven placement added (final placement area
988,989 um2). F1 placed with no density error.

1.4 Routing supply and demand (finding A2)
------------------------------------------

Supply is counted at the global router's adjusted capacities: Metal2 keeps
35% of its tracks (0.48 um pitch), Metal3 50% (0.42 um), Metal4 and Metal5
85%. Over the logic that is 0.73, 1.19, 1.77 and 2.02 um of wire per um2,
5.71 in all. Over the banks only Metal5 runs, in the horizontal, less the
straps of the macro grid (2 um at 30 um), and no vertical track crosses the
bank row outside the channel. TopMetal1 carries straps only and counts for
nothing. The band holds about 1.24 mm2 of logic area (rows and channel), so
the logic has about 7.1 m of adjusted wire supply against G2's 9.4 m.

Demand was estimated from G2's global route, the same netlist and flow, with
the supply per layer scaled by the core areas (1,926,036 against
2,414,676 um2) and the wire by the placed half-perimeter (F1's detailed
placement 1,874,920 um against G2's 1,940,862 um). The estimate was made
while F1's global route ran and is compared with its resource table in the
following table.

========= ================= ================= =================== ==============
Layer     G2 usage          Estimate          F1 usage            F1 supply,
                                                                  gcell tracks
========= ================= ================= =================== ==============
Metal2    51.0%             about 64%         63.1%               116,966
Metal3    46.1%             about 58%         57.4%               209,433
Metal4    8.7%              about 11%         11.9%               287,906
Metal5    13.1%             about 16%         19.0%               374,573
All       23.3%             about 29%         30.3%               988,878
========= ================= ================= =================== ==============

The demand is tightest, in the congestion map of F1's global route
(``runs/congestion_3v0.png``), in three places: the first rows above the
bank row, where the 128 read data bits meet their capture registers and the
bank address and write data nets leave the row; the channel's mouth, through
which every south pin passes; and the east half of the band, where the
window's 384 shifted bits fan out to the six lanes. The mesh store's corner
shows no hot spot. None overflowed, so no blockage, guide or pin spreading
was added: each would have had no report to support it. Metal5 takes more
than estimated (19.0% against 16%), as the narrower band sends more of the
east-west window traffic up.

1.5 Placement against the data flow
-----------------------------------

The path class report of G2 put its worst paths from the fetch controller
and the window, in the east half, to the lanes, on single weak drivers
over long wires. No region or guide was set: F1's timing-driven placement
put the same units in the same order, and its path classes after placement
repair (window loop +0.566 ns, lane select +0.646 ns) and at global route
(+0.909 and +0.343 ns) gave no class a reason for one. Where the units lie
after placement is given by ``flow/report_unit_places.py`` (x and y in um
from the core's lower left corner, centroid of each unit's cells).

================ ===================== =====================
Unit             F1, 2,945 x 654 um    G2, 3,293 x 733 um
================ ===================== =====================
Window           (2,267, 351)          (2,425, 364)
Fetch controller (1,435, 303)          (1,538, 374)
Lanes 1 to 5     x 1,869 to 2,569,     x 2,254 to 2,809,
                 y 537 to 580          y 562 to 654
Lane 0 (shared)  (1,697, 477)          (1,927, 521)
Output buffer    (1,604, 571)          (1,698, 649)
Coordinates      (716, 460)            (774, 497)
================ ===================== =====================

The window stays in the east half above the even-hi bank, the fetch
controller beside the channel between the banks' read data and the window,
and the lanes in the north-east towards the output pins, each pulled in by
the band's 79 um less height and 348 um less width.

1.6 Pins, grid, spares, ties, scan and tree
-------------------------------------------

The pins keep their edges and order, which sign-off's frozen check confirms
against release 2.0's final database (``ports``, ``pin_order``), with
positions derived again by the same rules: south pins 1,434.24 to
1,530.72 um at 1.44 um, north pins 1,420.32 to 1,545.12 um at 1.92 um, the
mesh and ring pins on the west edge 355.74 to 421.26 um at 1.68 um, the scan
and test pins on the east edge 438.90 to 470.82 um at 1.68 um. The power grid
follows section 6.4: 39 TopMetal1 straps of each supply at 75.6 um. Spare
clusters: three rows at 217.98 um and 22 columns at 133.9 um, 66 clusters;
the farthest cell lies 126.5 um from a cluster centre at placement (target
140 um). Tie cells: 779 (G2 803). The scan chains are stitched as in release
2.0: 8 chains of ``clk`` and 1 of ``ring_clk``, 6,894 flops.

2. Trials
=========

2.1 F1: the first trial, and the build
--------------------------------------

F1 ran the flow to global route at 6 threads and was judged there before any
detailed route (run table, row F1):

- global placement: utilization 77.70%, no density error; slack before repair
  -0.15 ns (G2 -0.63 ns);
- after placement repair and detailed placement: setup +0.160 ns, no failing
  endpoint, at the slow corner with ideal clocks, the scan flops and clock
  gates, OCV and uncertainty: the gate of finding A3 (+0.15 ns, the flow's
  repair margin) is met;
- after the clock tree and its repair: setup +0.188 ns, hold +0.039 ns;
- global route: overflow 0 on every layer (table of section 1.4), setup
  +0.151 ns after routed repair (G2 +0.112 ns), congestion map read
  (``runs/congestion_3v0.png``).

Every gate passed, so nothing was changed, and F1's database went on through
detailed route, the ECO stage, filler, GDS and views. Detailed route took
about 22 minutes and eight passes (11,453, 2,202, 1,810, 59, 0, 37, 1 and 0
violations), against 14 minutes in G2. The ECO stage, on the extracted
database, resized 5 cells, added 21 hold buffers and 2 antenna diodes, and
routed their 72 nets clean. The flow's final report gives setup +0.196 ns and hold
+0.051 ns at the fast corner. One trial was needed; no further attempt was
made.

3. Sign-off
===========

``signoff run signoff/moura_pse_3v0.toml --record`` on F1's build (with the
working tree that commit d62d9f3 holds, at 6 jobs; its rows were committed
in c981fe5) ended ``SIGNOFF PASS
moura_pse-3v0: 31 passed; not applicable: levels, faults, record``. Among
its checks: the lock, equivalence of the layout's netlist against release
3.0's synthesized netlist, the bench on the RTL and both netlists, coverage
(99.80% of lines, 99.26% of branches) and mutants (30 of 30, 19 of 20 in
control logic, the survivor being the window's ``head_ready`` of the
block specification's section 7.4), the frozen check of ports and pin order
against release 2.0, timing at three corners in both modes, power, static
IR drop, DRC, LVS, antennas and the goals, the die area among them. The
sign-off figures are:

- setup +0.182 ns at 8.0 ns (``out_ready`` to an output entry's clock gate
  enable, a ``nor2_1`` driving 77 fF); hold +0.048 ns in both modes at the
  fast corner; shift setup +25.582 ns at 50 ns;
- workload power 28.50 mW at 8.0 ns, clock network 5.74 mW; static IR drop
  0.059% (0.71 mV);
- die area 2,006,476 um2 within the goal of 2,020,000 um2;
- 0.977 groups a cycle on the workload, margin 1.034, 122.1 groups a
  microsecond.

The project's own scripts passed on F1's final database, run with the
commands of ``make FLOW_RELEASE=3v0 signoff-checks-3v0`` but without its
sign-off run, beside the record: release 2.1's netlist equal to release
3.0's (``cmp``), scan shift simulation through every chain, the flow check
(28 items), the window-advance loop report (+0.356 ns at 8.0 ns, 18 cells),
the scan enable report (insertion 1.586 ns, hold +0.423 ns at the SE pins),
the spare report (8 checks, farthest cell 130.9 um from a cluster centre),
the path class report, the four-state check on the final netlist, the area
report, and the clock reports of both modes at three corners. The power
split (``PASS the classes account for the whole 28.501 mW``) ran on the
record's power table once it was written. ``make FLOW_RELEASE=3v0
views-selftest`` passed: the intact views pass the read-back check and each
of the 20 damaged copies is refused with its message.

Run S13, ``make signoff`` from a clean checkout of commit c981fe5, rebuilt
release 3.0 beside releases 1.0 to 2.1 and ran ``make FLOW_RELEASE=3v0
signoff-checks-3v0`` whole: ``SIGNOFF PASS moura_pse-3v0: 32 passed`` and
every own script passing, with a final database byte for byte F1's (MD5
252aad37) (``runs/signoff_s13.rst``). The release run on F1's build at
commit c981fe5 ended SIGNOFF PASS with nothing pending
(``runs/release_3_0.rst``).

4. Against G2 and E2
====================

The following table gives release 3.0 beside releases 2.0 (G2) and 2.1
(E2). Sign-off figures are those of each release's record; the area classes
are ``flow/report_area.py``, the tree levels ``flow/clock_levels.tcl`` (E2 has
G2's tree), the density a count of cells against rows on each final
database.

=========================================== ================= ================= =================
Figure                                      G2 (2.0)          E2 (2.1)          F1 (3.0)
=========================================== ================= ================= =================
Die                                         2,504,598 um2     2,504,598 um2     2,006,476 um2
Core                                        2,414,676 um2     2,414,676 um2     1,926,036 um2
Utilization of the core (cells without      59.90%            59.90%            74.68%
filler and macros)
Standard-cell density of the rows           46.14%            46.14%            63.79%
Standard cells without filler               794,266 um2       794,266 um2       786,292 um2
  synthesized cells left as they were       256,661           256,661           256,808
  scan flop swap                            433,161           433,161           433,796
  placement buffering                       31,471            31,471            28,531
  clock tree and gates                      28,392            28,392            26,233
  scan enable tree                          10,277            10,277            10,211
  spare cells                               11,975            11,975            10,538
  tie cells                                 5,828             5,828             5,654
  hold buffers                              2,939             2,939             2,368
  timing repair, fanout and port buffers,   13,562            13,562            12,153
  resizing and diodes
Routed wire                                 2,371,207 um      2,374,348 um      2,245,728 um
  Metal2 / Metal3 / Metal4 / Metal5, mm     651 / 964 /       652 / 965 /       588 / 874 /
                                            253 / 504         254 / 504         251 / 533
Vias                                        326,558           326,654           320,120
Workload power at 8.0 ns                    28.91 mW          28.91 mW          28.50 mW
Clock network power                         6.07 mW           6.07 mW           5.74 mW
Static IR drop                              0.110%            0.110%            0.059%
Setup, slow                                 +0.240 ns         +0.240 ns         +0.182 ns
Hold, fast                                  +0.026 ns         +0.026 ns         +0.048 ns
``clk`` skew at the registers, slow / fast  0.524 / 0.188 ns  0.524 / 0.188 ns  0.453 / 0.172 ns
``clk`` insertion, mean, slow               1.804 ns          1.805 ns          1.857 ns
=========================================== ================= ================= =================

The clock tree of ``clk`` by level at the slow corner, arrival of the edge at
each level's outputs (least to most, ns), is given in the following table.
The H-tree's top split is its first level: its two halves arrive 26 ps
apart in G2 and 27 ps apart in F1.

========== ======================= =======================
Level      G2 (and E2)             F1
========== ======================= =======================
root       0.311                   0.296
htree1     0.529 - 0.555           0.558 - 0.585
htree2     0.694 - 0.779           0.747 - 0.785
htree3     0.854 - 0.990           0.903 - 0.980
tap        1.020 - 1.233           1.058 - 1.206
local      1.178 - 1.448           1.227 - 1.458
trunk      1.471 - 1.864           1.558 - 1.909
leaf       1.606 - 2.127           1.728 - 2.179
registers  1.607 - 2.130 (0.524)   1.729 - 2.182 (0.453)
========== ======================= =======================

The tree's upper levels take longer in F1 (the two H-tree halves start
29 ps later), but each level spreads less, so the skew at the registers
falls by 71 ps: the band is 79 um lower and 348 um narrower, and each tap
serves a smaller area.

The thinnest margins, from each release's sign-off timing reports, are
given in the following table.

=========================================== ================= ================= =================
Margin                                      G2 and E2         F1                Limit
=========================================== ================= ================= =================
Hold, fast corner                           +0.026 ns         +0.048 ns         not below zero
Capacitance, slow corner                    297.9 fF          278.6 fF          300 fF
                                            (0.7% left)       (7.1% left)
Slew at a pin, slow corner                  0.558 ns, bank    0.445 ns, bank    0.595 ns
                                            ``B_MEN``         ``A_ADDR[6]``
                                            (6.2% left)       (25% left)
Register clock pin slew, typical            112 ps            117 ps            140 ps
=========================================== ================= ================= =================

The capacitance of G2 and E2 was below 2% of its limit, and its cause is
named in the grade's record: the even-hi bank's ``write_address[2]``
register drives its bank's address pins over a long net, and the ECO stage
sizes drivers only over the limit, so the net was left 0.7% under it. In
F1 the nearest net is the same bank's ``write_address[3]``, with 7.1% left. Hold has no limit to take a share of: F1's
+0.048 ns is the fast corner's worst, on a scan input path at 0 ns of
external minimum delay, as in G2.

5. Open items
=============

- The worst setup path is ``out_ready`` into an output entry's clock gate
  enable at +0.182 ns, 58 ps less than G2's worst; the source inputs keep
  +0.583 ns of their budget (G2 +1.598 ns), with their registers in a
  channel that is 6.72 um narrower and pins at three tracks in place of
  four, and ``out_ready`` +0.182 ns (G2 +0.555 ns). The window-advance loop
  reads +0.356 ns (G2 +0.745 ns). All are met; none was worked on.
- The placement density of 0.80 was derived and set once, and no other
  value was run, so its margin against the placer's 77.7% is not known to
  be the best.
- The estimate of section 1.4 was made from G2's table while F1's global
  route ran, not before the trial started.
- The congestion map is the global route run again in the picture's
  session (``flow/congestion_picture.tcl``), not the flow stage's own route,
  and its colour scale is the viewer's.
- The unit places of section 1.5 group cells by their first name level;
  35,439 of the placed cells carry no unit prefix after flat synthesis and
  are counted as top level.
- The own scripts on F1 for the record were run with the commands of
  ``make FLOW_RELEASE=3v0 signoff-checks-3v0`` less its sign-off run; the
  whole target ran in S13 and passed.
