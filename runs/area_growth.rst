.. ============================================================================
.. area_growth.rst  Standard-cell area from synthesis to the routed layout
.. ============================================================================

=====================================================
Run record: standard-cell area growth to the layout
=====================================================

1. Runs
=======

The synthesized netlist at ``LANES = 6`` holds 600,917 um2 of standard cells
by their LEF sizes. The synthesis report gives 600,889 um2, because it takes
the Liberty areas, in which ``sg13g2_a22oi_1`` is 0.04 um2 smaller than its
LEF outline. The routed database of run S4 holds 906,834 um2, or 51% more.

``make area-report`` (``flow/report_area.py``) reads the final database and
the synthesized netlist and puts every instance into exactly one class. It
finds a class by the cell's LEF class (filler, antenna, tap), by the tie
masters of the flow settings, by comparing the instance name and master with
the synthesized netlist, and, for cells that synthesis did not make, by the
instance name prefix that the tool stage gives them. An instance that fits no
class stops the report, and a synthesized netlist with one instance line
removed was seen to stop it. It was run on the final database of run S4, the
whole ``make signoff`` build of commit 125871c from a clean checkout, and on
the working build in ``build/moura_pse``. The two differ only in the size of
one placement buffer, 5.4 um2 larger in S4.

2. Definition of the area figures
=================================

The figures of about 905,000 um2 and 64.56% are those of
``report_design_area`` in the final stage log, as below. That command counts
every instance but filler, macros included, over the core area::

    Design area 1558923 um^2 65% utilization.

The definitions are given in the following table, for the final database of
run S4.

====================================== ============== ==============
Figure                                 Area, um2      Of the core
====================================== ============== ==============
Standard cells without filler          906,834        37.56%
Filler (83,857 cells)                  814,493
Standard cells with filler             1,721,327      71.29%
Macros (4 banks and the mesh store)    652,089        27.01%
Standard cells without filler, macros  1,558,923      64.56%
Core                                   2,414,676
====================================== ============== ==============

3. Growth by class
==================

The classes of the final database of run S4 are given in the following table.
Synthesized area is the area that the same instances had in the synthesized
netlist. The 135 clock gates were made by synthesis and are counted with the
clock tree, unchanged. The 11 removed cells are synthesized cells that the
final database no longer holds, so they are not in the cell total.

=========================== ======== ================ ============ ============ ======
Class                       Cells    Synthesized, um2 Final, um2   Growth, um2  Share
=========================== ======== ================ ============ ============ ======
Synthesized, unchanged      28,636   258,390.5        258,390.5    0.0          0.0%
Scan flop swap              6,863    336,210.1        435,828.0    +99,617.8    32.6%
Resized by repair           97       2,072.0          2,839.5      +767.5       0.3%
Removed by the flow         11       79.8             0.0          -79.8        0.0%
Port buffers                188                       1,366.2      +1,366.2     0.4%
Placement buffering         4,679                     36,273.5     +36,273.5    11.9%
Fanout and slew buffering   100                       923.5        +923.5       0.3%
Timing repair               48                        440.9        +440.9       0.1%
Hold buffers                734                       11,985.9     +11,985.9    3.9%
Clock tree                  3,003    4,164.0          121,436.0    +117,271.9   38.3%
Tie cells                   5,135                     37,267.8     +37,267.8    12.2%
Taps                        0                         0.0          0.0          0.0%
Antenna diodes              15                        81.6         +81.6        0.0%
Total                       49,498   600,916.6        906,833.5    +305,916.9
=========================== ======== ================ ============ ============ ======

The report checks that the classes hold every instance of the database and that
their growth adds up to the difference of the totals::

    check instances  133360 listed, 133360 in the database
    check growth     classes +305916.9 um2, final less synthesized +305916.9 um2

