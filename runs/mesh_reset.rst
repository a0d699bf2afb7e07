.. ============================================================================
.. mesh_reset.rst  Row fraction reset, W1K release 1.2
.. ============================================================================

=================================================
Run record: the row fraction reset (W1K 1.2)
=================================================

W1K release 1.2 is W1K release 1.1 with a core reset on the mesh walker's
row fraction ``fy``, so that the project's four-state check passes on the
derivative's netlist. It was built from synthesis on in run K6 with the
derivative's settings unchanged, and signed off in run S15, ``make signoff``
from a clean checkout. Figures are at the slow corner (1.08 V, 125 C) with
5% derates and 0.26 ns of setup uncertainty for setup, and at the fast
corner for hold, unless a line says otherwise.

1. Cause
========

The four-state check failed on W1K release 1.1's synthesized and final
netlists. ``src_ready`` was unknown from 9,429 ns, a few hundred ns after
the first record, and ``out_valid`` soon after; no output beat came::

    X CHECK: src_ready is x at 9429.080 ns
    X CHECK: 0 of 12 output beats arrived, so out_data was not checked in full
    X CHECK: 0 output beats, 42416 faults
    X CHECK FAIL

``fy`` is clocked by the walker's gated clock and had no reset. The setup
state loads it with 0. In the netlist the next state of ``fy[0]`` is an
``a21oi_1`` whose inputs in the setup state are ``fy[0]`` and, through a
``nor2_1``, its complement. With two states that gives 0, but with ``fy[0]``
unknown from power-up it stays unknown, so the bit is never loaded. The
unknown reaches ``fy[1]`` at the walker's next step, then the mesh sums,
the first group's row, the fetch controller and the ready and valid
outputs. Sign-off's equivalence checks and two-state gate simulation
passed on K5, as the RTL's ``if (state == SETUP)`` gives the same 0. The
check passed on release 3.1's netlist, whose mapping of the same RTL
differs.

2. Fix
======

``repair/mesh_w1k_rtl.patch``, applied to the derivative's copy after the
staging repair, moves ``fy`` into a block of its own with the core reset
(``rst_n``), keeping its load in the setup state and its step at a row's
end. No other register needed a reset: the check on the new netlist
reports no fault. A copy of W1K release 1.1's sources with ``column`` and
``column_last`` reset instead, synthesized by the same rule, still failed
with 42,416 faults, so the column compare is not the cause. ``make FLOW_RELEASE=w1k mesh-reset-selftest`` synthesizes
a copy without the patch by the flow's own rule and requires the check to
fail on it with ``src_ready`` unknown. It did, with the figures above (5.5
minutes). Release 3.1 is unchanged.

=================================== ==================== ====================
Check                               Without the reset    With the reset
=================================== ==================== ====================
Four-state check, synthesized       FAIL, 0 of 12 beats, PASS, 12 beats,
netlist                             42,416 faults        0 faults
Four-state check, final netlist     FAIL (K5)            PASS (K6)          
Four-state check, RTL               PASS                 PASS
Logic cells, synthesis              36,314               36,248
Cell area, synthesis                611,201 um2          610,937 um2
=================================== ==================== ====================

The derivative's function checks ran on the patched copy before the
layout: sign-off's ``lock``, ``design``, ``bench`` (16 of 16), ``coverage``
and ``mutants`` (survivor ``head_ready``, as before), ``make w1k-mutants``
(19 of 19 killed), ``make w1k-lanes`` (``LANES`` 7 and 8) and ``make
w1k-x-check`` all passed.

3. Run K6
=========

K6 is the derivative's flow at 8 threads on the patched copy, with W1K
release 1.1's settings. Its first attempt stopped in the scan enable tree::

    level 1: 911 x sg13g2_buf_2, fanout up to 8, net half-perimeter mean 57 um, longest 321 um (limit 300)
    [ERROR FLOW] level 1 has a net of 321 um, over its 300 um

