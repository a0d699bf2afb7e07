.. ============================================================================
.. speed_125.rst  The 125 MHz speed grade
.. ============================================================================

====================================
Run record: the 125 MHz speed grade
====================================

The grade is release 1.2's block with the core clock at 8.0 ns in place of
8.51 ns. Its port budgets keep their values in ns, and the ring and shift
clocks stay at 50 ns. Every figure below is at the slow corner (1.08 V,
125 C) with 5% derates and 0.26 ns of setup uncertainty for setup, and at the
fast corner (1.32 V, -40 C) for hold, unless a line says otherwise.

1. Where the 0.51 ns goes, before any change
============================================

Release 1.2's final database (run R2, commit 17319bc) closes 8.51 ns with
+0.232 ns of setup slack. The grade takes 0.51 ns off the period, so the
same layout should miss 8.0 ns by about 0.28 ns. It was timed at 8.0 ns with
``scripts/report_path_classes.sh``, which reads the database with the
extracted parasitics of each corner beside it, in a session of its own for
each corner, and the grade's functional constraints
(``constraints/moura_pse_125.func.sdc``). The report is kept in
``runs/reports/path_classes_R2_8ns.txt``.

At 8.0 ns, R2 misses setup by 0.278 ns at 16 endpoints, with a total
negative slack of 2.467 ns. Hold is unchanged by the period and is met by
+0.051 ns. The endpoints within 1.5 ns of failing are sorted into the
following classes. A path takes the first class that it fits, in the
table's order.

====================== ======== ========= ======= ========= ==================================================
Class                  Worst,   Endpoints Failing TNS, ns   Cause of the worst path
                       ns       within
                                1.5 ns
====================== ======== ========= ======= ========= ==================================================
SRAM read capture      +1.197   128       0       0         SRAM access 6.91 ns (``B_DOUT``, with derate)
SRAM inputs            > 1.5    0         0       0         -
Clock gate enables     -0.116   11        2       -0.203    wire: ``nor3_1`` 1.40 ns into 85 fF, from
                                                            ``out_ready``
Ports                  +0.214   6         0       0         the same ``nor3_1``, ``out_ready`` to a pointer
Window-advance loop,   +0.143   193       0       0         wire: ``nor2_1`` 0.91 ns into 81 fF
window and records
Window-advance loop,   +0.091   8         0       0         wire: ``inv_1`` 0.91 ns into 121 fF
issue and staging
control
Bank transport         > 1.5    0         0       0         -
Lane pixel select      -0.061   156       2       -0.065    fanout and wire: 9 buffers, 2.33 ns, from
                                                            ``l0_ready`` to all six lanes
Fetch and allocation   -0.278   47        12      -2.200    wire: ``inv_1`` 1.10 ns into 226 fF, from a
control                                                     release slot flag
Coordinate generator   +0.392   86        0       0         clock skew 0.22 ns, on 41 cells (37 logic)
Other                  +1.225   9         0       0         -
====================== ======== ========= ======= ========= ==================================================

The cause column follows the report's rules, in order: a start at an SRAM is
its access; one stage over 0.6 ns driving over 50 fF is a weak cell on a long
wire; buffers taking over a quarter of the data path are a fanout tree; a
capture clock over 0.1 ns early is clock skew; wire over a quarter of the
path is wire; the rest is logic depth.

The failing classes fail on wire, not on logic depth. In the fetch control
and the clock gate enables a cell of the smallest drive (``inv_1``,
``nor3_1``) drives 85 to 226 fF of wire and takes 1.1 to 1.4 ns for one
stage, and the window-advance loop's worst paths have the same shape with
0.91 ns. The lane select fails on its fanout tree: ``l0_ready`` of lane 0
reaches all six lanes through 9 buffers that take 2.33 ns. At 8.51 ns those
paths had slack, so repair never looked at them. The worst path, from ``release_slot_odd[0]_reg`` to
``u_fetch_ctrl.alloc_beat[7]_reg``, also launches on a stand-in branch that
is 0.19 ns later than its capture branch below a cloned gate, and the lane
select path loses 0.14 ns the same way. Logic depth fails nowhere: the
deepest class, the coordinate generator, keeps +0.392 ns with 37 logic cells.

