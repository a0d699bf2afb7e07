.. ============================================================================
.. signoff_s11.rst  Run S11, the first make signoff of five releases
.. ============================================================================

===========================================
Run record: S11, five releases, stopped
===========================================

S11 was ``make signoff`` from a clean checkout of commit 0f23405, with an
empty build folder, the first with release 2.1. It was stopped after 94
minutes, once release 2.1's half had failed, and did not end.

1. What passed
==============

Release 1.0 ended ``SIGNOFF PASS moura_pse: 31 passed`` with every own
script passing (``make signoff-checks 1.0: PASS``). The final databases of
release 1.0, ECO 1, release 1.2, the grade and release 2.1 were byte for
byte those of S6 (MD5 938d4c29), C1 (a782eb56), R2 (53cfaf4c), G2 (212382c2)
and E2 (b255080f). Release 2.1's target report, ECO, views and read-back
check passed, and of its own scripts the scan shift simulation, flow check,
window-loop report (+0.745 ns), scan enable report, spare report, power
split, path class report, four-state check and mask list passed.

2. What failed
==============

Release 2.1's sign-off was killed by the kernel after its RTL check::

    /bin/bash: line 1:  2637 Killed   signoff run signoff/moura_pse_eco2.toml -j 6 ...
    [134011.192235] Out of memory: Killed process 2637 (python3) ... anon-rss:6718448kB

Four sign-offs ran at once: the grade's and release 2.1's in the chain of
later releases, and release 1.2's and ECO 1's in the main line, with their
DRC processes, on a machine of 48 GB. The ECO's timing checks failed too,
because the check helper runs its command as given and the command began
with an environment assignment::

    environment: line 1: ECO2_TIMING_LIBS=...: No such file or directory
    make signoff-checks eco2: FAIL ( signoff eco2_timing_slow eco2_timing_fast )

A hung picture job of an earlier development build (an OpenROAD GUI that
stopped on an unknown display control and never reached its exit) was found
beside it and ended.

3. Fix
======

Commit 3c83719 runs release 2.1's sign-off after the grade's, with ECO 2's
build beside the grade's sign-off, so that no more than three sign-offs run
at once, as in S10. The ECO timing checks run through ``env``, and the
picture stage is bounded by a 900 s time-out, so that a GUI that stops on
an error fails the stage. Run S12 repeats ``make signoff`` from a clean
checkout of that commit.
