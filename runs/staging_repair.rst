.. ============================================================================
.. staging_repair.rst  Staging-slot repair, release 3.1 and W1K release 1.1
.. ============================================================================

=================================================
Run record: the staging-slot repair
=================================================

Release 3.1 is release 3.0's flow, outline and limits on release 2.1's
sources with the staging-slot repair, and W1K release 1.1 the derivative's
flow and outline on its sources with the same repair. Both were built from
synthesis on in runs F2 (release 3.1, 6 threads) and K5 (W1K release 1.1,
8 threads), side by side, with the settings of releases 3.0 and W1K 1.0
unchanged. Figures are at the slow corner (1.08 V, 125 C) with 5% derates
and 0.26 ns of setup uncertainty for setup, and at the fast corner for hold,
unless a line says otherwise.

1. The faults
=============

Both faults lie in the accounting of the window's eight staging words per
parity for groups that the row-start words serve.

- A row-start group still stages its last beat, for the group after it,
  whenever it cannot reuse the previous group's word. The window moved its
  release point only when it loaded a group that the row-start words did
  not serve. Where output rows restart on one row pair, each left of the
  row before, every group is a row-start group, no word is ever released,
  and the ninth allocation waits for room that never comes: the output
  stops.
- A word released at the edge at which its read landed stayed marked
  filled (``filled <= (filled & ~freed) | arriving``). The word's next
  allocation was then taken as present before its own read landed, and the
  group was loaded with the old beat.

Every release up to 3.0 and W1K release 1.0 carries both.

2. The repair
=============

The group record carries, for each parity, the first staging word that the
group keeps, ``write_slot - back`` at its allocation, for every group. The
window releases up to it whenever it loads a group, so a row-start group
releases the words in front of the one it stages. The landing slot carries
the lap bit of the 4-bit write pointer through the read pipeline, and a
landing whose word lies at or behind the release point of that edge marks
nothing filled, so neither a landing at the edge of its release nor a later
one leaves a stale flag. The present check of the loaded group takes a
landing only within the live range. The window-advance loop gains no
logic: the rotation amount is the record's first word as before, and the
release point feeds only the release register and the fill flags.

The change is ``repair/staging_rtl.patch`` on release 2.1's sources and
``repair/staging_w1k_rtl.patch`` on the derivative's, whose fetch
controller differs in its widths. Synthesis with each release's settings
gives the following.

============================== ============= ============= ============= =============
Figure                         Release 3.0   Release 3.1   W1K 1.0       W1K 1.1
============================== ============= ============= ============= =============
Logic cells                    35,609        35,837        35,952        36,314
Standard-cell area, um2        600,782       604,963       606,718       611,201
Flops in the scan chains       6,894         6,948         6,962         7,016
============================== ============= ============= ============= =============

3. Cases
========

The three cases of the fault report are in the case generator and in the
bench's ``areas_edges`` run, each after a core reset:

- ``drift``: one row pair over many row starts at a horizontal scale of
  2:1, each row half a pixel left of the one before; the output stops at
  beat 49 of 72.
- ``rotated``: a 2:1 downscale with a slight rotation, most rows drawn from
  the strip's last source row; beat 16 comes out with lanes 4 and 5 from 16
  columns to the left.
- ``thinstrips``: 32 strips of two source rows back to back with random
  mesh dy (seed 15); strip 20, output row 384 comes out with row 20's
  pixels in place of row 22's.

``lanes8_drift`` is ``drift`` at ``LANES`` 8, in the lanes run at LANES 8
(``make repair-lanes``, ``make w1k-lanes``). ``make repair-cases-selftest``
builds both copies without the RTL repair and requires each failure:

