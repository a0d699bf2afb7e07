.. ============================================================================
.. signoff_s6.rst  Sign-off of the handed-over layout
.. ============================================================================

==============================
Run record: sign-off of run S6
==============================

1. Run
======

Run S6 was ``make signoff`` on a clean checkout of commit 8ae4fff, with 8
threads and an empty build folder. The commit carries the smaller clock
buffers, no hold repair before the tree (clock_tree_size.rst) and the ECO's
driver sizing (eco_driver_sizing.rst), and the Liberty views renewed from run
S5e. The run rebuilt the level from synthesis to the GDS and the views, ran
``signoff run signoff/moura_pse.toml`` whole and then the project's own
scripts. It took 62 minutes, of which DRC in the sign-off command took 34.

2. Results
==========

Every check passed but the record, whose committed figures were those of S4::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  drc          3 of 3 items passed, 2026 s
    FAIL  record       20 of 22 items passed, 0 s
            fail cell_area_um2: 8.7851e+05, recorded as 9.0683e+05 (within 1.81e+04)
            fail power_mw: 35.272, recorded as 39.474 (within 0.789)
    SIGNOFF FAIL moura_pse (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The two figures moved because of the smaller clock tree, which was the
intended change. The committed views equalled the built ones, and the ECO
and final stages repeated S5e's to the last digit. The project's own scripts
passed::

    scan_shift_sim: PASS (29 s)
    run_x_check: PASS
    PASS flow check on build/moura_pse/final.odb
    report_window_loop: slack 0.153 ns  cells 20  logic cells 10 without buffers and inverters (11 s)

The twelve clock reports (two modes, three corners, each with its pin
listing) reported no failure. ``make signoff`` printed ``FAIL ( signoff )``
for the record alone.

Because only the record moved beyond its 2%, ``runs/signoff.csv`` was renewed
with ``signoff run --record`` on S6's build (run S6r), and the release run
followed on the same build (release_1_0.rst).

3. Figures
==========

The main figures against S4 are given in the following table.

============================== ================ ================
Figure                         S4               S6
============================== ================ ================
Setup slack, slow              +0.042 ns        +0.094 ns
Hold slack, worst (fast)       +0.044 ns        +0.047 ns
Clock skew                     0.434 ns         0.355 ns
Mean clock latency, slow       2.581 ns         2.864 ns
Port register skew             0.205 ns         0.178 ns
Clock slew, typical            129 ps           146 ps
Cell area                      906,833 um2      878,509 um2
IR drop                        0.078%           0.071%
Power on the workload          39.5 mW          35.3 mW
Clock power on the workload    17.4 mW          13.3 mW
Window-advance loop slack      not run          +0.153 ns
DRC, LVS, antennas             clean            clean
============================== ================ ================

The clock slew at the typical corner is 4 ps under sign-off's 150 ps, the
smallest margin of the run. The window-advance loop report is excerpted in
``runs/reports/window_loop_S6.txt``.