The window-advance loop report (``scripts/report_window_loop.sh``), which
defines the loop by its sources as well as its ends, gives +0.119 ns at
8.0 ns for R2, against +0.629 ns at 8.51 ns, with the same worst path (the
issue and staging control end ``u_window.g_parity[1].filled[4]_reg``, 20
cells, 15 logic cells).

The SRAM read path
------------------

The two-port bank's ``B_DOUT`` access is 6.56 to 6.70 ns at the slow corner
in the kit's tables, and the worst read path in R2 carries 6.912 ns with the
derate and its output load. At 8.0 ns that leaves 1.09 ns, less 0.26 ns of
uncertainty and 0.30 ns of the capture flop's setup, so 0.53 ns before any
wire or skew. In R2 the capture registers sit beside their banks, so the
wire takes 1 ps, and the SRAM clocks hang one level above the taps of the
H-tree (specification, section 4.6): the bank is clocked at 1.188 ns and its
capture register at 1.780 ns, 0.59 ns later. The read path therefore has
+1.197 ns at 8.0 ns, of which 0.08 ns is reconvergence credit, and sets no
floor for the grade. Without the early SRAM clock it would keep about +0.6 ns.

2. Measures
===========

Each measure below was chosen from the path reports of section 1, and each
names the class that it attacks and the slack that it was expected to give
before its run. G1 and G2 are whole builds at 6 threads, and T5 is a trial
of the clock tree stage on G1's placement through global route. The measured
figures are sign-off's for G1 and G2 and the flow's global-route estimate
for T5.

========================= ============================= =================== ====================
Measure                   Class attacked                Predicted           Measured
========================= ============================= =================== ====================
M1 (G1): release 1.2's    fetch and allocation control, every class met;    +0.040 ns setup,
flow at 8.0 ns, its own   clock gate enables, lane      worst near 0, as    +0.032 ns hold; worst
constraints, repair,      select: weak drivers that     repair stops at a   class the window
placement and tree timed  repair left alone at 8.51 ns  margin of 0 on the  registers (+0.040),
at 8.0 ns                                               flow's estimate     fetch control +0.205
M2 (T5): the tree's       skew of the stand-in and      clock skew -0.1 ns, skew 0.408 to
levels balanced by        gated branches (fetch         +0.05 ns on the     0.394 ns, slack
measured delay            control 0.19 ns, lane select  paths launched from +0.006 to +0.001 ns
                          0.14 ns)                      stand-ins           at global route
M3 (G2): repair margins   window registers and fetch    worst about         +0.240 ns setup,
0.15 ns, 0.20 ns after    control: single x1 cells      +0.15 ns, power     +0.026 ns hold;
global route              driving 100 to 200 fF         +0.3 mW             window registers
                                                                            +0.240, fetch control
                                                                            +0.256
========================= ============================= =================== ====================

M1. The grade's flow is release 1.2's with the functional constraints at
8.0 ns (``flow/release_125.mk``). The placement, repair, clock tree, global
route and ECO stages then time the paths of section 1 at 8.0 ns and size
their drivers. Synthesis was run with a target of 6.6 ns in place of 7.1 ns,
and gave release 1.2's netlist byte for byte: the ABC script of
``flow/synth.tcl`` maps for the least delay and does not read the target.
The setting was therefore dropped, and the grade's netlist is release 1.2's.
G1 met 8.0 ns with +0.040 ns, and every class of section 1 closed, but by
little. Its sign-off (27 checks passed) failed on two other counts. The
workload ran ``clk`` at the bench's default of 8.51 ns, which sign-off
refuses for a mode signed off at 8.0 ns, so the power, IR and goals checks
failed with it; the grade's configuration now gives the bench its period
(``+period_ns=8.0``). And one bank address register's output net came to
300.5 fF against the limit of 300 fF at the slow corner (electrical).

