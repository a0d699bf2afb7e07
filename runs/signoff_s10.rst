.. ============================================================================
.. signoff_s10.rst  Run S10, three releases and the 125 MHz grade in one make signoff
.. ============================================================================

=============================================================
Run record: S10, releases 1.0, 1.1, 1.2 and the 125 MHz grade
=============================================================

S10 was ``make signoff`` from a clean checkout of commit 0a29d32, with an
empty build folder, release 1.0 and ECO 1 at 8 threads and release 1.2 and
the grade at their own 6. It built release 1.2 and then the grade beside
release 1.0 from synthesis on, signed off the grade as soon as it and release
1.2's database existed, signed off release 1.0, ran ECO 1 on its final
database, and then signed off ECO 1 and release 1.2 side by side, in 134
minutes. Its lines were these::

    SIGNOFF PASS moura_pse: 31 passed; not applicable: frozen, levels, faults
    scan_shift_sim: PASS (30 s)
    report_window_loop: slack 0.153 ns  cells 20  logic cells 10 without buffers and inverters (11 s)
    run_x_check: PASS
    make signoff-checks 1.0: PASS
    SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (31 s)
    report_window_loop: slack 0.130 ns  cells 20  logic cells 10 without buffers and inverters (12 s)
    report_scan_enable: PASS insertion 1.583 ns at slow within 5.0 ns, scan enable hold 0.418 ns at fast (75 s)
    scan_enable_1v0: fails as expected (report_scan_enable: FAIL (insertion 36.418 ns at slow over 5.0 ns, ...
    make signoff-checks eco1: PASS
    SIGNOFF PASS moura_pse-1v2: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (33 s)
    report_window_loop: slack 0.629 ns  cells 20  logic cells 15 without buffers and inverters (13 s)
    report_scan_enable: PASS insertion 1.584 ns at slow within 5.0 ns, scan enable hold 0.464 ns at fast (74 s)
    PASS spares (8 checks)
    PASS the classes account for the whole 27.576 mW
    make signoff-checks 1.2: PASS
    SIGNOFF PASS moura_pse-125: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (40 s)
    report_window_loop: slack 0.745 ns  cells 24  logic cells 14 without buffers and inverters (15 s)
    report_scan_enable: PASS insertion 1.768 ns at slow within 5.0 ns, scan enable hold 0.513 ns at fast (74 s)
    PASS spares (8 checks)
    PASS the classes account for the whole 28.909 mW
    report_path_classes: written to build/moura_pse_125/reports/path_classes_moura_pse_125.func_{slow,fast}.txt (26 s)
    run_x_check: PASS
    make signoff-checks 125: PASS
    make signoff: PASS for release 1.0, ECO 1, release 1.2 and the 125 MHz grade

The flow checks and the twelve clock reports of each release passed too;
the flow check's last line is a SWIG notice, which the summary prints in
place of its verdict. The grade's four-state check ran on its final netlist.
The final databases are byte for byte those of earlier runs: release 1.0's
S6's (MD5 938d4c29), ECO 1's C1's (MD5 a782eb56), release 1.2's R2's (MD5
53cfaf4c) and the grade's G2's (MD5 212382c2). The grade's sign-off gave
setup +0.240 ns, hold +0.026 ns, workload power 28.91 mW and clock power
6.07 mW, G2's figures, and its release run (release_2_0.rst) therefore
stands for S10's build as well.

Since commit 17319bc the run signs off the grade beside the three releases.
Release 1.2's window-loop report now counts all 193 window registers, which
run S9's report missed below the cloned window gate; its figure, +0.629 ns,
is unchanged, since its worst path ends at an issue and staging control
register.
