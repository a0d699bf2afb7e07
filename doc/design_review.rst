.. ============================================================================
.. design_review.rst  Plan review findings and their coverage
.. ============================================================================

===========================
Moura-PSE plan review table
===========================

1. Findings
===========

The plan was reviewed from the requirements and the plan alone. Each finding
below gives the case that failed the plan, its severity, the fix now in the
specification, and the testbench run or flow run that covers it. Bench runs
are named by their plusargs (``+test=NAME``). Numbers in parentheses are
sections of the Moura-PSE block specification, and those marked I are
sections of the Moura-PSE interface specification.

==== ======== ============================================================ ============================================================ ==============================================
ID   Severity Failing case                                                 Fix or reason                                                Covered by
==== ======== ============================================================ ============================================================ ==============================================
R1   high     At 1:1 on a 512-pixel strip, the next output row starts at    Both windows load at every output row start                 Every bench run, bit-exact over several output
              pixel 0 but the kept window still holds pixels 504 to 527     (``row_first``, specification 3.4).                         rows (``workload``, ``backtrack``)
R2   high     A vertical step of 0.99 makes output rows start on the same   Lookahead of up to seven groups through the queue's look    ``workload`` reports no excess stall;
              row pair, which has no stall allowance, and a pair serving    point, staging words tagged by row and beat, and a lead     ``magnify`` (six or more output rows per pair)
              many rows rereads its start each time                         rebuilt in allowed stall cycles (3.3, 3.4)                  reports none either
R3   medium   With S = 1, X = 100.5 and D = 8, lanes that select a cycle    L0 works on the issue point a cycle before issue and L1     Every bench run, bit-exact, including
              after issue lose pixels 100 and 101                           selects from the windows in the issue cycle (3.5)           ``stall`` with output back-pressure
R4   medium   With LANES = 6, group 5 starts at pixel 30, whose mesh        Horizontal mesh weight ``x & 31`` at the group's first      Model tests at LANES 6, 7 and 8, and the
              weight is not a quarter, and offsets carry bits below 2^-14   pixel and one rounding ``(m + 2) >> 2`` (2.1)               model's lanes6 and lanes7 cases
R5   high     A ring reset alone after one update clears the request to 0   Every handshake flop is cleared by either reset, each       ``reset_ring``, ``reset_core``,
              while the core's copy is 1, so the core takes a false         released through its own domain's synchronizer, and the     ``reset_both``
              request                                                       shadow has no reset (3.7)
R6   high     After a 512-pixel strip the writer, 15 rows ahead, cuts rows  Strip and area terms are separate, and each unit adopts the  ``stripes``
              of a 256-pixel strip at 64 beats                              held record at its own strip start (I 3.4)
R7   high     The bank row with its channel is wider than a 4.5:1 core at   Fixed 20 um gaps and a centre channel of at least 70 um;    The floorplan check in CI
              52% with 300,000 um2 of cells                                 the floorplan script fails when the row does not fit
R8   medium   The throughput goal passes a workload in which one crossing   The bench also reports excess stall cycles, and the limits  ``workload`` and the locked goal
              stalls nine cycles and another none                           hold them to zero
R9   medium   The limits' 62,000 cells allow three times the estimate       Not adopted: the figure is a ceiling at twice the           Cell count in the run table after every
                                                                            estimate, and the count against the estimate is reported    synthesis
                                                                            at every synthesis
R10  low      No grid layer crossed the mesh store's upright Metal4 supply  Metal5 straps cross all five macros inside their supply     CI's unconnected-supply check; sign-off
              pins                                                          pin regions                                                 grid and macros
R11  low      SRAM input hold is larger at the slow corner than at the      Hold repair runs at both corners                            Sign-off hold slack at both corners
              fast one
==== ======== ============================================================ ============================================================ ==============================================

2. Second review
================

A second reading of the plan and the requirements found the cases below. Each
held for the plan and is fixed in the specification.

==== ======== ============================================================ ============================================================ ==============================================
ID   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==============================================
S1   high     With strip-relative row numbers, the writer's first row of    Rows are numbered continuously across strips, and slot,     ``stripes``, with the source running ahead
              the next strip maps to slot 0 and passes the writer limit     parity, residency and the writer limit use that number
              while rows of the current strip in that slot are unread       (I 2.3, I 5.1)
S2   high     The next strip's terms are acknowledged when copied, so the   The held record is freed only when every unit that adopts   ``stripes``, with both strips' records sent as
              host can overwrite them before the generator adopts them      it has done so (I 3.4)                                      fast as the handshake allows
