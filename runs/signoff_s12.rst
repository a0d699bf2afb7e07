.. ============================================================================
.. signoff_s12.rst  Run S12, five releases in one make signoff
.. ============================================================================

=========================================================
Run record: S12, releases 1.0, 1.1, 1.2, 2.0 and 2.1
=========================================================

S12 was ``make signoff`` from a clean checkout of commit 3c83719, with an
empty build folder, release 1.0 and ECO 1 at 8 threads and release 1.2, the
grade and ECO 2 at their own 6. It built release 1.2 and then the grade
beside release 1.0 from synthesis on, signed off the grade while ECO 2 was
synthesized, built and its views written, then signed off release 2.1,
while the main line signed off release 1.0, ran ECO 1 and signed off ECO 1
and release 1.2 side by side. It ended after 154 minutes with these lines::

    SIGNOFF PASS moura_pse: 31 passed; not applicable: frozen, levels, faults
    scan_shift_sim: PASS (37 s)
    report_window_loop: slack 0.153 ns  cells 20  logic cells 10 without buffers and inverters (12 s)
    run_x_check: PASS
    make signoff-checks 1.0: PASS
    SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults
    report_window_loop: slack 0.130 ns  cells 20  logic cells 10 without buffers and inverters (15 s)
    report_scan_enable: PASS insertion 1.583 ns at slow within 5.0 ns, scan enable hold 0.418 ns at fast (82 s)
    scan_enable_1v0: fails as expected (report_scan_enable: FAIL (insertion 36.418 ns at slow over 5.0 ns, ...
    make signoff-checks eco1: PASS
    SIGNOFF PASS moura_pse-1v2: 32 passed; not applicable: levels, faults
    report_window_loop: slack 0.629 ns  cells 20  logic cells 15 without buffers and inverters (12 s)
    PASS spares (8 checks)
    PASS the classes account for the whole 27.576 mW
    make signoff-checks 1.2: PASS
    SIGNOFF PASS moura_pse-125: 32 passed; not applicable: levels, faults
    report_window_loop: slack 0.745 ns  cells 24  logic cells 14 without buffers and inverters (22 s)
    PASS the classes account for the whole 28.909 mW
    make signoff-checks 125: PASS
    SIGNOFF PASS moura_pse-eco2: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (41 s)
    report_window_loop: slack 0.745 ns  cells 24  logic cells 14 without buffers and inverters (18 s)
    report_scan_enable: PASS insertion 1.768 ns at slow within 5.0 ns, scan enable hold 0.513 ns at fast (109 s)
    PASS spares (9 checks)
    PASS the classes account for the whole 28.914 mW
    run_x_check: PASS
    make signoff-checks eco2: PASS
    make signoff: PASS for release 1.0, ECO 1, release 1.2, the 125 MHz grade and release 2.1

Every own script of each release passed, among them the flow checks, the
clock reports of both modes at three corners, and for release 2.1 the mask
list (``PASS``, nine metal and via layers differ, no base layer), the spare
report with the used gates, the path class report and the ECO timing at
both corners (new path +1.501 ns and ``range_error_set_reg`` D +1.274 ns at
the slow corner, hold from the scan inputs +0.027 ns at the fast one). The
flow check's last line is a SWIG notice, which the summary prints in place
of its verdict, and the ECO timing's last line is a report line.

The final databases are byte for byte those of earlier runs: release 1.0's
S6's (MD5 938d4c29), ECO 1's C1's (a782eb56), release 1.2's R2's
(53cfaf4c), the grade's G2's (212382c2) and release 2.1's E2's (b255080f).
At most three sign-offs ran at once, and the machine's memory held (about
32 of 48 GB in use at the peak read).
