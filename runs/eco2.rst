.. ============================================================================
.. eco2.rst  ECO 2, the right-edge range error, and release 2.1
.. ============================================================================

===========================================================
Run record: ECO 2, the right-edge range error (release 2.1)
===========================================================

Release 2.1 is release 2.0's layout with one functional change, made from
its spare cells with metal and via layers only. Every cell, its place and
orientation, and the filler stay as they are. Timing figures are at 8.0 ns,
setup at the slow corner (1.08 V, 125 C, extracted maximum RC) and hold at
the fast corner (1.32 V, -40 C, minimum RC), with 5% derates.

1. The change
=============

Up to release 2.0 an output row whose first group lies on or past the
strip's last column is drawn wholly from that column, and nothing in the
status shows it. From release 2.1 such a row sets ``range_error`` (block
specification, section 2.2). In the RTL the term is

.. code-block:: systemverilog

   assign x_edge_first = p_row_first && p_x_edge[22:14] == {p_beats_m1, 3'b111};

and joins the ``range_error_set`` pulse under ``c_load``, as the existing
terms do. The compare takes the integer part only, which is exact because the
clamped position never exceeds ``(src_width - 1) << 14``. The RTL, bench,
model and case changes are ``eco/eco2_rtl.patch`` and
``eco/eco2_bench.patch``. ``make eco2-source`` applies them to a copy in
``build/moura_pse_eco2/source``, which ``design_eco2.json`` names, and the
frozen sources are not touched.

Release 2.1's cases flag ``rightedge`` (its second strip lies wholly past
the last column), keep the old check in a new case ``rightinside`` (rows
starting inside, later groups past the edge and back, flag clear), and add
``rightcolumn`` (every row starting on the last column), all in the
``areas_edges`` run. The ``reset_core`` run resets the core while the stage
before the step clamp holds such a row's first group, and checks that the
flag is clear afterwards. ``make eco2-qualifier-selftest`` applies
``eco/faults/eco2_no_load_qualifier.patch`` to a second copy and shows that
run failing there (``status 00001100 after the core reset``) and passing on
the copy itself. On release 2.1's sources sign-off's coverage reached
99.803% of lines and 99.263% of branches, and the mutants 30 of 30 and 19
of 20 in control logic, the survivor being the window's ``head_ready`` of
earlier releases. No mutant of the drawn set landed on the new term, so ten
were planted on it by hand in a scratch copy (term removed, row-first
inverted, each bit of the ``3'b111`` constant, a ``p_beats_m1`` bit flipped
or cleared, ``p_x_edge[14]`` inverted, the term stuck at 0, the term equal
to row-first alone, and the missing qualifier), and each failed
``areas_edges`` or ``reset_core``.

2. What synthesis added
=======================

Release 2.1's copy was synthesized with the grade's settings (``make
eco2-synth``), and ``flow/eco2_target.py`` compares its netlist with
release 2.0's. The full report is ``runs/reports/eco2_target.txt``::

    registers, clock gates and SRAMs: release 2.0 7034, release 2.1 7034
    added 0: none
    cone of range_error_set_reg/D: release 2.0 176 cells on 74 signals,
                                   release 2.1 200 cells on 89 signals
    signals read only in release 2.1 (15): p_beats_m1[5:0], p_x_edge[22:14]
    cells of the term in release 2.1's netlist: 25 (1 a21o_1, 1 a21oi_1,
      2 a22oi_1, 9 inv_1, 2 nand2_1, 2 nand2b_1, 2 nand3_1, 1 nor3_1,
      2 nor4_1, 2 o21ai_1, 1 xnor2_1)