M2. Balancing by measured delay (``CLOCK_TREE_BALANCE_ROUNDS``, section 4)
times the tree at the slow corner after its slew sizing and resizes, from
the root down, each child more than 20 ps ahead of or behind its siblings'
mean register arrival by one cell step. On G1's placement it resized 131,
75, 38 and 27 cells in four rounds and cut the spread of register arrival
at placement from 0.383 to 0.325 ns, but after the post-tree repair and
global route the skew was 0.394 against 0.408 ns and the worst slack +0.001
against +0.006 ns. A one-step resize moves a branch by 30 to 60 ps, and most
steps that would slow an early branch break the level's slew target, so the
stage has little room. It was dropped; the setting stays in the flow, off,
so that T5 can be repeated.

M3. Repair stops once a path has its margin on the flow's own wire
estimate, which is nominal, and the extracted slow corner takes up to 12%
more capacitance. The paths that G1 left near zero were each one weak cell
(``buf_1``, ``inv_1``, ``nor2_1``) driving 100 to 200 fF. Repair with 0.15 ns
of margin at placement, after the tree and on the routed database, and
0.20 ns after global route, sizes those drivers while the paths still have
slack. G2 met 8.0 ns with +0.240 ns at sign-off, more than predicted. Its
routed database came to the ECO stage with +0.12 ns on the extracted
parasitics, and the ECO's repair to its 0.15 ns margin left +0.240 ns; G1's
came with +0.04 ns, which its margin of 0 left as it was. Hold stayed met,
and the power rose by the amounts of section 5. The bank address net that failed in G1 came to 297.9 fF in G2, within the
limit by 0.7%, with the same extraction as sign-off's.

3. Path classes before and after
================================

The classes of section 1 on R2 at 8.0 ns against G1 and G2, from
``scripts/report_path_classes.sh`` on each final database with its own
extracted parasitics (``runs/reports/path_classes_G2.txt`` for G2), are given
in the following table. Slack is the worst of the class, in ns.

=========================================== ============ ============ ============
Class                                       R2 at 8.0 ns G1           G2
=========================================== ============ ============ ============
SRAM read capture                           +1.197       +1.164       +1.164
Clock gate enables                          -0.116       +0.299       +0.555
Ports (setup)                               +0.214       +0.927       +0.859
Window-advance loop, window and records     +0.143       +0.040       +0.240
Window-advance loop, issue and staging      +0.091       +0.620       +0.952
control
Lane pixel select                           -0.061       +0.551       +0.654
Fetch and allocation control                -0.278       +0.205       +0.256
Coordinate generator                        +0.392       +0.704       +0.830
Other                                       +1.225       +0.890       +0.838
Worst setup                                 -0.278       +0.040       +0.240
Worst hold, fast corner                     +0.051       +0.032       +0.027
=========================================== ============ ============ ============

The SRAM inputs and the bank transport keep more than 1.5 ns in all three.
G2's worst path runs from the fetch controller's stage slot
``stage_slot_odd[2]_reg`` to a lane window register, 20 cells with 11 logic
cells, and 0.70 ns of it is one ``buf_1`` driving 104 fF. The window-advance
loop report, which counts only paths that start in the window block, gives
+0.745 ns for G2 at 8.0 ns, against +0.119 ns for R2 at 8.0 ns and +0.629 ns
for R2 at 8.51 ns.

The worst path of each class in G2 is one weak cell on a long wire
(gate enables, window registers, fetch control, lane select) or logic depth
with clock skew (the coordinate generator's 41 logic cells with 0.19 ns of
skew). Logic depth sets no limit at 8.0 ns, so the RTL is unchanged.

4. Clock tree before and after
==============================

The grade's tree is built by release 1.2's stage with release 1.2's
settings, on the grade's own placement. The tree stage's summary
(``reports/6_cts_tree.txt``) and the final stage's clock reports on the
extracted layout are compared in the following table.

