.. ============================================================================
.. eco1_scan_enable.rst  ECO 1, the timed scan enable tree
.. ============================================================================

===================================
Run record: ECO 1, scan enable tree
===================================

1. Cause
========

Release 1.0 leaves ``scan_en`` untimed in every mode. The flow declares every
path from ``scan_en`` and ``test_mode`` false (``flow/load.tcl``), and both
sign-off modes hold them by case analysis, so placement repaired the net's
fanout with chains of ``sg13g2_buf_1`` and nothing measured their delay. On
release 1.0's final database, with the shift constraints of ECO 1 and the
extracted parasitics, the project's scan enable report gives::

    corner   depth  buffers      insertion ns    load slew ns     SE setup/hold
    slow      92/1     1078      36.418/0.214     1.036/2.507     -10.066/0.147
    fast      92/1     1078      14.648/0.087     0.337/2.507      13.885/0.008
    report_scan_enable: FAIL (insertion 36.418 ns at slow over 5.0 ns, ...;
                              shift setup -10.066 ns at slow, ...)

The blanket false path stays in the frozen 1.0 flow, so that ``make`` still
rebuilds release 1.0 exactly. The next full rebuild of the block must replace
it with the bound that ECO 1's shift constraints use: ``scan_en`` free, with
40% of the shift period against both clocks.

2. Fix
======

``make eco1`` runs ``flow/eco1_scan_enable.py`` on release 1.0's final
database and the flow's own final stage on its result, in
``build/moura_pse_eco1``. The script removes the 1,078 buffers reached from
the port, collects their 7,029 loads and builds a tree for them from their
placement. The loads of a level are split in two along the longer side of
their bounding box until each group fits the level's fanout, and a buffer is
placed at each group's centroid. The next level clusters those buffers in
the same way, until the root, beside the port, drives what is left. Every
released cell is locked while the new ones are legalized, then only the port's
net and the tree's nets are routed (incremental global route, detailed
route, antenna check), and the final stage adds filler and extracts.

The levels follow from the Liberty fanout limit of 8 on every pin: 7,029 loads
need 879 leaf buffers, then 110, 14 and 2, which the root drives. Each
level's cell was chosen for its load and its net bound for its slew, so that
the slew at the level's loads stays under a fifth of the cells' 2.507 ns limit
at the slow corner. The settings and the figures of run C1 are given in the
following table.

======= ==================== ======= ============= ============= ============= ===========
Level   Cell                 Count   Net bound,    Longest net,  Mean net,     Worst load
                                     um            um            um            slew, ns
======= ==================== ======= ============= ============= ============= ===========
Root    ``sg13g2_buf_16``    1       3,000         2,461         2,461         0.448
4       ``sg13g2_buf_16``    2       2,200         1,752         1,603         0.225
3       ``sg13g2_buf_8``     14      1,000         688           558           0.169
2       ``sg13g2_buf_4``     110     500           311           195           0.154
1       ``sg13g2_buf_2``     879     300           231           66            0.245
======= ==================== ======= ============= ============= ============= ===========

Net lengths are half-perimeters of the placed pins, the bound the script
checks. The script was seen to stop on a bound once, with the leaf bound set
to 200 um::

    level 1: 879 x sg13g2_buf_2, fanout up to 8, net half-perimeter mean 66 um, longest 231 um (limit 200)
    [ERROR FLOW] level 1 has a net of 231 um, over its 200 um

The ECO's shift constraints (``constraints/moura_pse_eco1.shift.sdc``) read
the common constraints, remove the case analysis on ``scan_en`` and give it
the shift budget of 20 ns against ``ring_clk`` as well as ``clk``. The
functional constraints are those of release 1.0, and ``test_mode`` stays a
case value in both modes.

3. Run C1
=========

Run C1 ran ``make eco1`` and ``make views-eco1`` on a copy of run S6's build
(release 1.0) at 8 threads. The script's lines were these::

    released chains: 1078 buffers, 7029 loads (sg13g2_sdfrbpq_1/SCE, sg13g2_sdfrbpq_2/SCE, sg13g2_slgcp_1/SCE)
    level 1: 879 x sg13g2_buf_2, fanout up to 8, net half-perimeter mean 66 um, longest 231 um (limit 300)
    level 2: 110 x sg13g2_buf_4, fanout up to 8, net half-perimeter mean 195 um, longest 311 um (limit 500)
    level 3: 14 x sg13g2_buf_8, fanout up to 8, net half-perimeter mean 558 um, longest 688 um (limit 1000)
    level 4: 2 x sg13g2_buf_16, fanout up to 8, net half-perimeter mean 1603 um, longest 1752 um (limit 2200)
    root: sg13g2_buf_16 at (3270.9, 480.5) um, driving 2, net half-perimeter 2461 um
    new cells: 1006, removed: 1078, legalization moved them 4.2 um on average, 30.9 um at most
    nets rerouted: 1007
    route violations 0