Placement buffering is the electrical repair that timing-driven global
placement runs and keeps (``place`` buffers). Fanout and slew buffering is the
same repair in the later stages. The 31 flops that repair took from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` are counted as resized, so their
scan swap is in that row.

4. Causes
=========

The clock tree is the largest part. Every one of its 2,443 tree buffers and
84 delay buffers is ``sg13g2_buf_16`` (45.36 um2). The tree stage names no
leaf buffer, and the tree builder took ``sg13g2_buf_16`` for the leaves as well
as for the root (``Sink buffer is sg13g2_buf_16`` in its log). The 1,485
buffers that drive flops drive 4.64 flops each on average, and 817 of them
drive four or fewer, against the cluster size of 8. The report gives::

    clock tree by role: clkbuf 2443 (110814.5 um2), clkload 332 (2347.8 um2), clock gate 135 (4164.0 um2), clock_split 4 (181.4 um2), delaybuf 84 (3810.2 um2), sram_clock_buffer 5 (117.9 um2)
    clock buffers driving flops: 1485, 4.64 flops each on average, 817 with 4 or fewer

The scan flop swap is the price of full scan. ``sg13g2_sdfrbpq_1`` is
3.84 um wider than ``sg13g2_dfrbpq_1`` and the kit has no smaller scan flop.

Tie cells are placed one for each load, 3,995 of them on the ``RESET_B`` pins
of flops without a reset and 1,134 on the macros' tied BIST and delay pins.
Global placement replaces synthesis's two tie cells in that way, so that no
constant net spans the die.

Placement buffering comes from the fanout limit of 8 that the kit's Liberty
sets on every pin. Timing-driven global placement inserted 4,897 buffers in
two rounds (``Inserted 4862 buffers in 653 nets`` in the first), of which
4,679 remain. The scan enable takes 1,078 of the placement and fanout buffers
and the core reset mux (``_54810_``) 435. No timing bounds the scan enable,
because the flow's constraints declare its paths false and sign-off holds it
constant, so the electrical repair strings its buffers in chains up to 92
deep::

    placement and fanout buffers by the pin they repeat (deepest level): scan_en 1078 (92), _54810_ 435 (9), u_coord_gen.u_queue.look_select[2]_reg 60 (12), _27835_ 53 (8), _27547_ 49 (8), _42342_ 41 (5)

A tree for the same 7,029 loads needs about the same number of buffers, so
the chains cost delay on the scan enable, not area.

5. Hold buffers
===============

The hold buffers were checked in one session at each corner on the final
database of run S4 and its extracted parasitics (``final_slow.spef`` and
``final_fast.spef``), with the flow's libraries of that corner and the
functional constraints. The stage that inserted each buffer was read from the
stage databases of S4. For each buffer the session printed the worst hold
slack through its output and the early arrivals at its output and input, whose
difference is its delay::

    define_corners $corner
    foreach lib $libraries { read_liberty -corner $corner $lib }
    read_db final.odb
    set ::clock_tree_built 1
    read_sdc constraints/moura_pse.func.sdc
    read_spef -corner $corner final_$corner.spef
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match hold* $name]} continue
      puts "$name [get_property [get_pins $name/X] slack_min] \
        [get_property [get_pins $name/X] arrival_min_rise] [get_property [get_pins $name/A] arrival_min_rise]"
    }

A buffer whose path keeps more hold slack at both corners than the buffer's
own delay is not needed. The 87 chains of two buffers were then read from the
database, and in each chain buffers were taken away in order of delay while
the removed delay stayed below the chain's slack at both corners. The buffers
by the stage that inserted them are given in the following table.

=============================== ======== ============== ================================
Stage                           Buffers  More slack     Loads
                                         than own delay
=============================== ======== ============== ================================
Repair before the tree          293      270            SRAM inputs 209, logic 84
After the tree                  318      204            Flops 209, logic 109
Global route                    54       49             Flops
ECO                             69       69             Flops
All, chains counted together    734      571
=============================== ======== ============== ================================

The 571 buffers hold 9,300 um2. The clearest case is the repair before the
tree, which works on ideal clocks and buffers the SRAM inputs for their slow
corner hold time of 0.74 to 1.02 ns. The tree stage then clocks every SRAM
from a level above its read-capture registers, 0.62 to 0.79 ns ahead of them
at the slow corner and 0.26 to 0.33 ns at the fast corner. On the path
through ``hold21859``, for example, the bank's ``A_CLK`` is clocked at
0.851 ns and the register that writes it at 1.120 ns (fast corner), and the
path keeps 0.537 ns of hold slack with two buffers of 0.24 ns each. Of the
209 buffers that drive SRAM inputs, 199 have more slack than their own
delay. On the same parasitics the worst hold slack of the
design is +0.043 ns at the fast corner, while the worst path through a hold
buffer keeps +0.147 ns.

6. Avoidable area and flow mistakes
===================================

The avoidable parts are given in the following table. The savings are
estimates from the present database. No run has made them yet, and the
clock slew and hold must be checked in the run that does.

============================================= =============== ===================================
Part                                          Saving, um2     Change
============================================= =============== ===================================
Leaf clock buffers at ``sg13g2_buf_4``        about 45,800    Name a leaf buffer for the tree
                                                              builder
Hold buffers with more slack than their delay about 9,300     No hold repair before the tree, or
                                                              a repair that removes buffers
Tie cells shared by up to 8 nearby loads      about 32,600    Tie cells by cluster instead of one
                                                              for each load
============================================= =============== ===================================

The largest avoidable part is the size of the clock tree buffers, about
45,800 um2 at the leaves alone, with more if the inner levels were smaller or
the leaf clusters fuller. It is a flow mistake, in that the tree stage names
no leaf buffer. The hold repair before the tree is a flow mistake as well,
because the tree stage's own SRAM clocking makes most of its buffers
unnecessary. The tie cells follow a stated choice of the flow, so they are not
a mistake, but a cluster of loads could share one without a long constant
net. The scan swap, the placement and fanout buffering, the port buffers and
the antenna diodes are required by full scan, the fanout limit and the port
and antenna rules. The delay buffers (3,810 um2) balance the ungated
registers against the gated trees and stay, as the run record of the delay
buffers at the ``clk`` root explains.

7. Not checked
==============

The savings were not made in a run, so their effect on clock slew, skew,
hold and routing is not known. The hold check used the flow's own extraction
with its 12% capacitance spread, not sign-off's, and took each buffer's delay
from the rising edge. The scan enable chains are not timed in any mode, and
their delay was not measured.

8. Changes that followed
========================

The two flow mistakes were corrected in commit 32fdd34. The tree stage names
``sg13g2_buf_8`` for the trunk and ``sg13g2_buf_4`` for the leaves, and hold
is no longer repaired before the tree (clock_tree_size.rst). In the final
database of run S5, built from a clean checkout of that commit, the tree
buffers hold 84,386 um2 against 110,815 um2 in S4, the hold buffers number
593 against 734, and the design area with macros is 1,530,649 um2 against
1,558,923 um2. The leaf setting reached only the ungated registers' clusters,
so most of the leaf saving estimated above is still open. The tie cells were
left as they are.

9. Release 1.2
==============

Release 1.2 takes the savings left open above. The area report of run R2's
final database (``make FLOW_RELEASE=1v2 area-report``, excerpt in
``runs/reports/area_1v2.txt``) gives the classes that changed in the
following table, against release 1.0, whose tree and tie cells release 1.1
keeps. The tree buffers of release 1.0 are those of S5 above, and its other
figures those of S6.

=========================== ============ ============ =====================================
Class                       1.0          R2           Change
=========================== ============ ============ =====================================
Clock tree buffers, um2     84,386       19,372       tree from the sinks, no delay chains
Clock gates, cells          135          286          151 clones, 8,822 um2 in all
Hold buffers, cells         591          167          repaired on the new tree
Tie cells, um2              37,268       5,871        809 shared ties for 5,135
Scan enable tree, um2       chains       10,277       1,029 buffers in the flow
Spare cells, um2            0            11,975       75 clusters of 13 cells
Standard cells, um2         -            788,273      32.65% of the core, filler aside
=========================== ============ ============ =====================================

The spare cells are 1.5% of the standard-cell area, and they are counted
in it. Their leakage is below 0.001 mW.