The change needs no register and no clock sink. Synthesis folded the compare
into the existing ``x_error`` and ``p_y_negative`` terms, so its 25 cells
also read ``p_x_negative``, ``p_y_negative``, an inverted ``p_row_first``
and an inverted ``c_load``. The ECO builds the same next-state function in a
form that the spares allow: the compare and ``c_load && p_row_first`` are
ANDed, and the result is ORed with release 2.0's D function of
``range_error_set_reg`` (net ``_00002_``) just ahead of the flop. Release
2.0's netlist already holds ``c_load && p_row_first`` as the enable of the
retire register's clock gate (``u_coord_gen.u_retire_gate.enable``), so the
term taps it. The target is therefore these 17 nets of release 2.0:
``p_x_edge[22:14]`` and ``p_beats_m1[5:0]`` (register outputs), the retire
gate's enable, and the D input of ``range_error_set_reg``, whose old driver
becomes an input of the new OR.

3. Spares, reach and the plan
=============================

Each cluster holds two ``nand2_1``, two ``nor2_1``, two ``inv_1``, a
``buf_1``, a ``mux2_1`` and an ``a21oi_1`` (and a scan flop). A XOR takes
two of them, either ``a21oi(a, b, nor2(a, b))`` or ``mux2(b, ~b, a)``, so a
cluster holds two bit compares with a ``nor2_1`` to join them. The six
compared bit pairs take three clusters, and the AND of the rest and the OR
into the flop a fourth.

Reach. Every spare drives a net with a Liberty limit of 300 fF and 2.5 ns of
slew at the slow corner. Release 2.0's routed signal nets carry about
0.16 fF/um, and an x1 gate's delay grows by about 11 ps/fF at the slow
corner, so a new net costs about 2 ps/um. The binding budget is timing, not
the electrical limits (an x1 gate reaches 2.0 ns of slew, the flow's 20%
margin, near 1,000 um). On release 2.0's extracted layout the retire gate's
enable arrives at 5.854 ns and ``range_error_set_reg``'s D input has
+1.508 ns, so four x1 gates after the enable and the flop's setup leave
about 2.2 ns, or some 1,000 um of new wire in series. The compared registers
have +3.13 ns and more, and ``p_beats_m1`` over +6.9 ns. The change allows
clusters some 400 um apart, and the choice below keeps the taps on
``p_x_edge``, which the step clamp's position loop reads, within 270 um.

The registers lie at 880 to 1020 um by 540 to 630 um, the retire gate's
enable at (1022, 512) and ``range_error_set_reg`` at (860, 331). The
clusters and their roles are set in ``flow/eco2.mk`` and the gates in the
plan of ``flow/eco2_range_edge.py``:

=========== ============== ====================================================== =====
Role        Cluster        Logic                                                  Gates
=========== ============== ====================================================== =====
West        ``spare_020``  bits 0 and 5 (``p_x_edge[17]``, ``[22]``), their        7
            (864, 619)     ``nor2``, and ``nand2`` with ``p_x_edge[14:16]``
East        ``spare_023``  bits 1 and 2 (``p_x_edge[18]``, ``[19]``), their        6
            (993, 622)     ``nor2``, and ``nand2`` with the retire gate's enable
South       ``spare_022``  bits 3 and 4 (``p_x_edge[20]``, ``[21]``) and their     5
            (995, 375)     ``nor2``
Final       ``spare_019``  two ``nor2``, an ``inv``, ``a21oi`` with release 2.0's  5
            (862, 378)     D function on B1, ``inv`` to the D input
=========== ============== ====================================================== =====

The longest new net, from the east cluster's ``nand2_1`` to the final
cluster, has a half-perimeter of 372 um. The ECO's own report is
``runs/reports/eco2_route.txt``.

4. Predicted and measured slack
===============================

The prediction was made on the connected database before the route
(``eco2_netlist.odb``), with ``flow/eco2_timing.tcl`` on placement wire
estimates. Since the estimate reads differently from the extraction on every
net, the predicted figure is release 2.0's extracted slack plus the change
that the estimate shows between release 2.0 and the connected database. The
measured figure is ``flow/eco2_timing.tcl`` on release 2.1's final database
with its extracted parasitics (run E2).

A first trial of the same plan (E1, on the working tree of commit 43d4407
without the written connected database) had routed before the prediction
was written, so the prediction is not blind to it. E2 gave the same route
and figures.