::

    ERROR areas_edges at 257674.000 ns, clk cycle 32209: case rotated beat 16 (strip 0, output row 5, pixel 0 in group 1): expected 6c66605a544e4842, got 6c66605a241e4842
    ERROR areas_edges at 1290954.000 ns, clk cycle 161369: case thinstrips beat 62592 (strip 20, output row 384, pixel 0 in group 0): expected a19c9d999590887f, got a8a89d999590887f
    ERROR areas_edges at 2219164.000 ns, clk cycle 277395: drift: no output beat for 40000 clk cycles, waiting for beat 49 of drift (23 beats outstanding)
    ERROR lanes at 357824.225 ns, clk cycle 42047: lanes8_drift: no output beat for 40000 clk cycles, waiting for beat 49 of lanes8_drift (23 beats outstanding)
    selftest staging cases: base and W1K copies without the repair fail as expected

The derivative's copy fails the same four ways. With the repair every
case passes on both copies, the twelve runs pass, and the lanes runs at
LANES 7 and 8 pass. The workload gives the same figures as before the
repair: 4,032 groups in 4,127 cycles with no excess stall (release 3.1)
and 5,376 in 5,437 on 1024-pixel strips (W1K 1.1).

Sign-off's mutant check on release 3.1 caught 30 of 30 mutants and 19 of
20 in control logic; the survivor is the window's ``head_ready`` without
reset, as in every release. ``make proofs-3v1`` and ``make proofs-w1k`` run
the proof that it changes no output on each repaired window.

4. Runs F2 and K5
=================

Both runs used the settings of release 3.0 (F2) and W1K release 1.0 (K5)
unchanged, since the netlists differ from F1's and K4's by the record
field and the lap bits alone. The following table gives the flow's own
figures beside F1 and K4.

============================================ ========== ========== ========== ==========
Stage                                        F1         F2         K4         K5
============================================ ========== ========== ========== ==========
Setup after placement repair, ideal clocks   +0.160     +0.166     +0.152     +0.125
Setup at global route                        +0.151     +0.118     +0.152     -0.160
Hold at global route                         +0.054     +0.057     +0.055     +0.049
Global route overflow                        0          0          0          0
Setup, final stage, extracted                +0.196     +0.159     +0.117     +0.365
Hold, final stage                            +0.051     +0.048     +0.044     +0.053
============================================ ========== ========== ========== ==========

