.. ============================================================================
.. power_1v1.rst  Where release 1.1's workload power goes
.. ============================================================================

========================================
Run record: power account of release 1.1
========================================

1. Source
=========

Release 1.1 draws 35.29 mW on the workload at the typical corner, with
``clk`` at 8.51 ns and ``ring_clk`` at 50 ns. The figures below are from the
sign-off of ECO 1 in run S8 (``make signoff`` at commit 1d5a6e8), whose
per-instance table (``power/instances.tsv``) and clock grouping
(``power/clocks.log``) were split by ``flow/report_power_split.py`` against
the same final database. The split adds up to the run's 35.286 mW, so every
figure below is a part of that total. The full output is
``runs/reports/power_1v1.txt``.

The logic of the synthesized netlist is flat, so a logic cell is counted in
the unit of the nearest register or SRAM that its output reaches. The tree
level counts cells from the clock port, with a clock gate as a level of its
own.

2. Split by group
=================

The following table gives sign-off's four groups. The SRAMs are sign-off's
macro group, which its report folds into the sequential figure.

============== =========== ========== =======
Group          Instances   Power, mW  Share
============== =========== ========== =======
Clock          3,010       13.290     37.7%
Sequential     6,894       12.819     36.3%
Macro (SRAMs)  5           3.441      9.8%
Combinational  125,611     5.737      16.3%
Total          135,520     35.286     100%
============== =========== ========== =======

3. Split by class
=================

The classes are listed in the following table. Internal power is the cells'
own (short-circuit and internal nodes), switching power is that of the nets
they drive, and leakage is below 0.02 mW in all.

===================================== =========== =========== ============ ==========
Class                                 Instances   Internal,   Switching,   Total, mW
                                                  mW          mW
===================================== =========== =========== ============ ==========
Clock tree buffers                    2,452       6.584       4.140        10.727
Delay buffers at the clock root       91          1.463       0.503        1.967
Clock gates                           135         0.319       0.096        0.415
Dummy loads of the tree builder       332         0.181       0.000        0.181
Registers                             6,894       11.908      0.906        12.819
SRAMs                                 5           3.429       0.010        3.441
Repair buffers                        3,758       0.356       1.727        2.083
Logic of the six lanes                16,577      0.906       1.638        2.546
Logic of the coordinate generator     6,158       0.117       0.181        0.298
Logic of the fetch control            2,698       0.089       0.147        0.237
Logic of the other units and top      3,467       0.149       0.326        0.475
Hold buffers                          591         0.079       0.017        0.096
Tie cells, scan enable tree, fill     92,362      0.000       0.000        0.001
===================================== =========== =========== ============ ==========

The clock network alone is 38% of the power, and its 2,452 tree buffers and
91 delay buffers draw more than all registers together. The registers' own
12.8 mW is mostly the internal power of their clock pins (11.9 mW), which
the tree does not change except through the slew it gives them. Lane 0
holds most of the shared lane logic (8,884 cells, 1.15 mW).

4. The clock tree
=================

The tree buffers are split by cell in the following table. A leaf is a tree
cell that drives registers directly.

============== ======= ========== ================ ===================
Cell           Cells   Power, mW  Of them leaves   Registers per leaf
============== ======= ========== ================ ===================
sg13g2_buf_16  1,374   7.218      1,132            4.5
sg13g2_buf_8   1,068   4.272      281              4.8
sg13g2_buf_4   114     1.330      77               6.1
============== ======= ========== ================ ===================

The tree is 24 levels deep on ``clk``. Levels 1 to 11 hold the root's delay
chains (three cells a level, 0.05 mW each), and 2,520 cells with 7.82 mW sit
behind a clock gate. The tree builder gave every one of the 133 gated nets
an H-tree of its own, with ``sg13g2_buf_16`` at its last level
(``clkbuf_N_N__f``, 1,124 cells, 4.23 mW) and ``sg13g2_buf_8`` above it
(1,056 cells, 4.17 mW), so a gate with 46 registers got about 17 buffers.
Its sink clustering, which named ``sg13g2_buf_4``, served only the 474
ungated registers on the root net.

5. Measures for release 1.2 and their predicted savings
=======================================================

Each measure of release 1.2 is listed in the following table with the part
that it attacks and the saving predicted before the run. The clock tree
prediction comes from a trial of the new tree builder on release 1.0's
placed database (5_place of run S8) through global routing, timed with
the workload activity of run S8 annotated by pin name. The new tree's own
cells carry no annotation there and take the activity that the timer
propagates from the gates.

=============================== =========================================== ============
Measure                         Part attacked                               Predicted
                                                                            saving, mW
=============================== =========================================== ============
Clock tree from the sinks       tree buffers, delay buffers, dummy loads    7.0
                                (12.88 mW)
Latency balanced by structure   delay buffers (1.97 mW), part of the above  (in the
                                                                            above)
Shared tie cells                leakage of 5,135 tie cells (0.0003 mW)      0.0
Scan enable tree in the flow    none in the workload (scan_en held at 0)    0.0
Spare cells                     adds leakage only                           0.0
=============================== =========================================== ============

The trial gave 6.34 mW of clock power and 28.5 mW in all at global route,
against 13.5 and 35.5 mW for release 1.0's tree at the same stage and with
the same method. The measured savings are in power_1v2.rst.
