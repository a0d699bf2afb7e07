.. ============================================================================
.. release_w1k_1_0.rst  W1K release 1.0 sign-off run
.. ============================================================================

==============================
Run record: W1K release 1.0
==============================

1. Runs
=======

W1K release 1.0 is the derivative for source strips up to 1024 pixels on
two-port 1024x32 banks (run record of the W1K derivative). Its release run
was ``signoff run signoff/moura_pse_w1k.toml --release -j 8 --out
build/signoff/w1k-release`` on the build of run K4, with the repository at
commit 5d468a0. The record it compared against was written by K4's
sign-off with ``--record`` and committed in 5d468a0, together with the
frozen check's start (``flow/frozen_start.py``), and the pending list was
empty. The run took 19 minutes at eight jobs, beside a first attempt of
run S14, which was later cut off with its machine, and a CI run.

2. Results
==========

Every check passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  frozen       2 of 2 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  electrical   19 of 19 items passed, 151 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  bench        16 of 16 items passed, 193 s
    PASS  power        4 of 4 items passed, 322 s
    PASS  ir           2 of 2 items passed, 376 s
    PASS  lvs          11 of 11 items passed, 449 s
    PASS  drc          3 of 3 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 528 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       45 of 45 items passed, 0 s
    SIGNOFF PASS moura_pse_w1k: 32 passed; not applicable: levels, faults

Its figures equal K4's sign-off: setup +0.117 ns at the slow corner at
8.51 ns, hold +0.044 ns at the fast corner in both modes, shift setup
+25.217 ns, workload power 30.09 mW on 1024-pixel strips, clock power
5.59 mW, IR drop 0.166%, die area 2,723,284 um2 against the goal of at most
2,760,000 um2, 116.2 output groups per microsecond, a throughput margin of
1.016 with no excess stall, the workload's source width 1024, DRC, LVS and
antennas clean. The frozen check kept the ports and their order on each edge
of release 2.0's final database, whose ports release 2.1 keeps. W1K release
1.0 is commit 5d468a0 with K4's layout.

3. What the command leaves out
==============================

The run's notes say what it did not check, and they are given here as
printed.

- The kit's extra DRC rules are left out of a release of over 10,000 cells.
  They ran on the same layout in K4's sign-off with ``--record`` and passed.
- Density was not checked, since fill is the chip's.
- The SRAM macros are black boxes in DRC and LVS, and the kit's own.
- The RTL comparison rests on 20,000 random cycles for 71 of 22,548 compare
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
  a control survivor, which ``make proofs`` proves equal at every output;
  the derivative's window is release 2.1's file byte for byte.
