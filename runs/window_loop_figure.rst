.. ============================================================================
.. window_loop_figure.rst  Window-advance loop figure on the routed database
.. ============================================================================

=====================================================
Run record: window-advance loop on the final database
=====================================================

1. Finding
==========

The window-advance loop report gave +0.386 ns after placement in run P3 and
+3.221 ns on the final database of run S2, while the final stage's own path
groups gave +0.087 ns for the same loop on the same database. A loop that
gains 2.8 ns between placement and the extracted layout is not plausible, so
the report itself was read.

2. Cause
========

On a routed database the report extracted parasitics into the database with
``extract_parasitics`` and scaled them to the slow corner, but never wrote and
read them back as SPEF. The timer reads extracted parasitics only from SPEF,
so every signal net was timed without wire load. The final stage writes and
reads its SPEF, so its groups were right.

3. Fix
======

The report now reads the final stage's slow-corner SPEF beside the database.
Where there is none, it extracts, writes the SPEF and reads it back. Both
routes gave the same figures on the database of S2, with the script of
commit f411d53, as below.

::

    window loop  RC         read from /tmp/wl/final_slow.spef
    ends     endpoints     slack  cells  logic  worst endpoint
    window         193     0.177     22     12  g_lane[0].u_lane.window_odd[1]_reg/D
    records        144     3.209     12      5  u_window.g_record[5].value[14]_reg/D
    control         37     0.087     22     16  u_window.g_parity[1].filled[5]_reg/D
    gates           31     2.843     14     10  u_window.g_record[0].u_record_gate.u_cell/GATE
    window loop  slack 0.087 ns  cells 22  logic cells 16 without buffers and inverters

The following table gives the figures of S2's database before and after the
fix.

============================== ================== ==================
Figure                         Before             After
============================== ================== ==================
Loop slack, slow corner        +3.221 ns          +0.087 ns
Cells on the worst path        21                 22
Logic cells on the worst path  12                 16
Worst path                     ``head_ready`` to  ``settled`` to a
                               a lane window bit  staging fill flag
============================== ================== ==================

The worst path of the loop runs from the window's settle flag through the
issue decision to a staging fill flag, as it did after placement in P3. It
launches on the window's gated clock and is captured on the ungated tree, so
it depends on the latency balancing of the clock tree (clock_root_balance.rst).
``make signoff`` now runs the report on the final database, and the README
and the specification give the figure of the signed-off run.