S3   high     A ring reset clears the request synchronizer and drops the    The copy enable passes through two flops that only the core ``reset_ring`` sweeps the assertion over a
              copy enable just before a clock edge, so some configuration   reset clears, and the copy is made from the second (3.7)    transfer. Zero-delay simulation cannot show a
              words load and others do not                                                                                              near-edge fall, so the structure is also held
                                                                                                                                        by the sign-off crossing check
S4   medium   An output row that starts on the pair to which the previous   The look point runs up to seven groups ahead and the lead   ``workload``, which contains a slight
              row crossed mid-row needs two words of a row with no lead     is rebuilt in allowed stall cycles (3.4)                    rotation
              left, and stalls one cycle with no allowance
S5   medium   Nothing marks where a new area starts, so the generator's     Each area record carries its output-row count, and the      ``areas_edges``
              switch depends on ring timing                                 generator waits for it at the boundary (I 3.3, I 3.4)        
S6   medium   Interpolation at the last row and column has no defined       A neighbour beyond the last row or column takes the edge    ``areas_edges``, and the model tests
              neighbour                                                     pixel, and positions are clamped to the strip (2.2, 2.4)
==== ======== ============================================================ ============================================================ ==============================================

3. ECO 2 plan review
====================

The plan of ECO 2, a ``range_error`` term for an output row whose first group
lies on or past the last column, built from release 2.0's spare cells as a
metal-only change, was reviewed from the requirements and the plan alone.
Its findings are given in the following table.

==== ======== ============================================================ ============================================================ ==============================================
ID   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==============================================
E1   high     The ``rightedge`` case has a second strip wholly past the    In release 2.1's cases ``rightedge`` expects the flag, and   ``areas_edges`` in both selections, on the RTL
              last column and expects a clear status. Under the new rule   ``rightinside`` keeps the old check: first group inside,     and both netlists of release 2.1
              it sets ``range_error``, and expecting the flag there would  later groups past the edge and back, flag clear.
              hide a wrong pulse from the later groups                     ``rightcolumn`` starts rows on and past the last column
E2   high     The stage before the step clamp has no reset, so a term      The term is qualified by ``c_load``, as the existing one is  ``reset_core`` in release 2.1, with such a row
              built from its registers alone sets the flag just after a    (2.2)                                                        just before the reset;
              core reset when the last group taken was such a row's first                                                               ``make eco2-qualifier-selftest`` shows it
                                                                                                                                        failing on RTL without the qualifier
E3   high     Editing the shared RTL behind a define changes its text for  ``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as they    ``make signoff``: releases 1.0 to 2.0
              every release and can lose the byte-equal rebuilds of the    are. ``make eco2-source`` applies the patches in ``eco/``    byte-equal to their earlier builds; the lock
              frozen releases                                              to a copy, which release 2.1's design file names             check in CI
E4   high     A 23-bit equality needs about 38 cells in six or more        The RTL compares ``X[22:14]`` with ``src_width - 1``         Equivalence of the ECO's layout against
              clusters, and equivalence compares next-state functions from (exact, 2.2), which takes 23 spare gates in four clusters.   release 2.1's netlist; the ECO record's
              free register states, so the layout cannot drop the fraction The reach and every path through a changed net are           predicted and measured slack
              bits unless the RTL does                                     predicted before the route
E5   medium   The spare report fails on release 2.1: used spares fail its  The report takes the ECO's list of used gates, checks them   The spare report on release 2.1's database;
              tied-input check, and its reach over the remaining clusters  as connected and the rest as tied, and gives the reach of    ``make FLOW_RELEASE=125 spares-used-selftest``
              is no longer a bar                                           each remaining gate type as a figure                         and the spares selftest
==== ======== ============================================================ ============================================================ ==============================================

4. Release 3.0 plan review
==========================

The plan of release 3.0, release 2.1's netlist in an outline from 65%
starting utilization at 4.5:1 and 8.0 ns, was reviewed against its budgets
from the requirements, the plan and the released records. Its findings are
given in the following table. The outline arithmetic, the bank row, the
pins on each edge at their pitch, power and static IR drop were checked and
found without fault.

