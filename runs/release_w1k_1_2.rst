.. ============================================================================
.. release_w1k_1_2.rst  W1K release 1.2 sign-off run, the row fraction reset
.. ============================================================================

==============================
Run record: W1K release 1.2
==============================

1. Runs
=======

W1K release 1.2 is the W1K derivative with the staging-slot repair and the
row fraction reset (run record of the row fraction reset). Its release run
was ``signoff run signoff/moura_pse_w1k.toml --release -j 8 --out
build/signoff/w1k-release`` on the build of run K6, with the working tree
of commit 746b039 and the record that S15's sign-off of the derivative
wrote with ``--record``, committed unchanged in fb5674b. K6's final
database equals S15's byte for byte. Nothing was pending. The run took 23
minutes at eight jobs, beside the end of S15.

2. Results
==========

Every check passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  placement    3 of 3 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  grid         7 of 7 items passed, 328 s
    PASS  frozen       2 of 2 items passed, 386 s
    PASS  antenna      1 of 1 items passed, 414 s
    PASS  bench        16 of 16 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 486 s
    PASS  electrical   19 of 19 items passed, 486 s
    PASS  crossings    10 of 10 items passed, 488 s
    PASS  corners      12 of 12 items passed, 490 s
    PASS  slack        39 of 39 items passed, 492 s
    PASS  macros       11 of 11 items passed, 643 s
    PASS  routing      6 of 6 items passed, 682 s
    PASS  exceptions   3 of 3 items passed, 768 s
    PASS  constrained  19 of 19 items passed, 768 s
    PASS  clocks       16 of 16 items passed, 769 s
    PASS  sdc          21 of 21 items passed, 769 s
    PASS  power        4 of 4 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1093 s
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  lvs          11 of 11 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  rtl          7 of 7 items passed, 1372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       45 of 45 items passed, 0 s
    SIGNOFF PASS moura_pse_w1k: 32 passed; not applicable: levels, faults

Its figures equal S15's sign-off: setup +0.164 ns at the slow corner at
8.51 ns, hold +0.053 ns at the fast corner in both modes, shift setup
+25.357 ns, workload power 30.24 mW on 1024-pixel strips, clock power
5.74 mW, IR drop 0.184%, die area 2,723,284 um2 against the goal of at most
2,760,000 um2, 116.2 output groups per microsecond, a throughput margin of
1.016 with no excess stall, DRC, LVS and antennas clean. The frozen check
kept the ports and their order on each edge of the grade's floorplan
database, which holds release 2.0's pins. W1K release 1.2 is commit
fb5674b with K6's layout.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in S15's sign-off and passed.
- Density was not checked, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- The RTL comparison rests on 20,000 random cycles for 71 of 22,710 compare
  points in the lanes' sums, compares with ``scan_en`` at 0 only, and leaves
  the ``scan_out`` outputs out.
- The crossing check takes ``scan_en`` and ``scan_in`` as 0, so it does not
  search the scan chains, and the reset crossing of ``rst_n`` is listed
  with a reason and not verified.
- Activity for power comes from a simulation without cell delays, so glitch
  power is left out. The IR drop is static, with every TopMetal1 pin shape
  held at the ideal supply.
- The extraction rules are nominal; the slow and fast corners take their
  capacitance times 1.12 and 0.88.
- The mutant check still lists the window's ``head_ready`` without reset as
  a control survivor; ``make proofs-w1k`` proved it equal at every output on
  the repaired window in W1K release 1.1 and was not run again, since the
  window is unchanged.

4. Not covered by the command
=============================

The project's own scripts ran on the same layout in S15 and passed, the
four-state check on the final netlist among them (12 output beats, no
fault).
