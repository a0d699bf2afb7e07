.. ============================================================================
.. release_1_0.rst  Release 1.0 sign-off run
.. ============================================================================

=======================
Run record: release 1.0
=======================

1. Run
======

The release run was ``signoff run signoff/moura_pse.toml --release`` on the
build of run S6 (``make signoff`` from a clean checkout of commit 8ae4fff),
with the repository at commit c5868e7. Between the two commits only
documents, run records, the bench's strip cases and the sign-off record
changed, so the layout, the views and the constraints that it judged are
those of S6. The record it compared against was written on the same build by
run S6r (``signoff run --record`` at commit 90b2b67), which itself ended
SIGNOFF PASS. The pending list was empty.

2. Results
==========

Every check passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 366 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS moura_pse: 31 passed; not applicable: frozen, levels, faults

The run took 11 minutes. Its DRC took 6 minutes against 34 in S6, because
the command leaves out the kit's extra rules in a release of over 10,000
cells::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules were run on the same GDS in S6 and in S6r, and passed there.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- Density was not checked in any run, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- Static IR drop holds every TopMetal1 pin shape at the ideal supply
  (integration notes, section 6).
- Equivalence rests on 20,000 random cycles for 69 of 22,336 compare points
  in the lanes' sums, compares with ``scan_en`` at 0 only, and leaves the
  ``scan_out`` outputs out.
- The reset crossing of ``rst_n`` in shift mode is listed with a reason and
  not verified, and one check did not search shift mode, which only shifts
  the scan chains.
- The resets are timed by ``set_max_delay`` alone, with no port budget.
- Activity for power comes from a simulation without cell delays, so glitch
  power is left out.
- The mutant check still lists the window's ``head_ready`` without reset as
  a control survivor. ``make proofs`` proves it equal at every output
  (specification, section 7.4).