==== ======== ============================================================ ============================================================ ==============================================
ID   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==============================================
A1   high     Global placement pads each cell by one site on each side and The density is derived from the placer's own figures (0.80   Run F1: global placement log, utilization
              runs before tie sharing: it sees about 877,000 um2 of cells  against its 77.7%) and set with ``CORE_UTILIZATION`` 0.65 in 77.7% and no density error; global route
              on about 1,225,000 um2 of rows, and the stock density of     ``flow/release_3v0.mk``, which releases 1.0 to 2.1 never     overflow 0; ``make signoff`` rebuilds releases
              0.62 stops it                                                read                                                         1.0 to 2.1 byte-equal
A2   high     The plan counted TopMetal1 as routing supply over the banks, Supply is counted at the router's adjusted capacities:       Run F1: the estimate against the global
              where signals stop at Metal5 and no vertical track crosses   Metal2 to Metal5 over the logic, horizontal Metal5 less      router's resource table (run record of release
              the bank row                                                 straps over the banks, nothing on TopMetal1                  3.0, section 1.4); the flow check's signal
                                                                                                                                        layers item (43,965 nets on Metal2 to Metal5)
A3   medium   A trial gate of about 5% of 8.0 ns at placement lets a trial The gate is setup after placement repair at the slow corner  Run F1's row in the run table (+0.160 ns after
              at -0.40 ns go on, which ends near -0.6 ns after the tree    with ideal clocks, OCV and uncertainty of at least +0.15 ns  placement repair, no failing endpoint); its
              and sign-off                                                 with no failing endpoint                                     sign-off slack (+0.182 ns)
A4   medium   One ``make signoff`` of six releases can run four sign-offs  Each sign-off takes one of three slots                       Run S13 (``make signoff``): at most three at
              at once and run the 48 GB machine out of memory              (``scripts/signoff_slot.sh``); release 3.0's build starts at once, peak 38,411 MiB, 146 minutes
                                                                           once at 6 threads; the record gives peak memory, waits and
                                                                           total time
==== ======== ============================================================ ============================================================ ==============================================

5. W1K derivative plan review
=============================

The plan of the W1K derivative, release 2.1's function for source strips up
to 1024 pixels on four two-port 1024x32 banks at 8.51 ns in an outline from
65% starting utilization, was reviewed from the requirements, the plan, the
released RTL and records and the kit's macro views. Its findings are given in
the following table. The macro area, the outline and die area against the
goal, the band, the bank read at zero skew and with an early SRAM clock,
macro input setup and hold, power, the grid's reach of ``VDDARRAY!``, the
172-bit chain with its 10-bit bank address, and a seventh sign-off in
``make signoff`` were checked and found without fault.

==== ======== ============================================================ ============================================================ ==============================================
ID   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ ==============================================
W1   high     The writer-lead wait ends after 127 cycles without a         ``idle_count`` grows to 8 bits (255 cycles), and every other The bench's first-issue check on the
              completed row, and a 1024-pixel row is 128 beats, so the     bound that is a row time was read against a 128-beat row     workload (16 rows complete); the workload's
              16-row fill never happens and the workload's first strip     (section 8.1)                                                excess stall figure; the derivative's mutant
              reaches rows not yet written                                                                                              on the count's width
W2   medium   The right-edge term compares ``X[22:14]`` with a 7-bit       The compare takes ``X[23:14]``, and the raw position         Bench cases on column 1023 and on a step past
              ``src_beats_m1`` and never matches a column above 511, and   saturates at 2^25 (2,048 pixels)                             column 1024 from ``X_prev`` of 1008 or more,
              the raw position saturates at exactly 2^24, so a step from                                                                both expecting ``range_error``; the
              1020 to 1040 pixels leaves ``range_error`` clear                                                                          derivative's mutants on both lines
W3   medium   The scan shift simulation and the shared sign-off settings   The scan shift script takes its bench and bank macro from    The derivative's scan shift simulation in its
              name the base engine's top, bench and 512x32 macro, while    its caller, with today's names as defaults; the derivative's own checks; byte-equal rebuilds of releases
              ``tb/`` is locked                                            four-state check runs its own patched bench; its sign-off    1.0 to 3.0 with their scripts in
                                                                           configuration takes the shared crossings and lists its own   ``make signoff``
                                                                           macros
W4   medium   Release 1.2's repair margins (0.0 and 0.05 ns) stop repair   ``flow/release_w1k.mk`` takes the grade's 0.15 and 0.20 ns   The first trial's row in the run table (setup
              at zero, so the +0.15 ns trial gate cannot be judged         with the 8.51 ns constraints                                 after placement repair), then sign-off slack
==== ======== ============================================================ ============================================================ ==============================================