============================================ ========== ========== ========== ==========
Path through                                 2.0        Change     Predicted  Measured
                                             extracted  estimated             (E2)
============================================ ========== ========== ========== ==========
``range_error_set_reg`` D, worst             +1.508     -0.490     +1.018     +1.274
New path, compare to D                       +1.508     -0.490     +1.018     +1.501
Spliced input, release 2.0's D function      +1.508     -0.275     +1.233     +1.274
``p_x_edge[14]`` Q                           +3.129     -0.051     +3.078     +3.069
``p_x_edge[15]`` Q                           +3.180     -0.064     +3.116     +3.105
``p_x_edge[16]`` Q                           +3.744     -0.063     +3.681     +3.675
``p_x_edge[17]`` Q                           +3.768     -0.066     +3.702     +3.688
``p_x_edge[18]`` Q                           +4.235     -0.093     +4.142     +4.135
``p_x_edge[19]`` Q                           +4.508     -0.139     +4.369     +4.378
``p_x_edge[20]`` Q                           +4.457     -0.293     +4.164     +4.197
``p_x_edge[21]`` Q                           +4.415     -0.332     +4.083     +4.084
``p_x_edge[22]`` Q                           +4.629     -0.061     +4.568     +4.559
``p_beats_m1[0]`` Q                          +7.025     -1.836     +5.189     +5.333
``p_beats_m1[1]`` Q                          +7.004     -1.870     +5.134     +5.311
``p_beats_m1[2]`` Q                          +6.940     -1.870     +5.070     +5.195
``p_beats_m1[3]`` Q                          +6.937     -1.572     +5.365     +5.385
``p_beats_m1[4]`` Q                          +6.956     -1.683     +5.273     +5.299
``p_beats_m1[5]`` Q                          +6.936     -1.805     +5.131     +5.355
Retire gate enable, through its driver       +2.830     -1.559     +1.271     +1.501
Retire gate enable, gating check             +2.830     -0.523     +2.307     +2.366
Position loop, ``p_x_edge`` to ``c_x``       +2.546     +0.000     +2.546     +2.532
Whole block, worst setup                     +0.240     +0.000     +0.240     +0.240
============================================ ========== ========== ========== ==========

The prediction held within 0.04 ns on every ``p_x_edge`` register and on
the position loop, whose worst paths do not pass the new gates. On the paths
through the new gates it was 0.02 to 0.48 ns pessimistic, most on the new
path itself, whose long wires the placement estimate takes at a higher
resistance and capacitance than the router's Metal2 to Metal4 give. No
driver was resized, since a metal-only change cannot. The step clamp's
compare in the position loop, which reads ``p_x_edge``, keeps +2.532 ns
(release 2.0: +2.546 ns). The tapped ``p_beats_m1`` registers lose about
1.7 ns because their worst path is now the new one, which still has
+1.50 ns.

5. Route and the nets that changed
==================================

``make eco2`` runs ``flow/eco2_range_edge.py`` on release 2.0's final
database (run E2, at 6 threads, on the tree of commit 43d4407 with the
written connected database of commit 285883a). The script releases each
used spare from ``dont_touch``, moves its inputs off their ties onto the
plan's nets, connects its output, and holds it again. One spare tie
(``spare_020_tie_0``) lost all its loads; it keeps its place with its output
open, and its net was removed, so that no net is left with a driver alone.
Only the changed nets lose their wiring, then the incremental global route,
the antenna check (no violation, so no jumper was needed and no diode was
considered) and the detailed route run. The final stage of the flow then
extracts; its filler step placed no cell. The script's report
(``runs/reports/eco2_route.txt``)::

    spare gates used: 23 in clusters spare_020 spare_023 spare_022 spare_019
    nets changed: 51 (23 new, 17 tapped, 11 spare tie nets kept, 1 removed)
    longest new net: eco2_low_12_load, half-perimeter 372.4 um
    antenna violations 0
    route violations 0
    other nets rerouted: 0 of 44592
    cells 136262, places and orientations as in the start database