K5 reached global route at -0.160 ns on one path, ``out_ready`` into an
output entry's clock gate enable through three weak gates (``nor2b_1``,
``a21oi_1``, ``nor2_1``, slews of 0.9 to 1.2 ns). The routed ECO stage
sized them, and the extracted layout closed at +0.365 ns with no hand
change. K5's bank read class stays at +0.125 ns after placement with ideal
clocks, the macro's access and the capture flop's setup alone, as in K4.
Both runs routed to no violation. The abstract views of both are byte for
byte those of release 3.0 and W1K release 1.0 (``make pins-selftest``
checks the pin comparison, which runs in release 3.1's own checks), so each
drops into its predecessor's slot.

5. Sign-off
===========

``signoff run signoff/moura_pse_3v1.toml --record -j 6`` on F2's build and
``signoff run signoff/moura_pse_w1k.toml --record -j 8`` on K5's, side by
side with the working tree of commit bec71a7 and the new views, ended::

    SIGNOFF PASS moura_pse-3v1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS moura_pse_w1k: 31 passed; not applicable: levels, faults, record

Each wrote its record to ``runs/signoff.csv`` (35 and 43 figures). The
frozen check kept the ports and their order on each edge of the grade's
floorplan database, which holds release 2.0's pins. The DRC check with the
kit's extra rules took about 90 minutes of the runs, as a single KLayout
job each. The following table gives the figures beside those of F1 and K4.

================================= ============ ============ ============ ============
Figure                            F1 (3.0)     F2 (3.1)     K4 (W1K 1.0) K5 (W1K 1.1)
================================= ============ ============ ============ ============
Setup, slow, functional           +0.182 ns    +0.159 ns    +0.117 ns    +0.197 ns
Hold, fast, both modes            +0.048 ns    +0.050 ns    +0.044 ns    +0.061 ns
Shift setup, slow                 +25.582 ns   +25.709 ns   +25.217 ns   +25.087 ns
Workload power                    28.50 mW     28.75 mW     30.09 mW     29.70 mW
Clock network power               5.74 mW      5.69 mW      5.59 mW      5.56 mW
Macro power                       3.50 mW      3.50 mW      4.88 mW      4.88 mW
Static IR drop                    0.059%       0.066%       0.166%       0.211%
Die area, um2                     2,006,476    2,006,476    2,723,284    2,723,284
Cell area, um2                    786,292      792,358      796,679      799,049
Routed wire                       2,246 mm     2,261 mm     2,425 mm     2,311 mm
Groups per microsecond            122.1        122.1        116.2        116.2
================================= ============ ============ ============ ============

The project's own scripts ran on both final databases with the commands of
``make FLOW_RELEASE=3v1 signoff-checks-3v1`` and ``make FLOW_RELEASE=w1k
signoff-checks-w1k`` less their sign-off run, since the record's sign-off
ran beside them; the power split ran after it on the record's output.
Every script passed on F2: scan shift through the nine chains, flow check,
window-advance loop (+0.398 ns, 25 cells, 14 without buffers and
inverters), scan enable (insertion 1.677 ns, hold at the SE pins
+0.439 ns), spares (8 checks), power split (28.749 mW), path classes,
four-state check on the final netlist, area report, pin comparison with
release 3.0's view and the clock reports. On K5 every script passed
(window-advance loop +0.551 ns, 20 cells, 10 without buffers and
inverters; scan enable 1.650 ns and +0.465 ns; power split 29.702 mW) but
the four-state check on the final netlist, which section 6 describes.

6. Four-state check of W1K release 1.1's netlist
=================================================

The project's four-state check fails on K5's final netlist, and on its
synthesized netlist: ``src_ready`` and ``out_valid`` are unknown from
9,429 ns on, after the first record, and no output beat comes. It passes on
the derivative's RTL with the repair, on release 3.1's final netlist, and
on W1K release 1.0's netlist synthesized again from its sources with the
same settings. A trace of the synthesized netlist against the RTL, both in
Icarus from the same stimulus, finds the first register that the RTL knows
and the netlist does not: bit 0 of the mesh walker's row fraction ``fy``
in ``pse_coord_mesh``, which the setup state loads with 0. In the netlist
its next state is an ``a21oi_1`` of its own value and a row-end term, whose
column compare reads ``column`` and ``column_last``, registers without reset
that the same setup state loads. With those unknown the gates give an
unknown where the RTL's ``if (state == SETUP)`` gives 0; the unknown then
reaches the mesh values, the first group's row and the fetch controller.
The mesh walker is release 2.1's RTL, unchanged by the repair; the mapping
of its logic differs between the two syntheses. Sign-off's equivalence
checks (``equiv``, ``rtl``) and its two-state gate simulation pass on K5,
so the netlist's function matches the RTL for every known start, and the
failure is the simulation's pessimism on unreset registers, not a state
that the RTL leaves open. The check stays in the derivative's own checks
and fails there; no change was made to the RTL, the netlist or the check.

The reading of the cause above was wrong in one point. The gates that keep
``fy[0]`` unknown in the setup state read ``fy[0]`` itself and its
complement, not the column registers: on a copy with ``column`` and
``column_last`` reset the check still counted 42,416 faults, and with
``fy`` reset it passed. W1K release 1.2 resets ``fy`` (run record of the
row fraction reset).

7. Not done
===========

- F2 and K5 are one run each; no setting was varied.
- ``make signoff``, which now builds and signs off release 3.1 and W1K
  release 1.1 alone, was not run from a clean checkout, so no rebuild of F2
  and K5 byte for byte was made.
- K5's final stage reports +0.365 ns of setup where sign-off gives
  +0.197 ns on the ``out_ready`` path; the difference was not traced.
- ``make repair-cases-selftest`` takes about seven minutes and is not part
  of CI; the cases themselves run in CI in the bench of release 3.1 and of
  the derivative, and ``lanes8_drift`` in both lanes runs.
- The release runs (release records of release 3.1 and W1K release 1.1)
  passed 32 checks each on F2's and K5's builds at commit c529868.
