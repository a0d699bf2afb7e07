.. ============================================================================
.. release_1_2.rst  Release 1.2 sign-off run
.. ============================================================================

=======================
Run record: release 1.2
=======================

1. Runs
=======

Release 1.2 is the power recovery rebuild of the block. Its release run was
``signoff run signoff/moura_pse_1v2.toml --release -j 2`` on the build of
run R2, with the repository at commit 17319bc. The record it compared
against was written by R2's own sign-off with ``--record``, and the pending
list was empty. Run S9, ``make signoff`` from a clean checkout of the same
commit, rebuilt release 1.2's final database byte for byte R2's (MD5
53cfaf4c), and its LEF equals the committed one, so this run stands for S9's
build as well.

2. Results
==========

Every check passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 35 s
    PASS  frozen       4 of 4 items passed, 152 s
    PASS  lvs          11 of 11 items passed, 802 s
    PASS  drc          3 of 3 items passed, 1282 s
    PASS  power        4 of 4 items passed, 1302 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS moura_pse-1v2: 32 passed; not applicable: levels, faults

The run took 30 minutes at two jobs, beside S9. Its figures equal R2's:
workload power 27.58 mW, clock power 5.73 mW, setup +0.232 ns, hold
+0.064 ns, IR drop 0.076%, cell area 788,273 um2, DRC and LVS clean.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in R2's sign-off run and passed.
- Density was not checked, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- The RTL comparison rests on 20,000 random cycles for 73 of 22,336 compare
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