E1's database went through a first partial sign-off (logic, timing,
layout and deck checks). Every check passed but power and IR, which did not
run: the power workload named the bench run with a ``+cases=`` plusarg that
held a path, and sign-off took it as neither a run nor plusargs. The bench
copy now reads the copy's cases by default, the runs carry no such
plusarg, and E2's sign-off ran them.

The detailed route began with 70 violations around the new pins and cleared
them in four passes (1 min 31 s). The count of other nets compares each
net's wiring, segment by segment, with release 2.0's. A comparison of the
two final DEF files agrees: the routing of exactly the 28 changed nets of
release 2.0 differs, 23 nets are new and one is gone, and no other net's
wiring moved. The final database is byte for byte the routed one
(MD5 b255080f), since the final stage adds no filler. The picture
(``runs/moura_pse_eco2.png``) shows the used gates, the new nets in green
and the tapped nets of release 2.0 in red.

.. image:: moura_pse_eco2.png
   :width: 50%


6. Timing before and after
==========================

Sign-off's figures on release 2.0 (G2, its ``--record`` run) and on
release 2.1 (E2, ``signoff run signoff/moura_pse_eco2.toml --record`` at
commit 28e5f3d, SIGNOFF PASS, 31 checks) are given in the following table.
Setup is the worst at the slow corner and hold the worst at the fast corner
of each mode.

=================================== ============== ==============
Figure                              Release 2.0    Release 2.1
=================================== ============== ==============
Setup, func, slow                   +0.240 ns      +0.240 ns
Setup, shift, slow                  +25.955 ns     +25.955 ns
Hold, func, fast                    +0.026 ns      +0.026 ns
Hold, shift, fast                   +0.026 ns      +0.026 ns
Hold, func, slow                    +0.149 ns      +0.149 ns
Clock skew, slow                    0.499 ns       0.498 ns
Port registers against mean arrival 0.274 ns       0.274 ns
Workload power, 8.0 ns              28.909 mW      28.914 mW
Clock network power                 6.071 mW       6.073 mW
Static IR drop                      0.110%         0.110%
Routed wire                         2,371,207 um   2,374,348 um
Cell area                           794,266 um2    794,266 um2
=================================== ============== ==============

Release 2.0's 26 ps of hold on a scan input path (``scan_in`` to a scan
data pin at the fast corner), the margin that rerouting could break first,
is 26.1 ps before and 26.3 ps after: the path's nets were not rerouted. The
bank write address register that release 2.0 loads with 297.9 fF against
300 fF (``u_line_buffer.u_bank_even_hi.write_address[2]_reg/Q``) carries
297.9 fF in both, since its net did not change. Sign-off's electrical check
passes with it as the worst pin. The window-advance loop keeps +0.745 ns.


7. Masks
========

``scripts/compare_masks.py`` compares release 2.0's and release 2.1's GDS
layer by layer, by cell definitions, top-cell placements and shapes, with a
flat XOR only on 50 um tiles where they differ. Its list is the integrator's
list of changed masks (``runs/reports/eco2_masks.txt``):

================= ================ =========== ======== =================
Layer             GDS              Class       State    XOR, um2
================= ================ =========== ======== =================
Metal1            8/0              metal       differs  0.39
Via1              19/0             metal       differs  2.38
Metal2            10/0             metal       differs  282.65
Via2              29/0             metal       differs  7.87
Metal3            30/0             metal       differs  365.44
Via3              49/0             metal       differs  0.87
Metal4            50/0             metal       differs  228.84
Via4              66/0             metal       differs  0.07
Metal5            67/0             metal       differs  0.25
All 25 others     -                base/metal  same     -
================= ================ =========== ======== =================

No base layer differs, no cell definition differs, and TopVia1 and TopMetal1
are unchanged. The run ends ``PASS`` in 19 s. ``make FLOW_RELEASE=125
masks-selftest`` shows it failing on a copy of release 2.0's stream with one
Activ shape of one cell instance moved by 5 nm (``FAIL``, Activ XOR
0.01235 um2), and passing on the stream against itself. Metal1 changes only
in the enclosures of the Via1 cuts at the changed pins. Keeping Metal4 to Metal5 and their vias would
need the tapped nets' own wiring kept and the new branches routed below
Metal4, which the stage does not do.


