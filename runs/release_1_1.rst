.. ============================================================================
.. release_1_1.rst  Release 1.1 sign-off run
.. ============================================================================

=======================
Run record: release 1.1
=======================

1. Runs
=======

Release 1.1 is ECO 1 on release 1.0. Its release run was
``signoff run signoff/moura_pse_eco1.toml --release`` on the ECO's build of
run S7b, with the repository at commit feaf50d. The record it
compared against was written by run C1 (``--record`` with the configuration of
commit 43aaa91), on a final database that is byte for byte the one
S7b built. The pending list was empty.

A first release run on C1's own build, at commit 1a7d3fc, had ended
``SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults``.

2. Results
==========

Every check passed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  frozen       8 of 8 items passed, 143 s
    PASS  drc          3 of 3 items passed, 415 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults

The run took 10 minutes. Its figures equal C1's: setup +0.077 ns, hold
+0.046 ns, workload power 35.29 mW, cell area 880,721 um2.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in C1's sign-off run and in S7b, and passed.
- Density was not checked, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- The RTL comparison rests on 20,000 random cycles for 69 of 22,336 compare
  points in the lanes' sums, compares with ``scan_en`` at 0 only, and leaves
  the ``scan_out`` outputs out. Equivalence with release 1.0's netlist
  printed no such note.
- The crossing check takes ``scan_en`` and ``scan_in`` as 0, so it does not
  search the scan chains, and the reset crossing of ``rst_n`` in shift mode is
  listed with a reason and not verified.
- Activity for power comes from a simulation without cell delays, so glitch
  power is left out.
- The mutant check still lists the window's ``head_ready`` without reset as
  a control survivor, which ``make proofs`` proves equal at every output.
