.. ============================================================================
.. signoff_s7.rst  Run S7, both releases from a clean checkout
.. ============================================================================

=============================================
Run record: S7, release 1.0 and ECO 1 (S7b)
=============================================

1. Run
======

S7 was ``make signoff NUM_THREADS=8`` from a clean checkout of commit
1a7d3fc, with an empty build folder and an empty home folder. It took 113
minutes. Release 1.0 was rebuilt and signed off first::

    SIGNOFF PASS moura_pse: 31 passed; not applicable: frozen, levels, faults
    make signoff-checks 1.0: PASS

Its figures equal S6's to the last digit (setup +0.094 ns, hold +0.047 ns,
cell area 878,508.893 um2, clock skew 0.355 ns), and its own scripts passed.

2. Failure
==========

ECO 1 then failed::

    SIGNOFF FAIL moura_pse-eco1 (not signed off): 28 passed; failed: slack, electrical, rebuilt, record
    fail setup/func/slow_1p08V_125C: -0.28372 ns (at least 0), stage_slot_odd[0]_reg/Q to g_lane[0].u_lane.window_odd[42]_reg/D
    fail hold/func/slow_1p08V_125C: -0.030019 ns (at least 0), u_line_buffer.u_bank_odd_lo.transport_data[1]_reg/Q to u_line_buffer.u_bank_odd_lo.u_sram.u_macro/A_DIN[1]
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer.u_bank_even_lo.u_sram.u_macro/B_ADDR[8] 0.6141 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_buffer.u_bank_even_hi.write_address[1]_reg/Q 325.9 fF (at most 300)

The failing path's driver ``_42276_`` was ``sg13g2_nor2_1`` in the ECO's
start database, where release 1.0 has ``sg13g2_nor2_2``. The slew and load
misses are the two pins that release 1.0's ECO stage mends by sizing drivers
up (eco_driver_sizing.rst). ``make signoff`` builds release 1.0 with
``make eco``, which passes ``FINAL_INPUT=8_eco`` to the final stage, but the
later ``make eco1`` ran with the default ``FINAL_INPUT=8_route``. That changed
the final stage's stamp, and make rebuilt release 1.0's final database from
the routed one, without the ECO stage's sizing, after release 1.0 had been
signed off. ECO 1 and its frozen start were then that database, so the
frozen check passed and the timing failed.

3. Fix and rerun (S7b)
======================

Commit 1d5a6e8 makes the ECO stage's database the final stage's default
input, so no target can rebuild release 1.0 without it. S7b pulled that
commit into S7's checkout and ran ``make eco1 views-eco1`` and
``make signoff-checks-eco1`` on S7's build. The final stage rebuilt release
1.0's database from the ECO stage's, byte for byte equal to S6's (MD5
938d4c29), and ECO 1's final database came out byte for byte equal to that of
run C1 (MD5 a782eb56). The run's result is given in section 4.

4. Result of S7b
================

S7b took 49 minutes, and ECO 1 passed with its own scripts::

    SIGNOFF PASS moura_pse-eco1: 32 passed; not applicable: levels, faults
    scan_shift_sim: PASS (29 s)
    report_window_loop: slack 0.130 ns  cells 20  logic cells 10 without buffers and inverters (12 s)
    report_scan_enable: PASS insertion 1.583 ns at slow within 5.0 ns, scan enable hold 0.418 ns at fast (71 s)
    scan_enable_1v0: fails as expected (report_scan_enable: FAIL (insertion 36.418 ns at slow over 5.0 ns, ...
    make signoff-checks eco1: PASS

The flow check and the twelve clock reports passed too. The sign-off figures
equal C1's (setup +0.077 ns, hold +0.046 ns, cell area 880,720.646 um2, clock
skew 0.362 ns), and the record check passed on C1's record.

Between them S7 and S7b signed off both releases from one clean checkout,
but not in one ``make signoff``: the second half ran again after the fix.
Run S8, ``make signoff`` from a clean checkout of commit 1d5a6e8, then
passed both in one run (signoff_s8.rst).
