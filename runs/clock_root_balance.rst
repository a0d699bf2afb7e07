.. ============================================================================
.. clock_root_balance.rst  Delay buffers at the clk root
.. ============================================================================

===============================================
Run record: delay buffers at the ``clk`` root
===============================================

1. Finding
==========

The window-loop report of run S2 shows a chain of ``sg13g2_buf_16`` cells
(``delaybuf_69_clk`` to ``delaybuf_77_clk``) between the ``clk`` port and the
register tree, about 0.9 ns of the 2.67 ns mean insertion delay at the slow
corner. The SRAM clock pins are already taken off the builder's macro tree
(clock_tree_sram_clocks.rst), so the question was what the chain still
balances.

2. Cause
========

The tree builder log of the clock tree stage shows the split.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 133 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 474 sinks.
    [INFO CTS-0033] Balancing latency for clock ring_clk
    [INFO CTS-0036]  inserted 6 delay buffers
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 78 delay buffers

The 133 sinks of the ``clk`` trunk are the clock gates' clock pins. Each gate
drives a gated subtree of its own, two to five buffer levels deep, and the
builder counts that subtree as the gate's insertion delay. After the trees are
built, its latency balancer delays the faster branches with copies of the sink
buffer. The nine buffers at the root delay the 474 ungated registers by the
clock gate and its subtree, and 69 more delay the gated branches with shallow
subtrees (the group records and the strip writer's term registers, for
example) to the depth of the window and entry branches. The six on
``ring_clk`` do the same for its two gated branches.

3. Run without the balancing
============================

Runs T1 and T2 rebuilt the layout from the same synthesized netlist through
the clock tree stage and its repair, at 3 threads. T1 ran the flow of commit
9af0887, which builds the tree as S2 and S3 did, and it gave the same clock
figures as S2. T2 ran the flow of commit f411d53 with
``CTS_BALANCE_GATED = 0``, which passes ``-no_insertion_delay`` to the tree
builder. The figures in the following
table use placement wire estimates. Port registers are the registers that a
path from an input port ends at or a path to an output port starts from, and
their offset is the worst distance of their clock arrival from the mean of
all registers. Power is at the typical corner with the timer's default
activity.

=============================================== ====================== ======================
Figure                                          T1, balanced           T2, none
=============================================== ====================== ======================
Delay buffers                                   84                     0
Delay buffer area, um2                          3,810                  0
``clk`` latency at slow, min / mean / max, ns   2.31 / 2.67 / 2.98     1.65 / 2.54 / 3.05
``clk`` skew, slow / typical / fast, ns         0.433 / 0.307 / 0.224  1.236 / 0.819 / 0.577
``ring_clk`` skew at slow, ns                   0.111                  0.900
Port register offset, ``clk``, slow, ns         -0.110                 -0.785
Port register offset, ``ring_clk``, slow, ns    -0.087                 -0.778
Hold buffers after the tree                     318                    373
Setup WNS after repair, slow, ns                +0.046                 +0.096
Hold WNS after repair, ns                       +0.042                 +0.046
Clock network power, typical, mW                18.79                  17.54
=============================================== ====================== ======================

Without the balancing, the ungated registers are clocked up to 0.9 ns before
the gated ones. Setup still closed after repair at this placement, so the
paths between gated and ungated registers had room for that skew. The cost
shows at the ports. In T2 the output buffer's read pointer, which launches ``out_valid``,
is clocked 0.785 ns before the mean arrival from which the port budgets count,
and sign-off holds port registers within 500 ps of that mean in a block with
macros. T2 also needs 55 more hold buffers.

4. Decision
===========

The balancing stays. The specification's clocking section (section 4.5)
states what the delay buffers align and why. What it costs is 84
``sg13g2_buf_16``, 3,810 um2 and about 1.3 mW of clock power at the typical
corner. The builder takes its sink buffer as the delay cell. A smaller delay
cell would save part of that power, but the builder offers no choice of delay
cell, and no such run was made.

The setting ``CTS_BALANCE_GATED`` in the flow settings keeps the choice
visible. Its default is 1.
