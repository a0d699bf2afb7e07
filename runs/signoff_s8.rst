.. ============================================================================
.. signoff_s8.rst  Run S8, both releases in one make signoff
.. ============================================================================

=====================================
Run record: S8, release 1.0 and ECO 1
=====================================

S8 was ``make signoff NUM_THREADS=8`` from a clean checkout of commit
1d5a6e8, with an empty build folder and an empty home folder, the first
whole run after the final stage's default input was fixed (signoff_s7.rst).
It rebuilt release 1.0, signed it off, ran ECO 1 on its final database and
signed that off, in 111 minutes. Its lines were these::

    SIGNOFF PASS moura_pse: 31 passed; not applicable: frozen, levels, faults
    scan_shift_sim: PASS (30 s)
    report_window_loop: slack 0.153 ns  cells 20  logic cells 10 without buffers and inverters (11 s)
    run_x_check: PASS
    make signoff-checks 1.0: PASS
    SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (29 s)
    report_window_loop: slack 0.130 ns  cells 20  logic cells 10 without buffers and inverters (11 s)
    report_scan_enable: PASS insertion 1.583 ns at slow within 5.0 ns, scan enable hold 0.418 ns at fast (69 s)
    scan_enable_1v0: fails as expected (report_scan_enable: FAIL (insertion 36.418 ns at slow over 5.0 ns, ...
    make signoff-checks eco1: PASS
    make signoff: PASS for release 1.0 and ECO 1

The flow checks and the twelve clock reports of each release passed too.
Release 1.0's final database is byte for byte S6's (MD5 938d4c29) and ECO 1's
is byte for byte C1's and S7b's (MD5 a782eb56), so the figures of the
records and of the release run of 1.1 stand for this run as well. The
figures in ``runs/signoff_runs.csv`` are those of S6 for release 1.0 (setup
+0.094 ns, hold +0.047 ns) and of C1 for ECO 1 (setup +0.077 ns, hold
+0.046 ns).
