.. ============================================================================
.. signoff_s14.rst  Run S14, seven releases in one make signoff
.. ============================================================================

==========================================================================
Run record: S14, releases 1.0, 1.1, 1.2, 2.0, 2.1, 3.0 and W1K release 1.0
==========================================================================

S14 was ``make signoff`` from a clean checkout of commit 72f83cf, with an
empty build folder, on a machine that had not built the project before.
Release 1.0 and ECO 1 ran at 8 threads, release 1.2, the grade, ECO 2 and
release 3.0 at their own 6, and the W1K derivative at its own 8. The
Makefile wrote release 2.1's sources first, built release 3.0 from
synthesis on beside release 1.0 and beside release 1.2 and
then the grade, and built the derivative once release 3.0's build was done,
holding one of the three sign-off slots while it ran. It signed off the
grade while ECO 2 was built, then release 2.1; release 3.0 once its build
and the grade's database existed; the derivative after release 3.0, once
its own build was done; and release 1.0, ECO 1 and release 1.2 on the main
line. A first attempt of S14 on an earlier machine was cut off with that
machine while release 1.0's sign-off and the derivative's build ran, and
left no record; this run is the whole of S14. It ended after 307 minutes
with these lines::

    SIGNOFF PASS moura_pse: 31 passed; not applicable: frozen, levels, faults
    make signoff-checks 1.0: PASS
    SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults
    make signoff-checks eco1: PASS
    SIGNOFF PASS moura_pse-1v2: 32 passed; not applicable: levels, faults
    make signoff-checks 1.2: PASS
    SIGNOFF PASS moura_pse-125: 32 passed; not applicable: levels, faults
    make signoff-checks 125: PASS
    SIGNOFF PASS moura_pse-eco2: 32 passed; not applicable: levels, faults
    make signoff-checks eco2: PASS
    SIGNOFF PASS moura_pse-3v0: 32 passed; not applicable: levels, faults
    make signoff-checks 3v0: PASS
    SIGNOFF PASS moura_pse_w1k: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (61 s)
    report_window_loop: slack 0.284 ns  cells 19  logic cells 12 without buffers and inverters (25 s)
    report_scan_enable: PASS insertion 1.770 ns at slow within 5.0 ns, scan enable hold 0.490 ns at fast (138 s)
    PASS spares (8 checks)
    PASS the classes account for the whole 30.093 mW
    run_x_check: PASS
    make signoff-checks w1k: PASS
    peak memory in use: 38286 MiB at 03:34:38
    make signoff: 307 minutes
    make signoff: PASS for release 1.0, ECO 1, release 1.2, the 125 MHz grade, release 2.1, release 3.0 and W1K release 1.0

Every own script of each release passed: for the W1K derivative the scan
shift simulation on its own bench and 1024x32 model, the flow check, the
window-advance loop report, the scan enable report, the spare report, the
power split, the path class report, the four-state check on the final
netlist, the area report and the clock reports of both modes at three
corners; for releases 1.0 to 3.0 those of run S13.

The final databases are byte for byte those of earlier runs: release 1.0's
S6's (MD5 938d4c29), ECO 1's C1's (a782eb56), release 1.2's R2's
(53cfaf4c), the grade's G2's (212382c2), release 2.1's E2's (b255080f),
release 3.0's F1's (252aad37) and the W1K derivative's K4's (9d7d1940).
Each sign-off's figures are therefore those of its release run.

The slots log gives each sign-off's wait and run time.

======== ========== ======== ========= ===========================================
Release  Slot taken Wait, s  Ran, s    Waited for
======== ========== ======== ========= ===========================================
1.0      00:35:02   0        4,888     -
W1K      00:53:20   0        3,844     - (the derivative's build, which holds a slot)
2.0      01:43:51   0        4,951     -
3.0      01:56:32   751      4,160     a slot: 1.0, the derivative's build and 2.0
                                       held all three
1.2      02:16:23   0        4,497     -
W1K      03:05:52   0        4,327     - (the derivative's sign-off)
2.1      03:06:22   0        4,499     -
1.1      03:31:28   4,505    4,525     a slot: 3.0, 1.2 and 2.0 held all three,
                                       and at 03:05 the derivative and 2.1
                                       took the two freed first
======== ========== ======== ========= ===========================================

At most three sign-offs ran at once, and the derivative's build, which held
a slot, never ran beside three. The memory in use (total less available,
sampled every 10 s by ``scripts/memory_peak.sh``) peaked at 38,286 MiB of
48 GB at 03:34:38, when the sign-offs of the W1K derivative, release 2.1
and ECO 1 ran side by side.

Release 3.0's sign-off waited for the grade's database, its frozen start,
which existed at 01:43, and then 751 s for a slot, until release 1.0's
sign-off ended. ECO 1's sign-off waited 4,505 s: each waiting sign-off tries the
slots every 15 s, so a slot goes to whichever polls first and not to the
one that waited longest, and at 03:05 the derivative's sign-off and release
2.1's, which had waited seconds, took the two freed slots. ECO 1's sign-off
then ran last and set the end of the run. A queue in arrival order was not
written; on this run it would have started ECO 1's sign-off at 03:05.

The run took 307 minutes against the 230 planned. Each sign-off ran 69 to
83 minutes against S13's 33 to 41 on the earlier machine. The DRC check,
whose extra rules run as single-threaded KLayout jobs, set each sign-off's
length: in the derivative's it ended at 3,853 s, every other check by
1,103 s. CI (``.ci/run``, 34 minutes) ran beside the first part of the run
from 01:08. A 307-minute run leaves about an hour of an eight-hour session
after it, so ``make signoff`` now has to be started within the first hour.
