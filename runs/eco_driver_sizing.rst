.. ============================================================================
.. eco_driver_sizing.rst  ECO electrical repair by driver sizing
.. ============================================================================

================================================
Run record: ECO electrical repair by driver size
================================================

1. Failure
==========

Run S5, ``make signoff`` on a clean checkout of commit 32fdd34, failed the
electrical check on one bank address pin, beside the committed views (which
predated the run) and the record (whose figures the new clock tree moved)::

    FAIL  electrical   17 of 19 items passed, 118 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_line_buffer.u_bank_even_lo.u_sram.u_macro/B_ADDR[8] 0.6291 ns (at most 0.5952)

Every other check passed, DRC and LVS included.

2. Cause
========

The pin was at 0.61 ns on the routed database before the ECO. The ECO's
electrical repair split its net with a ``sg13g2_buf_1`` (``load_slew22231``)
placed about 0.9 mm by Manhattan distance from the pin, and timed the new net with no wire at
all, because the routed database's parasitics come from SPEF and a new net
has none until it is routed::

    [INFO RSZ-0038] Inserted 5 buffers in 11 nets.
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The check that takes the driver of a pin still over its limit one size up
therefore saw no violation, and the routed net came out at 0.629 ns.

A first fix kept the electrical repair and gave it the global route stage's
40% margin. On S5's routed database it inserted 42 buffers in 49 nets, and
the final report had five bank address pins over the limit, up to 0.73 ns,
and -0.027 ns of hold, so it was dropped.

3. Fix
======

The ECO no longer inserts buffers for slew or load. It takes the driver of
each pin over its slew limit, and of each net over its load limit, up in
size, in up to three rounds. Bank and mesh store pins are then held to their
limit less the 20% slew margin (``ECO_MACRO_SLEW_NS``, 0.476 ns), because
their nets are long and the extracted slew rises when the router reroutes
them. On S5's routed database (run S5e, the ECO and final stages of commit
8ae4fff on a copy of S5's build) the ECO made these changes::

    eco -max_slew at u_line_buffer.u_bank_even_lo.u_sram.u_macro/B_ADDR[8], 0.61: place20221 to sg13g2_buf_4
    eco -max_capacitance at u_line_buffer.u_bank_even_hi.write_address[1]_reg/Q, 0.33: u_line_buffer.u_bank_even_hi.write_address\[1\]_reg to sg13g2_sdfrbpq_2
    eco -max_slew at u_line_buffer.u_bank_even_hi.u_sram.u_macro/B_ADDR[1], 0.55: place20235 to sg13g2_buf_4
    eco -max_slew at u_line_buffer.u_bank_even_lo.u_sram.u_macro/B_ADDR[6], 0.55: place20225 to sg13g2_buf_4

The figures of the final stage, and sign-off's electrical, slack and clock
checks run alone on S5e's build, are given in the following table.

================================= ================ ================
Figure                            S5               S5e
================================= ================ ================
Buffers inserted by the ECO       5                0
Hold buffers inserted by the ECO  64               18
Pins over their slew limit        1                0
Setup WNS, slow                   +0.086 ns        +0.094 ns
Hold WNS                          +0.043 ns        +0.040 ns
Register clock pin slew, typical  145 ps           146 ps
Sign-off electrical               17 of 19         19 of 19
Sign-off slack and clocks         pass             pass
================================= ================ ================

The LEF of S5e equals S5's, and the Liberty views were renewed from S5e. A
whole run from a clean checkout of the commit followed (S6).