====================================== ====================== ======================
Figure                                 Release 1.2 (R2)       Grade (G2)
====================================== ====================== ======================
Tree buffers                           1,666                  1,680
Leaf buffers (buf_2, buf_4)            1,051, 207             1,064, 205
Trunk buffers (buf_2, buf_4, buf_8)    88, 137, 81            83, 152, 73
Clock gates, of them clones            286, 151               288, 153
``clk`` insertion, slow: least, mean,  1.533, 1.875, 2.147    1.454, 1.804, 2.130
most, ns
``clk`` skew, slow / typical / fast    0.452 / 0.269 / 0.157  0.524 / 0.323 / 0.188
Register clock slew, typical           115 ps                 112 ps
Clock network power                    5.73 mW                6.07 mW
====================================== ====================== ======================

The arrival at the registers' clock pins at the slow corner was split by
tree level on each final database with its extracted parasitics (the
standard deviation of the means of each level's groups over the 6,539
``clk`` registers). In R2 the arrival's deviation is 0.072 ns, of which the
two halves of the H-tree below the root give 0.044 ns (means 1.926 and
2.015 ns). In G2 it is 0.090 ns, of which the two halves give 0.066 ns
(means 1.832 and 1.964 ns). The skew of the grade is therefore mostly the
H-tree's top split, which is balanced by geometry and not by load, and not
the trunk level. Both halves' buffers are already the largest cell of the
level, so the sizing of M2 cannot move them. An H-tree balanced by measured
delay at its top level (a slower cell or a longer wire on the early half) is
left for a later release; no check limits the skew, and the port registers
stay within 0.274 ns of the mean arrival.

5. Power
========

The grade draws 28.91 mW on the workload at 8.0 ns, of which 6.07 mW
is the clock network, against the goals of 32.0 and 10.0 mW. Release 1.2's
27.58 mW at 8.51 ns, scaled by the frequency, predicts 29.34 mW, which would
leave 2.66 mW of the budget for upsizing. The measured figure is 0.43 mW
below the prediction, because the workload's ring configuration and idle
gaps are timed in ns and do not shrink with the period, so the average
activity grows by less than the clock rate. The split by
``flow/report_power_split.py`` on G2's sign-off, against R2's, is given in
the following table.

================================ ============ ============ ========== ==========
Class                            R2, 8.51 ns, G2, 8.0 ns,  Change, mW Scaled by
                                 mW           mW                      the clock
                                                                      rate, mW
================================ ============ ============ ========== ==========
Clock tree buffers               5.022        5.319        +0.297     +0.320
Clock gates                      0.708        0.752        +0.044     +0.045
Registers                        12.708       13.279       +0.571     +0.810
SRAMs                            3.441        3.496        +0.055     +0.219
Repair buffers (3,817; 4,317)    2.090        2.367        +0.277     +0.133
Hold buffers (167; 180)          0.050        0.057        +0.007     +0.003
Logic                            3.555        3.639        +0.084     +0.227
Total                            27.576       28.909       +1.333     +1.757
================================ ============ ============ ========== ==========

Of the 2.66 mW left by the scaled figure, the grade's own measures took
about 0.15 mW: repair at 8.0 ns with M3's margins added 500 buffers, and the
repair buffers draw 0.14 mW more than their scaled share, and the 13 extra
hold buffers 0.004 mW. G1's power was not measured on its own, because its
sign-off refused the workload at 8.51 ns. No useful skew
was built, so none of it went there. The rest of the budget, 3.09 mW
against the measured figure, is unused.

6. Tried and dropped, and not tried
===================================

- The synthesis target of 6.6 ns (M1) gave release 1.2's netlist byte for
  byte, because the ABC script does not read it. It was dropped, and the
  comment of ``flow/config.mk`` and the specification's section 5 now say
  that the target has no effect.
- Balancing the tree by measured delay (M2, run T5) moved the skew by 14 ps
  and the slack not at all. It stays in ``flow/clock_tree.py`` behind
  ``CLOCK_TREE_BALANCE_ROUNDS``, which no release sets.
