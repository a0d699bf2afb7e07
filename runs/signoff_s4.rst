.. ============================================================================
.. signoff_s4.rst  First sign-off pass from a clean checkout
.. ============================================================================

===================================
Run record: sign-off pass of run S4
===================================

1. Run
======

Run S4 was ``make signoff`` on a clean checkout of commit 125871c, with 8
threads and an empty build folder. The commit differs from S3's only in the
locked limits, which now bound the die area and state the planned cell count.
The run rebuilt the level from synthesis to the GDS and the views, ran
``signoff run signoff/moura_pse.toml`` whole, and then the project's own
scripts. It took 73 minutes, of which DRC in the sign-off command took 39.

2. Results
==========

Every check passed, the record included, so this is the block's first
SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 2319 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS moura_pse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own scripts passed as well::

    scan_shift_sim: PASS (30 s)
    run_x_check: PASS
    make signoff: PASS

The flow check and the twelve clock reports (two modes, three corners, each
with its pin listing) reported no failure. The window-advance loop report was
not yet part of ``make signoff`` at this commit.

The figures equal those of S3 to the last digit, so the flow repeats exactly
at 8 threads from a clean checkout. The main figures are given in the
following table.

========================== ============
Figure                     S4
========================== ============
Setup slack, slow          +0.042 ns
Hold slack, worst          +0.044 ns
Clock skew                 0.434 ns
Port register skew         0.205 ns
Clock slew, typical        129 ps
Cell area                  906,833 um2
Die area                   2,504,598 um2
IR drop                    0.078%
Power on the workload      39.5 mW
DRC, LVS, antennas         clean
========================== ============

3. What followed
================

S4 signs off the layout of commit 125871c. The findings on the clock tree and
the area account that came after it changed the tree stage and the repair
before it (clock_tree_size.rst), so its layout is not the one handed over.
Its database served the area account (area_growth.rst) and the integration
notes' first figures.
