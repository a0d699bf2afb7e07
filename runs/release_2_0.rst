.. ============================================================================
.. release_2_0.rst  Release 2.0 sign-off run, the 125 MHz speed grade
.. ============================================================================

=======================
Run record: release 2.0
=======================

1. Runs
=======

Release 2.0 is the 125 MHz speed grade of the block. Its release run was
``signoff run signoff/moura_pse_125.toml --release -j 2 --out
build/signoff/rel125`` on the build of run G2, with the repository at
commit 0a29d32. The record it compared against was written by G2's own
sign-off with ``--record`` and committed in 0a29d32, and the pending list
was empty. The two commits that followed while it ran changed documents
only, none of the run's inputs. The run took 31 minutes at two jobs,
beside the first two hours of run S10.

2. Results
==========

Every check passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 443 s
    PASS  equiv        6 of 6 items passed, 770 s
    PASS  lvs          11 of 11 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  power        4 of 4 items passed, 1298 s
    PASS  electrical   19 of 19 items passed, 1320 s
    PASS  slack        39 of 39 items passed, 1322 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS moura_pse-125: 32 passed; not applicable: levels, faults

Its figures equal G2's: setup +0.240 ns at the slow corner at 8.0 ns, hold
+0.026 ns at the fast corner, workload power 28.91 mW with ``clk`` at
8.0 ns, clock power 6.07 mW, IR drop 0.110%, cell area 794,266 um2, 122.1
output groups per microsecond, DRC, LVS and antennas clean, pins, pin order
and outline those of release 1.2's final database.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in G2's sign-off run and passed.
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
- The design's flow constraints in ``design.json`` name release 1.0's
  functional constraints at 8.51 ns, which the grade's functional mode does
  not list; the grade's mode gives its own at 8.0 ns.
