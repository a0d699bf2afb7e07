.. ============================================================================
.. release_w1k_1_1.rst  W1K release 1.1 sign-off run, the staging-slot repair
.. ============================================================================

==============================
Run record: W1K release 1.1
==============================

1. Runs
=======

W1K release 1.1 is the W1K derivative with the staging-slot repair (run
record of the staging-slot repair). Its release run was ``signoff run
signoff/moura_pse_w1k.toml --release -j 8 --out build/signoff/w1k-release``
on the build of run K5, with the repository at commit c529868. The record
it compared against was written by K5's sign-off with ``--record`` and
committed in c529868. The lock's pending list holds a row for the
derivative and rows for the staging cases, and none was needed. The run
took 21 minutes at eight jobs, beside release 3.1's release run and a CI
run.

2. Results
==========

Every check passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  frozen       2 of 2 items passed, 257 s
    PASS  antenna      1 of 1 items passed, 299 s
    PASS  parasitics   3 of 3 items passed, 369 s
    PASS  electrical   19 of 19 items passed, 372 s
    PASS  placement    3 of 3 items passed, 372 s
    PASS  bench        16 of 16 items passed, 372 s
    PASS  corners      12 of 12 items passed, 374 s
    PASS  slack        39 of 39 items passed, 374 s
    PASS  crossings    10 of 10 items passed, 385 s
    PASS  clocks       16 of 16 items passed, 547 s
    PASS  exceptions   3 of 3 items passed, 547 s
    PASS  constrained  19 of 19 items passed, 547 s
    PASS  sdc          21 of 21 items passed, 552 s
    PASS  coverage     3 of 3 items passed, 552 s
    PASS  routing      6 of 6 items passed, 644 s
    PASS  macros       11 of 11 items passed, 778 s
    PASS  power        4 of 4 items passed, 908 s
    PASS  gatesim      24 of 24 items passed, 917 s
    PASS  lvs          11 of 11 items passed, 928 s
    PASS  ir           2 of 2 items passed, 1052 s
    PASS  rtl          7 of 7 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       45 of 45 items passed, 0 s
    SIGNOFF PASS moura_pse_w1k: 32 passed; not applicable: levels, faults

Its figures equal K5's sign-off: setup +0.197 ns at the slow corner at
8.51 ns, hold +0.061 ns at the fast corner in both modes, shift setup
+25.087 ns, workload power 29.70 mW on 1024-pixel strips, clock power
5.56 mW, IR drop 0.211%, die area 2,723,284 um2 against the goal of at most
2,760,000 um2, 116.2 output groups per microsecond, a throughput margin of
1.016 with no excess stall, DRC, LVS and antennas clean. The frozen check
kept the ports and their order on each edge of the grade's floorplan
database, which holds release 2.0's pins. W1K release 1.1 is commit c529868
with K5's layout.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in K5's sign-off with ``--record`` and passed.
- Density was not checked, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- The RTL comparison rests on 20,000 random cycles for 72 of 22,710 compare
  points in the lanes' sums, compares with ``scan_en`` at 0 only, and leaves
  the ``scan_out`` outputs out.
- The crossing check takes ``scan_en`` and ``scan_in`` as 0, so it does not
  search the scan chains, and the reset crossing of ``rst_n`` in shift mode is
  listed with a reason and not verified.
- Activity for power comes from a simulation without cell delays, so glitch
  power is left out. The IR drop is static, with every TopMetal1 pin shape
  held at the ideal supply.
- The extraction rules are nominal; the slow and fast corners take their
  capacitance times 1.12 and 0.88.
- The mutant check still lists the window's ``head_ready`` without reset as
  a control survivor, which ``make proofs-w1k`` proves equal at every output on
  the repaired window.

4. Not covered by the command
=============================

The project's four-state check fails on K5's netlist from gate-level
pessimism at the mesh walker's row fraction register (run record of the
staging-slot repair, section 6); it is not a sign-off check and stays
listed.
