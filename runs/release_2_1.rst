.. ============================================================================
.. release_2_1.rst  Release 2.1 sign-off run, ECO 2 on the 125 MHz grade
.. ============================================================================

=======================
Run record: release 2.1
=======================

1. Runs
=======

Release 2.1 is the 125 MHz grade with ECO 2, the right-edge range error, as
a metal-only change of release 2.0's layout. Its release run was ``signoff
run signoff/moura_pse_eco2.toml --release -j 2 --out
build/signoff/eco2-release`` on the build of run E2, with the repository at
commit 0f23405. The record it compared against was written by E2's own
sign-off with ``--record`` and committed in 7632d1b, and the pending list
was empty. The commit that followed while it ran changed documents only,
none of the run's inputs. The run took 27 minutes at two jobs, beside the
first half hour of run S11 and a CI run.

2. Results
==========

Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  lvs          11 of 11 items passed, 668 s
    PASS  power        4 of 4 items passed, 703 s
    PASS  drc          3 of 3 items passed, 1097 s
    PASS  electrical   19 of 19 items passed, 1131 s
    PASS  slack        39 of 39 items passed, 1132 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS moura_pse-eco2: 32 passed; not applicable: levels, faults

Its figures equal E2's sign-off: setup +0.240 ns at the slow corner at
8.0 ns, hold +0.026 ns at the fast corner, workload power 28.91 mW with
``clk`` at 8.0 ns, clock power 6.07 mW, IR drop 0.110%, cell area
794,266 um2, 122.1 output groups per microsecond, DRC, LVS and antennas
clean. The frozen check kept ports, pins, pin order, outline, base layers
(every cell in its place, the filler included) and the clock tree of
release 2.0's final database, with no exception listed.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in E2's sign-off with ``--record`` and passed.
- Density was not checked, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- The RTL comparison rests on 20,000 random cycles for 71 of 22,336 compare
  points in the lanes' sums, compares with ``scan_en`` at 0 only, and leaves
  the ``scan_out`` outputs out.
- The crossing check takes ``scan_en`` and ``scan_in`` as 0, so it does not
  search the scan chains, and the reset crossing of ``rst_n`` in shift mode is
  listed with a reason and not verified.
- Activity for power comes from a simulation without cell delays, so glitch
  power is left out. The IR drop is static, with every TopMetal1 pin shape
  held at the ideal supply.
- The mutant check still lists the window's ``head_ready`` without reset as
  a control survivor, which ``make proofs`` proves equal at every output.
