.. ============================================================================
.. signoff_s9.rst  Run S9, three releases in one make signoff
.. ============================================================================

==============================================
Run record: S9, releases 1.0, 1.1 and 1.2
==============================================

S9 was ``make signoff`` from a clean checkout of commit 17319bc, with an
empty build folder, release 1.0 and ECO 1 at 8 threads and release 1.2 at its
own 6. It built release 1.2 beside release 1.0 from synthesis on, signed off
release 1.0, ran ECO 1 on its final database, and then signed off ECO 1 and
release 1.2 side by side, in 116 minutes. Its lines were these::

    SIGNOFF PASS moura_pse: 31 passed; not applicable: frozen, levels, faults
    scan_shift_sim: PASS (30 s)
    report_window_loop: slack 0.153 ns  cells 20  logic cells 10 without buffers and inverters (11 s)
    run_x_check: PASS
    make signoff-checks 1.0: PASS
    SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (31 s)
    report_window_loop: slack 0.130 ns  cells 20  logic cells 10 without buffers and inverters (14 s)
    report_scan_enable: PASS insertion 1.583 ns at slow within 5.0 ns, scan enable hold 0.418 ns at fast (75 s)
    scan_enable_1v0: fails as expected (report_scan_enable: FAIL (insertion 36.418 ns at slow over 5.0 ns, ...
    make signoff-checks eco1: PASS
    SIGNOFF PASS moura_pse-1v2: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (32 s)
    report_window_loop: slack 0.629 ns  cells 20  logic cells 15 without buffers and inverters (12 s)
    report_scan_enable: PASS insertion 1.584 ns at slow within 5.0 ns, scan enable hold 0.464 ns at fast (76 s)
    PASS spares (8 checks)
    PASS the classes account for the whole 27.576 mW
    make signoff-checks 1.2: PASS
    make signoff: PASS for release 1.0, ECO 1 and release 1.2

The flow checks and the twelve clock reports of each release passed too.
The final databases are byte for byte those of earlier runs: release 1.0's
S6's (MD5 938d4c29), ECO 1's C1's (MD5 a782eb56) and release 1.2's R2's
(MD5 53cfaf4c). Release 1.2's sign-off gave workload power 27.58 mW, clock
power 5.73 mW, setup +0.232 ns, hold +0.064 ns and register clock pin slew
of 115 ps at the typical corner, R2's figures.

Not run in S9: the views and spare cell selftests and ``make proofs``, which
are separate targets and ran on R2's and earlier builds.
