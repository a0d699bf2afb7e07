.. ============================================================================
.. clock_tree_size.rst  Clock buffer sizes and hold repair before the tree
.. ============================================================================

==============================================================
Run record: clock buffer sizes and hold repair before the tree
==============================================================

1. Finding
==========

The area account of run S4 (area_growth.rst) found two parts of the growth
that follow from the flow rather than from the design. Every one of the 2,443
clock tree buffers was ``sg13g2_buf_16``, and 817 of the 1,485 leaf buffers
drove four flops or fewer. Of the 293 hold buffers that the repair before the
tree inserted, 270 kept more hold slack in S4's final database than their
own delay, because the tree stage clocks every SRAM ahead of the registers
that drive its inputs.

2. Cause
========

The tree stage named a buffer list and a root buffer but no trunk or leaf
buffer, and the tree builder then took ``sg13g2_buf_16`` for both::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The repair stage after placement repaired hold on ideal clocks, where the
SRAM inputs need 0.74 to 1.02 ns at the slow corner.

3. Fix
======

The tree stage now names ``sg13g2_buf_8`` for the trunk and ``sg13g2_buf_4``
for the leaves (``CTS_TREE_BUF`` and ``CTS_LEAF_BUF``), and the root stays
``sg13g2_buf_16``. A leaf drives at most 8 scan flop clock pins within a
cluster of 50 um, which ``sg13g2_buf_4`` drives within the slew limits. Hold
is repaired only after the tree, on propagated clocks, at the tree stage,
after global routing and in the ECO.

4. Figures
==========

Run E1 rebuilt the layout of S4's synthesized netlist through global routing
with both changes, at 4 threads. The figures of the following table are at
global route, with propagated clocks and global-route wire estimates, against
S4 at the same stage. Clock power is at the typical corner with the timer's
default activity, after the tree's repair.

=============================================== ====================== ======================
Figure                                          S4                     E1
=============================================== ====================== ======================
Design area with macros, um2                    1,557,665              1,529,542
Hold buffers, tree stage and global route       318 + 54               293 + 236
Hold buffers before the tree                    293                    0
``clk`` latency at slow, min / mean / max, ns   2.25 / 2.63 / 2.98     2.51 / 2.89 / 3.25
``clk`` skew, slow / typical / fast, ns         0.490 / 0.315 / 0.222  0.476 / 0.306 / 0.213
Register clock pin slew, worst, slow / typ, ps  98 / 72                136 / 90
Port register offset, ``clk``, slow, ns         -0.110                 +0.081
Setup WNS, slow, ns                             -0.021                 -0.026
Hold WNS, ns                                    +0.050                 +0.050
Global route overflow                           0                      0
Clock power, typical, mW                        18.79                  14.57
=============================================== ====================== ======================

The trunk of ``sg13g2_buf_8`` adds about 0.26 ns of insertion delay at the
slow corner, and the leaf slew rises to 136 ps there, within sign-off's
150 ps at the typical corner (90 ps). Skew and slack stay where they were.
Without the repair before the tree, global routing repairs more hold (236
buffers against 54), but the total falls from 665 to 529.

The whole run S5 rebuilt the design with these settings from a clean
checkout of commit 32fdd34, and its global route equalled E1's figure for
figure. Its final database holds 1,275 ``sg13g2_buf_16``, 1,058
``sg13g2_buf_8`` and 110 ``sg13g2_buf_4`` tree buffers. The leaf buffer
setting reaches only the clusters of the ungated registers. The gated
subtrees keep ``sg13g2_buf_16`` where the builder's characterization chose
it, 1,126 of them at the level that drives flops. The tree buffers' area fell
from 110,815 to 84,386 um2. Taking ``sg13g2_buf_16`` out of the buffer list
would shrink those as well, but the register clock pin slew at the typical
corner is already 145 ps in S5, against sign-off's 150 ps, so that was not
tried.

The figures of S5 on its extracted layout, against S4, are given in the
following table. They come from the final stage's reports.

=============================================== ================ ================
Figure                                          S4               S5
=============================================== ================ ================
Setup WNS, slow, ns                             +0.042           +0.086
Hold WNS, ns                                    +0.044           +0.043
``clk`` mean latency, slow, ns                  2.581            2.864
``clk`` skew, slow, ns                          0.456            0.368
Register clock pin slew, typical, ps            129              145
Hold buffers                                    734              593
Design area with macros, um2                    1,558,923        1,530,649
=============================================== ================ ================
