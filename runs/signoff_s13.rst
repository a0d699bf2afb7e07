.. ============================================================================
.. signoff_s13.rst  Run S13, six releases in one make signoff
.. ============================================================================

================================================================
Run record: S13, releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0
================================================================

S13 was ``make signoff`` from a clean checkout of commit c981fe5, with an
empty build folder, release 1.0 and ECO 1 at 8 threads and release 1.2, the
grade, ECO 2 and release 3.0 at their own 6. It wrote release 2.1's sources
first, then built release 3.0 from synthesis on at once, beside release 1.0
and beside release 1.2 and then the grade; signed off the grade while ECO 2
was synthesized, built and its views written, then release 2.1; signed off
release 3.0 once its build and the grade's database, its frozen start for
ports and pin order, existed; and signed off release 1.0, ran ECO 1 and
signed off ECO 1 and release 1.2. Each sign-off took one of three slots
(``scripts/signoff_slot.sh``). It ended after 146 minutes with these
lines::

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
    scan_shift_sim: PASS (27 s)
    report_window_loop: slack 0.356 ns  cells 18  logic cells 10 without buffers and inverters (10 s)
    report_scan_enable: PASS insertion 1.586 ns at slow within 5.0 ns, scan enable hold 0.423 ns at fast (66 s)
    PASS spares (8 checks)
    PASS the classes account for the whole 28.501 mW
    run_x_check: PASS
    make signoff-checks 3v0: PASS
    make signoff: 146 minutes
    make signoff: PASS for release 1.0, ECO 1, release 1.2, the 125 MHz grade, release 2.1 and release 3.0

Every own script of each release passed: for release 3.0 the netlist
comparison with release 2.1's (``cmp``, silent on equal files), the scan
shift simulation, the flow check (``PASS flow check``), the window-advance
loop report, the scan enable report, the spare report, the power split, the
path class report, the four-state check on the final netlist, the area
report and the clock reports of both modes at three corners; for releases
1.0 to 2.1 those of run S12, among them release 2.1's mask list and its ECO
timing (new path +1.501 ns at the slow corner).

The final databases are byte for byte those of earlier runs: release 1.0's
S6's (MD5 938d4c29), ECO 1's C1's (a782eb56), release 1.2's R2's
(53cfaf4c), the grade's G2's (212382c2), release 2.1's E2's (b255080f), and
release 3.0's F1's (252aad37).

The slots log gives each sign-off's wait and run time.

======== ========== ======== ========= ===========================================
Release  Slot taken Wait, s  Ran, s    Waited for
======== ========== ======== ========= ===========================================
1.0      16:56:22   0        2,440     -
2.0      17:28:49   0        2,261     -
3.0      17:29:08   0        1,993     -
1.2      17:46:43   0        2,055     -
1.1      18:02:28   945      2,289     a slot: 1.2, 2.0 and 3.0 held all three
2.1      18:06:30   0        2,178     -
======== ========== ======== ========= ===========================================

At most three sign-offs ran at once. The memory in use (total less
available, sampled every 10 s by ``scripts/memory_peak.sh``) peaked at
38,411 MiB of 48 GB at 17:34:30, when the sign-offs of releases 1.0, 2.0
and 3.0 ran beside ECO 1's build. Release 3.0's build started at once and
was done before the grade's; its sign-off waited for the grade's database
(about 22 minutes after its own build) and not for a slot. The run took 146
minutes against the 200 planned; S12 took 154 minutes for five.
