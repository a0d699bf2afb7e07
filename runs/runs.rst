.. ============================================================================
.. runs.rst  Table of flow and bench runs
.. ============================================================================

===============
Moura-PSE runs
===============

1. Flow runs
============

Each flow run is listed in the following table with the stage it reached. Slack
is the worst at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of
setup uncertainty, on ideal clocks and placement wire estimates up to detailed
placement. Hold is the worst of the slow and fast corners. Cells are logic
cells of the synthesized netlist, buffers and ties aside. Area is the
synthesized standard-cell area. A dash means that the stage was not reached.

===== ========== ======= ============ ======== ========= ======= ========= ========= ======== ========= ===================
Run   Commit     LANES   Stage        WNS, ns  TNS, ns   Hold,   Overflow  DRC       Cells    Area, um2 Core, um
                                                         ns
===== ========== ======= ============ ======== ========= ======= ========= ========= ======== ========= ===================
P1    working    8       placement    +0.018   0.000     +0.017  -         -         38,514   -         3,316.32 x 737.10
      tree
P2    f509a5a    8       placement    +0.054   0.000     +0.024  -         -         40,437   655,100   3,363.36 x 748.44
P3    6fd5d2d    6       placement    +0.247   0.000     +0.024  -         -         35,669   600,889   3,292.80 x 733.32
S1    503363e    6       GDS, signed  +0.052   0.000     +0.017  0         0         35,667   600,889   3,292.80 x 733.32
S2    71da34d    6       GDS, ECO,    +0.042   0.000     +0.050  0         0         35,667   600,889   3,292.80 x 733.32
                         signed
S3    c20e8a9    6       GDS, ECO,    +0.042   0.000     +0.044  0         0         35,667   600,889   3,292.80 x 733.32
                         clean
S4    125871c    6       GDS, ECO,    +0.042   0.000     +0.044  0         0         35,667   600,889   3,292.80 x 733.32
                         signed off
T1    9af0887    6       clock tree   +0.046   0.000     +0.042  -         -         35,667   600,889   3,292.80 x 733.32
T2    f411d53    6       clock tree,  +0.096   0.000     +0.046  -         -         35,667   600,889   3,292.80 x 733.32
                         unbalanced
E1    32fdd34    6       global       -0.026   -0.026    +0.050  0         -         35,667   600,889   3,292.80 x 733.32
                         route
S5    32fdd34    6       GDS, ECO     +0.086   0.000     +0.043  0         0         35,667   600,889   3,292.80 x 733.32
S5e   8ae4fff    6       GDS, ECO     +0.094   0.000     +0.040  0         0         35,667   600,889   3,292.80 x 733.32
                         on S5
S6    8ae4fff    6       GDS, ECO,    +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         signed off
C1    working    6       ECO 1 on S6, +0.077   0.000     +0.046  -         0         35,667   600,889   3,292.80 x 733.32
      tree               signed off
S7    1a7d3fc    6       1.0 signed   +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         off; ECO 1   -0.284   -2.84     -0.030  n/a       0
                         failed
S7b   1d5a6e8    6       ECO 1 on S7, +0.077   0.000     +0.046  -         0         35,667   600,889   3,292.80 x 733.32
                         signed off
S8    1d5a6e8    6       1.0 and      +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         ECO 1        +0.077   0.000     +0.046  n/a       0
                         signed off
T3    working    6       1.2 clock    -         -        -       -         -         35,667   600,889   3,292.80 x 733.32
      tree               tree stage
                         on S8
T4    working    6       1.2 clock    +0.032   0.000     +0.051  0         -         35,667   600,889   3,292.80 x 733.32
      tree               tree on S8,
                         global route
R1    working    6       1.2, GDS     +0.316   0.000     +0.053  0         0         35,667   600,889   3,292.80 x 733.32
      tree
R2    working    6       1.2, GDS,    +0.231   0.000     +0.051  0         0         35,667   600,889   3,292.80 x 733.32
      tree               signed off
S9    17319bc    6       1.0, ECO 1   +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         and 1.2      +0.077   0.000     +0.046  n/a       0
                         signed off   +0.231   0.000     +0.051  0         0
G1    working    6       125 MHz,     +0.040   0.000     +0.052  0         0         35,667   600,889   3,292.80 x 733.32
      tree               GDS
T5    working    6       125 MHz      +0.001   0.000     +0.052  0         -         35,667   600,889   3,292.80 x 733.32
      tree               tree on G1,
                         global route
