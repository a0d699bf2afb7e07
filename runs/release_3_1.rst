.. ============================================================================
.. release_3_1.rst  Release 3.1 sign-off run, the staging-slot repair
.. ============================================================================

=======================
Run record: release 3.1
=======================

1. Runs
=======

Release 3.1 is release 3.0's flow and outline on release 2.1's sources with
the staging-slot repair (run record of the staging-slot repair). Its release
run was ``signoff run signoff/moura_pse_3v1.toml --release -j 6 --out
build/signoff/3v1-release`` on the build of run F2, with the repository at
commit c529868. The record it compared against was written by F2's own
sign-off with ``--record`` and committed in c529868. The lock's pending list
holds rows for the staging cases of the bench, gate simulation and mutant
checks, and none was needed: those checks passed. The run took 24 minutes at
six jobs, beside W1K release 1.1's release run and a CI run.

2. Results
==========

Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  placement    3 of 3 items passed, 204 s
    PASS  frozen       2 of 2 items passed, 211 s
    PASS  grid         7 of 7 items passed, 297 s
    PASS  crossings    10 of 10 items passed, 335 s
    PASS  antenna      1 of 1 items passed, 460 s
    PASS  routing      6 of 6 items passed, 572 s
    PASS  lvs          11 of 11 items passed, 830 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  bench        16 of 16 items passed, 979 s
    PASS  parasitics   3 of 3 items passed, 983 s
    PASS  electrical   19 of 19 items passed, 985 s
    PASS  corners      12 of 12 items passed, 985 s
    PASS  slack        39 of 39 items passed, 986 s
    PASS  macros       11 of 11 items passed, 1063 s
    PASS  coverage     3 of 3 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  exceptions   3 of 3 items passed, 1206 s
    PASS  clocks       16 of 16 items passed, 1206 s
    PASS  constrained  19 of 19 items passed, 1206 s
    PASS  sdc          21 of 21 items passed, 1206 s
    PASS  gatesim      24 of 24 items passed, 1225 s
    PASS  rtl          7 of 7 items passed, 1435 s
    PASS  mutants      2 of 2 items passed, 1458 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS moura_pse-3v1: 32 passed; not applicable: levels, faults

Its figures equal F2's sign-off: setup +0.159 ns at the slow corner at
8.0 ns, hold +0.050 ns at the fast corner in both modes, shift setup
+25.709 ns, workload power 28.75 mW with ``clk`` at 8.0 ns, clock power
5.69 mW, IR drop 0.066%, cell area 792,358 um2, die area 2,006,476 um2
against the goal of at most 2,020,000 um2, 122.1 output groups per
microsecond, DRC, LVS and antennas clean. The frozen check kept the ports
and their order on each edge of the grade's floorplan database, which holds
release 2.0's pins. Release 3.1 is commit c529868 with F2's layout.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in F2's sign-off with ``--record`` and passed.
- Density was not checked, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- The RTL comparison rests on 20,000 random cycles for 67 of 22,498 compare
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
  a control survivor, which ``make proofs-3v1`` proves equal at every output on
  the repaired window.
