.. ============================================================================
.. power_1v2.rst  Power recovery of release 1.2
.. ============================================================================

=======================================
Run record: power recovery, release 1.2
=======================================

1. Result
=========

Release 1.2 draws 27.58 mW on the workload, of which 5.73 mW is the clock
network, against 35.29 and 13.29 mW for release 1.1. The locked goals are
32.0 and 10.0 mW. The figures are those of sign-off on run R2, the whole
build of release 1.2 at 6 threads, split by ``flow/report_power_split.py``
as in power_1v1.rst (``runs/reports/power_1v2.txt``). The whole gain comes
from the clock tree. The registers, SRAMs and logic are within 1% of release
1.1, since the RTL and the workload are the same.

2. Split, release 1.1 against 1.2
=================================

The classes of power_1v1.rst are compared in the following table.

================================ ============= ============= ==========
Class                            1.1 (S8), mW  1.2 (R2), mW  Change, mW
================================ ============= ============= ==========
Clock tree buffers               10.727        5.022         -5.705
Delay buffers at the clock root  1.967         0             -1.967
Dummy loads of the tree builder  0.181         0             -0.181
Clock gates (135 in 1.1, 286)    0.415         0.708         +0.293
Registers                        12.819        12.708        -0.111
SRAMs                            3.441         3.441         0
Repair buffers                   2.083         2.090         +0.007
Hold buffers                     0.096         0.050         -0.046
Logic                            3.556         3.555         -0.001
Tie, spare, scan enable, fill    0.001         0.001         0
Clock group, sign-off            13.290        5.730         -7.560
Total                            35.286        27.576        -7.710
================================ ============= ============= ==========

3. Measures
===========

Each measure is listed in the following table with its prediction, made
before the run from trial T4 (power_1v1.rst, section 5), and the saving that
R2 measured.

=============================== =========================================== ========== ==========
Measure                         Part attacked                               Predicted  Measured
                                                                            saving, mW saving, mW
=============================== =========================================== ========== ==========
Clock tree from the sinks       tree buffers, delay buffers, dummy loads    7.0        7.56
                                and gates
Shared tie cells                leakage, 5,135 to 809 cells                 0.0        0.0
Scan enable tree in the flow    none in the workload                        0.0        0.0
Spare cells (975 cells)         adds leakage only                           0.0        0.0
=============================== =========================================== ========== ==========

The clock gates draw 0.29 mW more, because 151 of them are clones, and the
registers 0.11 mW less, because their clock pins see a faster edge.

4. Tree before and after
========================

The two trees are compared in the following table. Latency and skew are
those of the registers' clock pins on ``clk``, with extracted parasitics,
from the final stage's clock reports.

=================================== ============================= =============================
Figure                              1.1 (tree builder)            1.2 (R2)
=================================== ============================= =============================
Buffers, ``sg13g2_buf_16``          1,374                         8
Buffers, ``sg13g2_buf_8``           1,068                         138
Buffers, ``sg13g2_buf_4``           114                           361
Buffers, ``sg13g2_buf_2``           0                             1,159
Delay buffers, dummy loads          91, 332                       0, 0
Clock gates                         135                           286 (151 clones)
Levels on ``clk``, port to register 24 at most                    9 everywhere
Leaves, registers per leaf          1,490, 4.6                    1,258, 5.5
Latency, slow / typ / fast, mean    2.861 / 1.793 / 1.178 ns      1.875 / 1.172 / 0.743 ns
Skew, slow / typ / fast             0.380 / 0.231 / 0.167 ns      0.452 / 0.269 / 0.157 ns
Register clock pin slew, typ        146 ps                        115 ps
Hold buffers                        591                           167
=================================== ============================= =============================

Skew is larger at the slow and typical corners, since the tree is balanced
by structure, not by measured delay. The spread comes mostly from the trunk
level, where one buffer drives up to eight leaves over up to 400 um.

5. Tried and dropped
====================

The tree stage was tried on release 1.0's placed database (5_place of S8)
before R1, in runs T3 (tree stage only, placement parasitics) and T4
(through global route).

- Leaves of 60 um gave 3,063 leaves of 2.3 registers, and 120 um gave 1,809.
  180 um gave 1,268 leaves of 5.4 registers, still within the leaf slew.
- With gates left where placement put them, a gate drove a long wire to its
  first trunk buffer, its delay ranged from 0.17 to 0.75 ns, and the leaf
  inputs' arrival spread over 1.18 ns at the slow corner. Each gate now
  moves beside its trunk buffer, which gave a spread of 0.65 ns.
- A slew target of 250 ps above the leaves left buffers small and their
  delay load-dependent. 150 ps and then 120 ps brought the spread to 0.36 ns.
- Trunks of 250 um in place of 400 um needed 274 clones in place of 139 and
  narrowed the spread by only 0.03 ns, so they were dropped.
- Run R1 built the scan enable tree before repair, as ECO 1's stage placed
  it, and the clock tree stage then hung 152 cloned gates' test enables on
  its leaf nets. Repair buffered the nets that went over the fanout of 8
  with 70 ``sg13g2_buf_1``, and the scan enable report gave a depth of 7,
  3.291 ns of insertion and 1.371 ns of slew at the slow corner, within the
  targets but not the tree that was planned. R2 builds the scan enable tree
  after the clock tree, and gives 5 levels, 1.584 ns and 0.254 ns. R1 drew
  27.60 mW, 5.74 mW of it in the clock.
- The tree builder with smaller cells and no delay chains was not tried
  again. Without its delay chains, release 1.0's run T2 clocked the
  ``out_valid`` register 0.785 ns before the mean arrival.

6. Input to a later release
===========================

The RTL is frozen for releases 1.0 to 1.2, so the causes that lie in it are
recorded here with their figures from R2's workload.

- The 503 registers behind no gate (474 on ``clk``, 29 on ``ring_clk``)
  draw 2.39 mW, 4.7 uW each, against 1.6 uW for each of the 6,391 gated
  registers. Enables on the ungated registers whose data holds still would
  bring them towards the gated figure.
- 94 of the 286 gates open at all in the workload, at a mean of 30% of the
  cycles. The window's gate, with 193 registers, is open 99% of the cycles,
  so finer gating of the window registers is where coverage could still
  gain.
- The SRAMs' internal power is charged only with their enables high. In the
  bank ``u_bank_even_lo`` the read port is enabled in 37% of the cycles and
  the write port in 20%, and the four banks draw 3.30 mW.
- Lane 0 holds the shared lane logic, 8,877 cells and 1.15 mW.