G2    working    6       125 MHz,     +0.240   0.000     +0.050  0         0         35,667   600,889   3,292.80 x 733.32
      tree               GDS, signed
                         off
S10   0a29d32    6       1.0, ECO 1,  +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         1.2 and      +0.077   0.000     +0.046  n/a       0
                         125 MHz      +0.231   0.000     +0.051  0         0
                         signed off   +0.240   0.000     +0.050  0         0
E1    working    6       2.1, ECO 2   +0.240   0.000     +0.051  0         0         35,609   600,782   3,292.80 x 733.32
      tree               on 2.0,
                         GDS, partial
                         sign-off
E2    43d4407    6       2.1, ECO 2   +0.240   0.000     +0.051  0         0         35,609   600,782   3,292.80 x 733.32
      and                on 2.0,
      285883a            GDS, signed
                         off
S11   0f23405    6       1.0 signed   +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         off; 2.1's
                         sign-off
                         killed
S12   3c83719    6       1.0, ECO 1,  +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         1.2, 125     +0.077   0.000     +0.046  n/a       0
                         MHz and 2.1  +0.231   0.000     +0.051  0         0
                         signed off   +0.240   0.000     +0.050  0         0
                                      +0.240   0.000     +0.051  0         0
F1    d62d9f3    6       3.0, 65%     +0.160   0.000     -       0         -         35,609   600,782   2,945.28 x 653.94
                         outline,
                         placement
                         and global   +0.151   0.000     +0.054
                         route;
                         GDS, signed  +0.196   0.000     +0.051  0         0
                         off
S13   c981fe5    6       1.0, ECO 1,  +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         1.2, 125     +0.077   0.000     +0.046  n/a       0
                         MHz, 2.1     +0.231   0.000     +0.051  0         0
                         and 3.0      +0.240   0.000     +0.050  0         0
                         signed off   +0.240   0.000     +0.051  0         0
                                      +0.196   0.000     +0.051  0         0                              2,945.28 x 653.94
K0    working    6       W1K preview  +0.128   0.000     -       -         -         35,609   600,782   3,437.76 x 763.56
      tree               on 2.1's
                         netlist,     +0.174   0.000     +0.046
                         placement
                         and tree
K1    working    6       W1K,         +0.128   0.000     -       0         -         35,952   606,718   3,443.52 x 763.56
      tree               density
                         0.74         -0.266   -1.372    +0.051
K2    working    6       W1K,         +0.128   0.000     -       0         -         35,952   606,718   3,443.52 x 763.56
      tree               density
                         0.85         -0.080   -0.080    +0.050
K3    working    6       W1K, delay   +0.163   0.000     +0.050  0         0         35,952   606,718   3,443.52 x 763.56
      tree               chains out;  -0.560   -2.040    +0.030
                         route
K4    ef7e3c0    6       W1K, Metal5  +0.152   0.000     +0.055  0         0         35,952   606,718   3,443.52 x 763.56
                         RC fitted;
                         GDS, signed  +0.117   0.000     +0.044  0         0
                         off
S14   72f83cf    6       1.0, ECO 1,  +0.094   0.000     +0.047  0         0         35,667   600,889   3,292.80 x 733.32
                         1.2, 125     +0.077   0.000     +0.046  n/a       0
                         MHz, 2.1,    +0.231   0.000     +0.051  0         0
                         3.0 and W1K  +0.240   0.000     +0.050  0         0
                         signed off   +0.240   0.000     +0.051  0         0
                                      +0.196   0.000     +0.051  0         0                              2,945.28 x 653.94
                                      +0.117   0.000     +0.044  0         0         35,952   606,718   3,443.52 x 763.56
F2    bec71a7    6       3.1, repair; +0.166   0.000     -       0         -         35,837   604,963   2,945.28 x 653.94
                         placement
                         and global   +0.118   0.000     +0.057
                         route;
                         GDS, signed  +0.159   0.000     +0.048  0         0
                         off
K5    bec71a7    6       W1K 1.1,     +0.125   0.000     -       0         -         36,314   611,201   3,443.52 x 763.56
                         repair;
                         placement
                         and global   -0.160   -0.550    +0.049
                         route;
                         GDS, signed  +0.365   0.000     +0.053  0         0
                         off
K6    3070079    6       W1K 1.2,     +0.128   0.000     -       0         -         36,248   610,937   3,443.52 x 763.56
                         fy reset;
                         placement
                         and global   +0.164   0.000     +0.059
                         route;
                         GDS          +0.164   0.000     +0.050  0         0
