.. ============================================================================
.. release_3_0.rst  Release 3.0 sign-off run, the 65% outline
.. ============================================================================

=======================
Run record: release 3.0
=======================

1. Runs
=======

Release 3.0 is release 2.1's function and netlist built again in the outline
from 65% starting utilization (run record of release 3.0). Its release run
was ``signoff run signoff/moura_pse_3v0.toml --release -j 6 --out
build/signoff/3v0-release`` on the build of run F1, with the repository at
commit c981fe5. The record it compared against was written by F1's own
sign-off with ``--record`` and committed in c981fe5, and the pending list
was empty. The commits that followed while it ran changed documents and
added a selftest target, none of the run's inputs. The run took 14 minutes
at six jobs, beside the first part of run S13 and a CI run.

2. Results
==========

Every check passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  frozen       2 of 2 items passed, 248 s
    PASS  bench        16 of 16 items passed, 278 s
    PASS  electrical   19 of 19 items passed, 284 s
    PASS  slack        39 of 39 items passed, 291 s
    PASS  power        4 of 4 items passed, 514 s
    PASS  lvs          11 of 11 items passed, 568 s
    PASS  drc          3 of 3 items passed, 598 s
    PASS  ir           2 of 2 items passed, 621 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS moura_pse-3v0: 32 passed; not applicable: levels, faults

Its figures equal F1's sign-off: setup +0.182 ns at the slow corner at
8.0 ns, hold +0.048 ns at the fast corner in both modes, shift setup
+25.582 ns, workload power 28.50 mW with ``clk`` at 8.0 ns, clock power
5.74 mW, IR drop 0.059%, cell area 786,292 um2, die area 2,006,476 um2
against the goal of at most 2,020,000 um2, 122.1 output groups per
microsecond, DRC, LVS and antennas clean. The frozen check kept the ports
and their order on each edge of release 2.0's final database, whose ports
release 2.1 keeps.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in F1's sign-off with ``--record`` and passed.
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
- The extraction rules are nominal; the slow and fast corners take their
  capacitance times 1.12 and 0.88.
- The mutant check still lists the window's ``head_ready`` without reset as
  a control survivor, which ``make proofs`` proves equal at every output.