With 7,286 loads in 911 groups every group was full, and the bisection put
four write data registers inside the source channel (y 217 to 252 um) and
four read registers above the bank row (y 383 to 406 um) into one group.
``flow/scan_enable_tree.py`` now splits a group over its level's wire
limit in two along its longer side, and builds the tree as before where no
group is over. The stage then gave::

    level 1: 1 groups over 300 um split in two
    level 1: 912 x sg13g2_buf_2, fanout up to 8, net half-perimeter mean 56 um, longest 177 um (limit 300)
    level 2: 2 groups over 500 um split in two
    level 2: 116 x sg13g2_buf_4, fanout up to 8, net half-perimeter mean 170 um, longest 366 um (limit 500)

The following table gives the flow's own figures beside K5's.

============================================ ========== ==========
Stage                                        K5         K6
============================================ ========== ==========
Setup after placement repair, ideal clocks   +0.125     +0.128
Setup at global route                        -0.160     +0.164
Hold at global route                         +0.049     +0.059
Global route overflow                        0          0
Detailed route violations                    0          0
Setup, final stage, extracted                +0.365     +0.164
Hold, final stage                            +0.053     +0.050
============================================ ========== ==========

The routed ECO stage inserted 14 hold buffers, sized one gate for setup
and one bank address driver for slew, and rerouted 32 nets to no
violation. K6's LEF equals W1K release 1.1's byte
for byte, so the derivative keeps its slot; its six Liberty views change.

4. Sign-off
===========

S15 was ``make signoff SIGNOFF_RECORD=w1k`` from a clean checkout of
commit 746b039 with an empty build folder: release 3.1 at 6 threads and the
derivative at 8 beside it, after the grade's floorplan database. The
derivative was signed off with ``--record``, since the committed record
held K5's figures. It ended::

    SIGNOFF PASS moura_pse-3v1: 32 passed; not applicable: levels, faults
    make signoff-checks 3v1: PASS
    SIGNOFF PASS moura_pse_w1k: 31 passed; not applicable: levels, faults, record
    scan_shift_sim: PASS (98 s)
    report_window_loop: slack 0.391 ns  cells 22  logic cells 13 without buffers and inverters (57 s)
    report_scan_enable: PASS insertion 1.775 ns at slow within 5.0 ns, scan enable hold 0.507 ns at fast (321 s)
    PASS spares (8 checks)
    PASS the classes account for the whole 30.243 mW
    run_x_check: PASS
    make signoff-checks w1k: PASS
    peak memory in use: 26151 MiB at 20:39:17
    make signoff: 207 minutes
    make signoff: PASS for release 3.1 and W1K release 1.2

The four-state check on K6's final netlist gave 12 output beats and no
fault. The final databases equal F2's and K6's byte for byte (MD5
02cb2169 and 4c25e943); the GDS files differ from the working builds' only
in the date fields of their structure records (2,028 bytes, six in each of
338 records). The following table gives the derivative's sign-off figures
beside K5's.

================================= ============ ============
Figure                            K5 (W1K 1.1) K6 (W1K 1.2)
================================= ============ ============
Setup, slow, functional           +0.197 ns    +0.164 ns
Hold, fast, both modes            +0.061 ns    +0.053 ns
Shift setup, slow                 +25.087 ns   +25.357 ns
Workload power                    29.70 mW     30.24 mW
Clock network power               5.56 mW      5.74 mW
Macro power                       4.88 mW      4.88 mW
Static IR drop                    0.211%       0.184%
Die area, um2                     2,723,284    2,723,284
Cell area, um2                    799,049      801,805
Routed wire                       2,311 mm     2,409 mm
Groups per microsecond            116.2        116.2
================================= ============ ============

K6's worst setup path runs from ``stage_slot_even[2]_reg`` into lane 0's
window register through a ``buf_1`` that drives 191 fF. The workload power
rose by 0.54 mW with 4% more routed wire; no step was taken on it, since
the limit of 32.0 mW holds.

5. Not done
===========

- K6 is one run; no setting was varied. The scan enable tree's split was
  written for K6's stop and changes no tree without an over-limit group;
  S15 rebuilt release 3.1 byte for byte with it, and releases 1.2 to 3.0
  were not rebuilt.
- The views selftest and ``make proofs-w1k`` were not run on W1K release
  1.2. The views passed the flow's own read-back check, and the window is
  unchanged.
- ``make FLOW_RELEASE=w1k mesh-reset-selftest`` is not part of CI.
- The column-register copy of section 2 was a one-off experiment outside
  the repository.