S15   746b039    6       3.1 and W1K  +0.159   0.000     +0.050  0         0         35,837   604,963   2,945.28 x 653.94
                         1.2 signed   +0.164   0.000     +0.053  0         0         36,248   610,937   3,443.52 x 763.56
                         off
===== ========== ======= ============ ======== ========= ======= ========= ========= ======== ========= ===================

S1, S2 and S3 are whole ``make signoff`` runs on the RTL of commit 6fd5d2d, S3
from a clean checkout (signoff_clean.rst). Their
slack is sign-off's own, extracted, with propagated clocks, and DRC counts the
kit deck's markers (route_first.rst, signoff_eco.rst). P1 ran on the RTL as it
stood before the fetch controller's fixes were
committed. Its capture registers had drifted from their banks
(place_capture_registers.rst). P3 is the first run at ``LANES = 6``
(lanes_choice.rst). T1 and T2 stop after the clock tree and its repair, with
and without the tree builder's latency balancing of gated branches
(clock_root_balance.rst). Their slack uses placement wire estimates with
propagated clocks. S4 is the first whole run that ended SIGNOFF PASS
(signoff_s4.rst). E1 stops at global route with the smaller clock buffers and
without hold repair before the tree (clock_tree_size.rst), and its slack uses
global-route estimates. S5 failed sign-off on one bank address pin's slew,
and S5e repeated its ECO and final stages with the ECO's new driver sizing
(eco_driver_sizing.rst). Their slack is the final stage's, on its extracted
parasitics.
S6 is the whole run of the handed-over layout. It failed only the record,
whose figures the smaller clock tree had moved, and the record was renewed on
its build (signoff_s6.rst). The release run on S6's build at commit
c5868e7 ended SIGNOFF PASS with nothing pending (release_1_0.rst).
C1 ran ECO 1, the scan enable tree, on a copy of S6's build, and its sign-off
run with ``--record`` wrote the first record of the ECO's configuration
(eco1_scan_enable.rst). Its overflow is blank, and n/a in the ECO 1 lines of
S7 and S8, because the incremental global route prints no report.
T3 and T4 tried release 1.2's clock tree stage on S8's placed database
(5_place of release 1.0), T3 through the tree stage alone with several
settings and T4 with the chosen ones through global route, at 4 threads.
R1 and R2 are whole builds of release 1.2 at 6 threads on the working tree
above commit fbe7cc8. R1 built the scan enable tree before repair, and R2
after the clock tree, which is the flow as committed. R2's sign-off with
``--record`` wrote the first record of release 1.2's configuration, and R1's
sign-off was stopped during DRC when R2 replaced it (power_1v2.rst). Their
slack is the final stage's, on its extracted parasitics. S9 is ``make
signoff`` of all three releases from a clean checkout of commit 17319bc
(signoff_s9.rst), whose lines give 1.0, ECO 1 and 1.2 in that order.
G1 and G2 are whole builds of the 125 MHz grade at 6 threads, G1 on the
working tree above commit 74d666e with release 1.2's flow at 8.0 ns, and G2
on the working tree of commit dc8103c with the repair margins that commit
860c98f sets. T5 tried the clock tree's balancing by measured delay on G1's
placement through global route. Their slack is the final stage's, on its
extracted parasitics; that stage times both corners in one session, and its
hold reads higher than sign-off's (G1: +0.052 against +0.032 ns). G2's
sign-off with ``--record`` wrote the record of the grade's configuration
(speed_125.rst). S10 is ``make signoff`` of the three releases and the
grade from a clean checkout of commit 0a29d32 (signoff_s10.rst), whose
lines give 1.0, ECO 1, 1.2 and the grade in that order.
E1 was the first trial of ECO 2 on the working tree, whose partial sign-off
could not run power and IR (eco2.rst, section 5). E2 is ECO 2 on G2's final
database (``make eco2`` at 6 threads): 23 spare
gates wired and 51 nets routed, no cell added, moved or resized. Its cells
and area are those of release 2.1's synthesized netlist, which the layout
does not use for placement; the layout's cells are G2's. Its slack is the
final stage's. Its sign-off with ``--record`` wrote the first record of
release 2.1's configuration (eco2.rst). S11 was ``make signoff`` of the
five releases from a clean checkout of commit 0f23405; it was stopped after
release 2.1's sign-off ran out of memory (signoff_s11.rst). S12 is ``make
signoff`` of the five releases from a clean checkout of commit 3c83719
(signoff_s12.rst), whose lines give 1.0, ECO 1, 1.2, the grade and 2.1 in
that order.
F1 is release 3.0's build at 6 threads on the working tree that commit
d62d9f3 holds (area_3v0.rst): its lines give setup after placement repair
with ideal clocks (the trial gate of +0.15 ns), setup and hold after the
routed repair at global route, and the final stage's figures on the
extracted layout. One trial closed, so its database went on to GDS
unchanged. Its sign-off with ``--record`` wrote the first record of release
3.0's configuration.
S13 is ``make signoff`` of the six releases from a clean checkout of commit
c981fe5 (signoff_s13.rst), whose lines give 1.0, ECO 1, 1.2, the grade, 2.1
and 3.0 in that order.
K0 to K4 are the W1K derivative's runs at 8 threads (w1k.rst); LANES is 6
and the cells and area are the derivative's synthesis, K0's release 2.1's.
K0 placed release 2.1's netlist with the 1024x32 banks in the derivative's
outline, and its lines give setup after placement repair and after the
tree. K1 and K2 give setup after placement repair and at global route, K3
at global route and on the extraction of its route before the ECO stage,
which stopped (RSZ-0074), and K4 at global route and the final stage's
figures on the extracted layout. K4's sign-off with ``--record`` wrote the
first record of the derivative's configuration.
S14 is ``make signoff`` of the seven releases from a clean checkout of
commit 72f83cf (signoff_s14.rst), whose lines give 1.0, ECO 1, 1.2, the
grade, 2.1, 3.0 and the W1K derivative in that order; the last line's cells
and area are the derivative's synthesis.
F2 and K5 are release 3.1's build at 6 threads and W1K release 1.1's at 8,
side by side, on the working tree that commit bec71a7 holds, with the
settings of releases 3.0 and W1K 1.0 unchanged (staging_repair.rst). Their
lines give setup after placement repair with ideal clocks, setup and hold
after the routed repair at global route, and the final stage's figures on
the extracted layout. K5's final stage reports +0.365 ns where its
sign-off gives +0.197 ns on an ``out_ready`` path into an output entry's
clock gate; the difference was not traced. Their sign-offs with
``--record`` wrote the first record of release 3.1's configuration and
renewed the derivative's.
K6 is W1K release 1.2's build at 8 threads on the working tree that commit
3070079 holds, with W1K release 1.1's settings (mesh_reset.rst); its first
attempt stopped in the scan enable tree stage, which commit 3070079 mended.
S15 is ``make signoff SIGNOFF_RECORD=w1k`` from a clean checkout of commit
746b039, whose lines give release 3.1 and W1K release 1.2 in that order,
sign-off's figures; its final databases equal F2's and K6's byte for byte
(mesh_reset.rst, section 4).
S7 was ``make signoff`` of both releases from a clean checkout. Release 1.0
passed with S6's figures, and ECO 1 failed because its sub-make rebuilt
release 1.0's final database without the ECO stage's sizing
(signoff_s7.rst). S7b reran ECO 1 and its sign-off on S7's build after the
fix, and passed with C1's figures. S8 signed off both releases in one
``make signoff`` from a clean checkout of the fixed commit (signoff_s8.rst).