8. Spares left
==============

The spare report, given the ECO's list of used gates
(``build/moura_pse_eco2/reports/eco2_used_spares.txt``), checks the 23 as
connected and the others as tied, and gives the reach of each remaining gate
type as a figure of release 2.1, measured from every standard cell to the
nearest unused gate of that type:

================ ======== =============== ==========================================
Gate type        Unused   Farthest, um    Cell
================ ======== =============== ==========================================
``nand2_1``      147      158.9           ``_54833_``
``nor2_1``       142      229.7           ``_32219_``
``inv_1``        145      155.1           ``u_coord_gen.staged_lane_step[13]_reg``
``buf_1``        75       143.8           ``output22821``
``mux2_1``       72       223.9           ``u_coord_gen.c_x[6]_reg``
``a21oi_1``      71       229.0           ``_32219_``
``sdfrbpq_1``    75       140.3           ``g_lane[0].u_lane.window_even[62]_reg``
================ ======== =============== ==========================================

The cluster centres still lie within 139.5 um of every cell, but clusters
020, 023 and 022 have no ``nor2_1``, ``mux2_1`` or ``a21oi_1`` left, and 019
no ``nor2_1`` or ``a21oi_1``, so the next change in the coordinate generator
reaches up to 230 um for those types. ``make FLOW_RELEASE=125
spares-used-selftest`` shows the report failing when a used gate is left
out of the list, when the list names a gate that is still tied, and when it
names a tie, and ``make FLOW_RELEASE=1v2 spares-selftest`` still fails on
its damaged input.


9. Open and not checked
=======================

- The ECO changes nine metal and via masks, Metal4 to Metal5 among them.
  The tapped nets are rerouted whole, and two of them had Metal4 wiring, so
  keeping Metal4 and above would need their wiring held and the new branches
  routed below Metal4 (signoff's notes describe holding wires as special
  nets in a scratch session). Not tried.
- The prediction rests on placement estimates, which read 0.26 to 0.48 ns
  pessimistic on the new path; the extracted figures are the measured ones.
- The term's logic differs in form from the synthesized netlist, which
  folds it into the existing range terms. Equivalence proves the layout
  against that netlist with no point left open. The RTL check against
  release 2.1's sources leaves 71 of 22,336 points, all in the lanes' sums,
  to 20,000 random cycles, as it does on release 2.0.
- The review asked that the new case keep the flag clear "in both
  selections". The ``rightinside`` case checks it in both of its strips, and
  the bench states the flag of each of the three right-edge cases and fails
  on a case folder written before the new rule.
- The bench of release 2.1 runs at 8.0 ns, release 2.0's at 8.51 ns. At
  8.0 ns the third strip of ``multistrip`` starts 1,035 cycles late (1,030
  cycles over the allowance, 0.800 groups a cycle over the run against 0.972
  at 8.51 ns). Release 2.0's frozen RTL and bench give the same figures at
  ``+period_ns=8.0``, so the change does not cause it, and no goal reads
  these figures. A sweep of the period found it at 8.0 to 8.3 ns and not at
  7.0, 7.5, 8.4 or 8.51 ns, and a trace of the ring traffic shows the
  bench's host, which reads ``pending`` once per frame (8.6 us), sending
  the third strip's record as the 5.4 us strip before it ends, so that the
  strip waits for a fill (specification, section 7.3). The block's rate is
  not the limit; a host with short strips back to back must read the status
  more often.
- ``make eco2-qualifier-selftest`` relies on the queue depth and pipeline
  stages of the coordinate generator to hold a last-column row in the stage
  before the step clamp at the reset; it runs outside CI and sign-off.
- The spare report does not check that a used gate is its net's only
  driver, and it refuses a shared tie as the driver of a used input.