- Useful skew for the window registers and the SRAM capture registers was
  not built. After M3 no class fails, the window registers keep +0.240 ns
  and the SRAM read capture +1.164 ns, which the early SRAM clock of
  release 1.2 already gives it. A later clock on the window registers would
  take slack from the loop's issue and staging control, which they launch.
- Placement of the window and lanes against their fan-in was not tried.
  The picture of G2's worst paths (``runs/moura_pse_125.png``) shows them
  running from the fetch controller and the window in the east half across
  the lanes, and this is the next measure should a faster grade be asked
  for.
- No RTL was changed, since every class closes by the flow with logic depth
  to spare.

7. Result
=========

G2 is the grade's layout, and its sign-off with ``--record`` (commit
860c98f's flow, build ``build/moura_pse_125``) ended SIGNOFF PASS, 31 checks
passed. The release run on G2's build at commit 0a29d32 ended SIGNOFF PASS
with nothing pending (the run record of release 2.0), and run S10, ``make
signoff`` from a clean checkout of the same commit, rebuilt G2's final
database byte for byte (MD5 212382c2) beside the three releases, all four
signed off (the run record of S10). Its figures against the locked limits are given in the following
table. The window-loop, scan enable, spare cell and clock figures are those
of the project's own scripts on G2's database.

====================================== ========================= ====================
Target                                 Limit                     G2
====================================== ========================= ====================
Setup, func, slow                      not below zero at 8.0 ns  +0.240 ns
Hold, func and shift, fast             not below zero            +0.026 ns
Setup, shift, slow                     not below zero at 50 ns   +25.955 ns
Port budgets (source, output, mesh,    in ns as release 1.2      met (slack checks)
ring)
Workload power                         at most 32.0 mW           28.91 mW
Clock network power                    at most 10.0 mW           6.07 mW
Static IR drop                         3% per rail               0.110% (1.33 mV)
Die area                               at most 2,505,000 um2     2,504,598 um2
Groups per cycle, throughput margin,   -, at least 1.0, 0        0.977, 1.034, 0
excess stalls
Groups per microsecond                 reported                  122.1 (114.8 at
                                                                 8.51 ns)
Register clock slew, typical           at most 140 ps            112 ps
Port registers against the mean        within 500 ps             within 0.274 ns
arrival
Window-advance loop, slow              reported against 8.51 ns  +0.745 ns (R2:
                                                                 +0.629 ns at 8.51)
Scan enable insertion, slow            at most 5.0 ns            1.768 ns
Scan enable hold at the SE pins, fast  met                       +0.513 ns
Spare cells, reach                     within 150 um             139.5 um
DRC, LVS, antennas                     clean                     clean
Pins, pin order, outline               release 1.2's             unchanged (frozen
                                                                 check)
====================================== ========================= ====================

The project's own scripts were run on G2's database one by one before
``make signoff`` ran them: the scan shift simulation (9 chains, 1,332
shift cycles), the four-state check on the final netlist, the flow check,
the window-loop report, the scan enable report, the spare cell report, the
path class report and the power split (all passed). ``make FLOW_RELEASE=125
views-selftest`` refused all 20 damaged copies of G2's views and passed the
intact one, and ``make FLOW_RELEASE=125 window-registers-selftest`` saw the
window-loop and path class reports refuse G2's database with a window gate
clone renamed.

Open after the grade:

- The hold margin at the fast corner is +0.026 ns, from a scan input to a
  staging register's scan data pin, against release 1.2's +0.064 ns.
- The bank address net ``u_line_buffer.u_bank_even_hi.write_address[2]``
  loads its register with 297.9 fF against the limit of 300 fF at the slow
  corner. The ECO stage sizes drivers only over the limit, so a rebuild
  whose routing lengthens that net by 1% would fail the electrical check,
  as G1 did.
- The skew at the slow corner is 0.524 ns against release 1.2's 0.452 ns,
  most of it from the H-tree's top split (section 4).
- The final stage's own hold figure times both corners in one session and
  reads +0.050 ns where sign-off, one corner at a time, gives +0.026 ns.