2. Worst paths by group
=======================

The worst path of each group after placement in run P3 is given in the
following table. Depth counts cells on the path, buffers included.

================ ========= =======
Group            Slack, ns Depth
================ ========= =======
window loop      0.386     20
lane select      0.420     15
bank transport   4.790     2
SRAM read        1.019     1
inputs           3.415     1
outputs          2.865     1
================ ========= =======

The window-loop group is every path between registers of the window. Its worst
path in P3 runs from the window's settle flag through the issue decision to a
staging fill flag, so it is not yet the rotation into the window registers.

3. Bench runs
=============

The throughput figures of the sustained workload are given in
throughput_stalls.rst. The sign-off function checks of commit 6fd5d2d gave the
figures of the following table (``signoff run --only
lock,design,bench,coverage,mutants``).

===================== =======================================================
Check                 Result
===================== =======================================================
lock, design          Pass
bench                 Pass, 16 of 16 items, twelve runs
coverage              Pass, 3 of 3 items
mutants               Fail, 25 of 30 caught over all modules (26 needed)
===================== =======================================================

At commit a349ccb, with the right-edge case and the reset-release updates in
the bench, the mutant check caught 30 of 30 over all modules and 19 of 20 in
control logic. The remaining control survivor leaves ``head_ready`` of the
window without a reset. It changes no output, because every issue also needs
the reset ``head_valid``, but the prover did not settle it in its time.