The detailed router reported 2,819 violations after its first pass and
none after its fifth. The ECO stage took 4.5 minutes and the final stage 1.5.

The scan enable report on C1's final database gives::

    corner   depth  buffers      insertion ns    load slew ns     SE setup/hold
    slow       5/5     1006       1.583/1.348     0.245/2.507      24.986/1.063
    typ        5/5     1006       1.052/0.881     0.161/2.507      26.805/0.680
    fast       5/5     1006       0.696/0.577     0.101/2.507      27.898/0.418
    report_scan_enable: PASS insertion 1.583 ns at slow within 5.0 ns, scan enable hold 0.418 ns at fast

The tree against release 1.0's chains is given in the following table.

=================================== ================ ================
Figure                              Release 1.0      ECO 1 (C1)
=================================== ================ ================
Depth, buffers from port to load    1 to 92          5
Buffers                             1,078            1,006
Insertion, slow, most               36.418 ns        1.583 ns
Insertion, typical, most            23.206 ns        1.052 ns
Insertion, fast, least              0.087 ns         0.577 ns
Worst load slew, slow               1.036 ns         0.245 ns
Scan enable setup, shift, slow      -10.066 ns       +24.986 ns
Scan enable hold, shift, fast       +0.008 ns        +0.418 ns
=================================== ================ ================

The fast corner's least insertion (0.577 ns) is what holds the SE pins: the
port's minimum external delay is 0 ns at the mean clock arrival, and the tree
must not reach a load before that load's own clock edge plus its hold time.

4. Sign-off
===========

``signoff run signoff/moura_pse_eco1.toml`` compares C1's final database with
release 1.0's. The frozen check keeps ports, logic, clock tree, placement,
pins, pin order and outline, and lists the 1,078 removed buffers as its
exceptions (``signoff/moura_pse_eco1.except.toml``, written by
``make eco1-except``). Added cells need no entry. Equivalence runs against
release 1.0's final netlist, which holds the scan flops and chains, so the
configuration declares the scan logic as present from synthesis on and the
check compares it too. It passed with no note of a point left to random
runs. The sign-off figures against S6 are given in the following table.

=================================== ================ ================
Figure                              S6 (1.0)         C1 (ECO 1)
=================================== ================ ================
Setup, func, slow                   +0.094 ns        +0.077 ns
Hold, func, fast                    +0.047 ns        +0.046 ns
Setup, shift, slow                  +25.797 ns       +24.986 ns
Hold, shift, fast                   +0.047 ns        +0.046 ns
Window-advance loop, slow           +0.153 ns        +0.130 ns
Clock skew                          0.355 ns         0.362 ns
Clock-pin slew, typical             145.8 ps         145.9 ps
Port register skew to mean          0.178 ns         0.204 ns
Workload power                      35.27 mW         35.29 mW
Static IR drop                      0.071%           0.071%
Cell area                           878,509 um2      880,721 um2
=================================== ================ ================

The frozen check counted 1,006 cells added, 1,078 removed, none resized or
moved, and 2,425 nets rerouted. The ECO destroyed the wires of 1,007 nets,
so the detailed router also changed the wiring of 1,418 neighbouring nets
while it cleared its violations. DRC, LVS, antennas and routing passed with
no waiver.

C1's sign-off run, ``signoff run signoff/moura_pse_eco1.toml --record`` at 8
threads, ended ``SIGNOFF PASS moura_pse-eco1: 31 passed; not applicable:
levels, faults, record`` and wrote the configuration's first record to
``runs/signoff.csv``. It took 36 minutes for DRC and 45 in all.

Functional setup lost 17 ps. The worst path is the same fetch-controller path
as in S6 (``release_slot_odd[2]_reg`` to ``u_fetch_ctrl.alloc_top[4]_reg``),
and along it the extracted load of the clock leaf and of the launch flop's
output each rose by about 1 fF, where the new nets and the rerouted
neighbours run beside them. The window-advance loop, by the project's own
report, lost 23 ps in the same way. Shift setup is now set by the SE pins, with
``scan_en`` at the end of its 20 ns budget.

5. Not checked
==============

- The tree is timed at 20 MHz only. A capture at the functional frequency
  would need ``scan_en`` within 8.51 ns, which is neither a target nor timed.
- The script's net bounds are half-perimeters of placed pins, not routed
  lengths.
- The incremental global route prints no overflow report. Its own error on
  congestion would stop the stage, and none came.
- The picture shows the tree's nets coloured by level over the routed layout
  (``runs/moura_pse_eco1.png``). Release 1.0's chains are in
  ``runs/reports/scan_enable_1v0.png``.
