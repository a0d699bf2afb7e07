# Moura-PSE

Moura-PSE is the gray-level pixel shift-and-scale engine of a laser direct
imager's data-path chip, one of four engines, one per exposure head. It
resamples a source strip through a per-area affine map plus an interpolated
distortion mesh with six bilinear lanes, and is hardened flat as the level
`moura_pse` on IHP SG13G2 at 117.5 MHz (8.51 ns), and as a 125 MHz (8.0 ns)
speed grade of the same netlist: 35,667 logic cells from
synthesis, four two-port 512x32 line-buffer banks and one single-port 256x32
mesh store, in a die of 3,312.96 x 756.00 um, and in a die of
2,965.44 x 676.62 um as release 3.0. Its W1K derivative, the level
`moura_pse_w1k`, takes source strips up to 1024 pixels on four two-port
1024x32 banks at 117.5 MHz in a die of 3,463.68 x 786.24 um. The layouts
delivered to the chip are release 3.1, release 3.0's die with the
staging-slot repair, and W1K release 1.2, the derivative with the same
repair and a reset on the mesh walker's row fraction; every earlier release
keeps the two faults that the repair removes (section "Staging-slot
repair").

![Routed layout, run S6](runs/moura_pse_final.png)

The picture is the routed design of run S6: the four banks along the south
edge around the source channel, the mesh store in the north-west corner, the
output pins on the north edge.

## Targets and results

Run S6, `make signoff` from a clean checkout of commit 8ae4fff with an empty
build folder at 8 threads, passed every sign-off check and the project's own
scripts except the record, whose committed figures the smaller clock tree had
moved (cell area and workload power). The record was renewed with `--record`
on S6's build, in a run that ended SIGNOFF PASS (S6r), and the release run on
the same build ended SIGNOFF PASS. The following table gives each target of the
requirements against the figure of S6 (`runs/signoff_s6.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns uncertainty | 8.51 ns met | setup slack +0.094 ns, extracted | S6 |
| Hold, slow and fast corners, 50 ps uncertainty | met | +0.047 ns worst | S6 |
| Ring clock 20 MHz, shift mode 20 MHz | met | setup slack over 25 ns | S6 |
| Port budgets | source 3.8, output 3.4, mesh 4.6, ring 20 ns | met; port registers within 0.178 ns of the mean clock arrival | S6 |
| Throughput at scale up to 1:1 | 1 group a cycle plus 5 stalls a crossing | 4032 groups in 4127 cycles, 47 crossings, 0 excess stalls, margin 1.034 | bench `+test=workload`, S6 |
| Groups per cycle on the sustained workload | reported | 0.977 (6-pixel groups) | bench `+test=workload`, S6 |
| Groups per cycle across strips | (same target) | 0.972 over four strips, margin 1.041 | bench `+test=stripes`, S6r |
| Window-advance loop, slow corner | reported | +0.153 ns, 20 cells, 10 without buffers and inverters | `scripts/report_window_loop.sh` in S6 |
| Bit-exact against the reference model | every beat | twelve bench runs pass on RTL and both netlists | S6 |
| Outline | 4.5:1 from 52% utilization, fixed at RTL freeze | 3,292.80 x 733.32 um core (4.49:1), 2,504,598 um2 die | S6 |
| Cells | estimate 31,000 | 35,667 logic cells at `LANES = 6` | S6 |
| Static IR drop | 3% per rail | 0.071%, straps fed as ideal supplies | S6 |
| DRC, LVS, antennas, routing | clean, no waiver | clean | S6 |
| Slew, capacitance, fanout | within limits | met; register clock pin slew 146 ps at typical | S6 |
| Power on the workload | reported | 35.3 mW, of which clock 13.3 mW | S6 |

The two figures that the requirements ask for are these.

- **Window-advance loop.** On the final database of S6, at the slow corner
  with its extracted parasitics, the loop has +0.153 ns of slack, with 20 cells on its worst path and 10 of them logic cells, buffers and inverters left out. The path runs from the window's `head_ready` flag through the issue decision and the rotation into a lane's window register. The report and its
  worst path are in `runs/reports/window_loop_S6.txt`, and the loop is
  described in the specification, section 5.
- **Groups per cycle.** The sustained workload delivers 0.977 groups per
  cycle (4032 in 4127 cycles) against a target of one group a cycle plus five
  stall cycles at each of its 47 crossings, a margin of 1.034. Four strips
  back to back give 0.972 (margin 1.041), and a strip that follows another
  starts within the five stall cycles of a crossing where the writer can run
  ahead of the reader, as it does here at `LANES = 6`, and otherwise waits
  for the line buffer to fill, up to 16 row times and the pipeline after the
  writer takes its first beat (specification, sections 3.4 and 7.3).

## ECO 1 and release 1.1

Release 1.0 leaves `scan_en` untimed: it reaches its 7,029 loads through
placement repeater chains up to 92 deep, 36.4 ns long at the slow corner.
ECO 1 (`make eco1`) replaces them on release 1.0's final database with a
five-level buffer tree built from the loads' placement, places only the new
cells, routes only their nets and writes its own final database, GDS and
views in `build/moura_pse_eco1`. Its shift constraints leave `scan_en` free
with 40% of the 50 ns period against both clocks, so that shift and capture
at 20 MHz are timed at every SE pin and clock-gate enable. It has its own
sign-off configuration (`signoff/moura_pse_eco1.toml`) with the same locked
limits, a frozen table against release 1.0 and equivalence against its
netlist (`runs/eco1_scan_enable.rst`).

![Scan enable tree of ECO 1, run C1](runs/moura_pse_eco1.png)

The picture is the routed layout of ECO 1 with the scan enable tree's nets
coloured by level, the root beside the `scan_en` pin on the east edge. The
ECO's targets against its figures are given in the following table.

| Target | Requirement | Release 1.0 (S6) | ECO 1 (C1, S7b, S8) |
|---|---|---|---|
| Scan enable insertion, port to farthest load, slow | at most 5.0 ns | 36.418 ns | 1.583 ns |
| Slew at every scan enable load | within Liberty's 2.507 ns | 1.036 ns worst | 0.245 ns worst |
| Functional setup and hold, slow and fast | not below zero | +0.094, +0.047 ns | +0.077, +0.046 ns |
| Shift setup and hold at 20 MHz, scan enable timed | not below zero | setup -10.066 ns at the SE pins (untimed in 1.0) | +24.986, +0.046 ns |
| Scan enable depth and buffers | reported | 92, 1,078 | 5, 1,006 |
| Window-advance loop, slow | reported | +0.153 ns | +0.130 ns |
| Frozen against release 1.0 | logic, clock tree, placement, pins, outline | - | pass, 1,078 removed buffers excepted |

The scan enable figures are those of `scripts/report_scan_enable.sh`, which
`make signoff` runs on the ECO's database, where it must pass, and on release
1.0's, where it must fail.

## Power recovery and release 1.2

Release 1.2 (`make release-1v2`) rebuilds the same RTL in
`build/moura_pse_1v2` with the settings of `flow/release_1v2.mk`, so that the
chip can take it in place of release 1.1 with the same pins and outline. Its
clock tree is built from the sinks by the flow's own stage: every register
sits nine cells below the pin, with the smallest cell that meets each
level's slew, 151 clock gates cloned where their registers need more than
eight leaves, and no delay chains (specification, section 4.6). The flow
times `scan_en` at the shift period in place of release 1.0's false path and
builds its tree after the clock tree. Constant loads share their tie cells
(809 in place of 5,135), and 75 clusters of spare cells lie within 150 um of
every cell (integration notes, section 11). The power account of release 1.1
and the savings are in `runs/power_1v1.rst` and `runs/power_1v2.rst`.

![Release 1.2, clock tree and spare cells, run R2](runs/moura_pse_1v2.png)

The picture is the routed layout of run R2 with the clock tree's H-tree
(green), local (yellow), gate (cyan) and branch nets (magenta), the leaf
nets left out, and the spare cells in blue. Release 1.2's targets against
its figures are given in the following table.

| Target | Requirement | Release 1.1 (S8) | Release 1.2 (R2) |
|---|---|---|---|
| Workload power, typical corner | at most 32.0 mW | 35.29 mW | 27.58 mW |
| Clock network power | at most 10.0 mW | 13.29 mW | 5.73 mW |
| Functional setup and hold, slow and fast | not below zero | +0.077, +0.046 ns | +0.232, +0.064 ns |
| Shift setup and hold at 20 MHz | not below zero | +24.986, +0.046 ns | +25.284, +0.064 ns |
| Register clock pin slew, typical | at most 140 ps | 146 ps | 115 ps |
| Port registers against the mean clock arrival | within 500 ps | within 0.178 ns (S6) | within 0.261 ns |
| `clk` insertion, mean, slow / typical / fast | balanced by the chip | 2.861 / 1.793 / 1.178 ns | 1.875 / 1.172 / 0.743 ns |
| `clk` skew, slow / typical / fast | reported | 0.380 / 0.231 / 0.167 ns | 0.452 / 0.269 / 0.157 ns |
| Scan enable insertion, slow | at most 5.0 ns | 1.583 ns | 1.584 ns |
| Scan enable hold at the SE pins, fast | met | +0.418 ns | +0.464 ns |
| Window-advance loop, slow | reported against 1.0's +0.153 ns | +0.130 ns | +0.629 ns |
| Spare cells, reach | every cell within 150 um | none | 75 clusters, 138.7 um |
| Static IR drop | 3% per rail | 0.071% | 0.076% (0.91 mV) |
| Die, pins, outline | release 1.1's | - | unchanged (frozen check) |
| DRC, LVS, antennas | clean | clean | clean |

The power, timing, IR, port and DRC figures are sign-off's on R2's build
(run with `--record`, SIGNOFF PASS, 31 checks, the first record of release
1.2's configuration). The scan enable, spare cell, window-loop and clock
figures are those of the project's own scripts, which `make signoff` runs
on release 1.2's database, and which all passed on R2's.

## 125 MHz speed grade and release 2.0

The 125 MHz grade (`make release-125`) rebuilds release 1.2's netlist in
`build/moura_pse_125` at a core period of 8.0 ns, with the settings of
`flow/release_125.mk` over release 1.2's: functional constraints at 8.0 ns
(`constraints/moura_pse_125.func.sdc`) and repair margins of 0.15 ns (0.20 ns
after global route). Its pins, pin order and outline are release 1.2's, so
the chip can take it in release 1.2's place, and its port budgets keep their
values in ns. Its sign-off configuration, `signoff/moura_pse_125.toml`,
includes `signoff/moura_pse_125.limits.toml` and not the 8.51 ns limits.
The path classes before and after, each measure with its predicted and
measured slack, the tree and the power are in `runs/speed_125.rst`, and the
integration notes give what changes for the chip (section 12).

![125 MHz grade, upper clock tree and the 40 worst paths, run G2](runs/moura_pse_125.png)

The picture is the routed layout of run G2 with the upper clock tree (the
H-tree, taps and SRAM buffers in yellow, the local nets in green) and the
nets and cells of the 40 worst setup paths at the slow corner in cyan,
which run from the fetch controller and window in the east half to the
lanes. The grade's targets against its figures are given in the following
table.

| Target | Requirement | Release 1.2 (R2) at 8.0 ns | Grade (G2) |
|---|---|---|---|
| Functional setup, slow, 8.0 ns | not below zero | -0.278 ns, 16 endpoints | +0.240 ns |
| Hold, func and shift, fast | not below zero | +0.051 ns | +0.026 ns |
| Shift setup at 20 MHz | not below zero | - | +25.955 ns |
| Workload power at 8.0 ns | at most 32.0 mW | 27.58 mW at 8.51 ns | 28.91 mW |
| Clock network power | at most 10.0 mW | 5.73 mW at 8.51 ns | 6.07 mW |
| Groups per microsecond | reported | 114.8 at 8.51 ns | 122.1 |
| Throughput margin, excess stalls | at least 1.0, 0 | 1.034, 0 | 1.034, 0 |
| Window-advance loop, slow | reported against +0.629 ns at 8.51 ns | +0.119 ns | +0.745 ns |
| Register clock pin slew, typical | at most 140 ps | 115 ps | 112 ps |
| Port registers against the mean clock arrival | within 500 ps | 0.261 ns | 0.274 ns |
| `clk` insertion, mean, slow / typical / fast | balanced by the chip | 1.875 / 1.172 / 0.743 ns | 1.804 / 1.124 / 0.710 ns |
| `clk` skew, slow / typical / fast | reported | 0.452 / 0.269 / 0.157 ns | 0.524 / 0.323 / 0.188 ns |
| Scan enable insertion, slow; hold at the SE pins, fast | at most 5.0 ns; met | 1.584 ns; +0.464 ns | 1.768 ns; +0.513 ns |
| Spare cells, reach | within 150 um | 138.7 um | 139.5 um |
| Static IR drop | 3% per rail | 0.076% | 0.110% (1.33 mV) |
| Die, pins, outline | release 1.2's | - | unchanged (frozen check) |
| DRC, LVS, antennas | clean | clean | clean |

The grade's timing, power, IR, port and DRC figures are sign-off's on G2's
build (run with `--record` at commit 860c98f, SIGNOFF PASS, 31
checks, the first record of the grade's configuration). The column of
release 1.2 at 8.0 ns is `scripts/report_path_classes.sh` on R2's final
database at 8.0 ns. The window-loop, scan enable, spare cell and clock figures
are those of the project's own scripts, which `make signoff` runs on the
grade's database.

## ECO 2 and release 2.1

Release 2.1 is release 2.0's layout with one functional change made from
its spare cells as a metal-only ECO. From release 2.1, `range_error` is also
set when the first group of an output row lies on or past the strip's last
column, which draws the whole row from that column (specification, section
2.2). The RTL, bench, model and case changes are patches in `eco/` that
`make eco2-source` applies to a copy, which `design_eco2.json` names, so
the frozen sources and releases 1.0 to 2.0 stay as they are. Synthesis of
the copy with the grade's settings adds no register and no clock sink
(`runs/reports/eco2_target.txt`). `make eco2` wires 23 spare gates of four
clusters into the term on release 2.0's final database, moving, adding or
resizing no cell, and routes only the 51 changed nets; no other net's wiring
changed. The change, the spares chosen, predicted and measured slack and the
mask list are in `runs/eco2.rst`, and the integration notes give what
changes for the chip (section 13).

![ECO 2, the used spare gates with the new nets (green) and the tapped nets of release 2.0 (red), run E2](runs/moura_pse_eco2.png)

The following table gives the targets against release 2.0 (G2) and release
2.1 (E2). Sign-off figures are those of `signoff run
signoff/moura_pse_eco2.toml --record` on E2's build at commit 28e5f3d
(SIGNOFF PASS), the rest from the project's own scripts on E2's database.

| Target | Requirement | Release 2.0 (G2) | Release 2.1 (E2) |
|---|---|---|---|
| Functional setup, slow, 8.0 ns | not below zero | +0.240 ns | +0.240 ns |
| Hold, func and shift, fast | not below zero | +0.026 ns | +0.026 ns |
| Hold from the scan inputs, fast (own report) | not below zero | +0.027 ns | +0.027 ns |
| Shift setup at 20 MHz | not below zero | +25.955 ns | +25.955 ns |
| `range_error_set_reg` D, slow | not below zero | +1.508 ns | +1.274 ns |
| Position loop, `p_x_edge` to `c_x`, slow | not below zero | +2.546 ns | +2.532 ns |
| Window-advance loop, slow | reported | +0.745 ns | +0.745 ns |
| Bank write address register load, slow | at most 300 fF | 297.9 fF | 297.9 fF |
| Workload power at 8.0 ns | at most 32.0 mW | 28.91 mW | 28.91 mW |
| Clock network power | at most 10.0 mW | 6.07 mW | 6.07 mW |
| Groups per microsecond | reported | 122.1 | 122.1 |
| Static IR drop | 3% per rail | 0.110% | 0.110% (1.33 mV) |
| Cells, places, filler, clock tree, pins, outline | release 2.0's | - | unchanged (frozen check) |
| Masks changed | metal and via only | - | Metal1 to Metal5, Via1 to Via4 |
| Other nets rerouted | reported | - | 0 of 44,592 |
| DRC, LVS, antennas | clean | clean | clean |

## Area recovery and release 3.0

Release 3.0 is release 2.1's function and netlist, byte for byte, built
again in a smaller outline for a chip slot of its own: the rule of section
6.1 of the specification at 65% starting utilization in place of 52%, a
2,945.28 x 653.94 um core and a die of 2,006,476 um2 against 2,504,598 um2
(specification, section 6.6). It is not a drop-in for release 2.1, since
the outline and the pin positions change; the ports keep their edges and
order (sign-off's frozen check against release 2.0). Its settings are in
`flow/release_3v0.mk` (`CORE_UTILIZATION` 0.65, the placement density 0.80
derived from the placer's own 77.7%, the spare grid), which releases 1.0 to
2.1 never read, and its outline in `flow/outline_3v0.json`, written by
`make FLOW_RELEASE=3v0 outline-3v0`. One trial, F1, passed every gate at
placement and global route (setup +0.160 ns after placement repair with
ideal clocks, no global-route overflow, the estimate of routing demand
within 3 points of the router's table on every layer) and went on to GDS
unchanged. The derivation, the floorplan decisions, the trial and the
comparison with G2 and E2 are in `runs/area_3v0.rst`, and the integration
notes give what changes for the chip (section 14).

![Release 3.0, run F1: the upper clock tree (one colour) and the nets of the 40 worst setup paths (another)](runs/moura_pse_3v0.png)

![Release 3.0, run F1: routing congestion of the global route](runs/congestion_3v0.png)

The following table gives the targets against release 2.1 (E2) and release
3.0 (F1). Sign-off figures are those of `signoff run
signoff/moura_pse_3v0.toml --record` on F1's build, with the working tree
that commit d62d9f3 holds (SIGNOFF PASS, 31 checks), the rest from the
project's own scripts on F1's database.

| Target | Requirement | Release 2.1 (E2) | Release 3.0 (F1) |
|---|---|---|---|
| Die area | at most 2,020,000 um2 | 2,504,598 um2 | 2,006,476 um2 |
| Utilization of the core, cells without filler and macros | reported | 59.90% | 74.68% |
| Functional setup, slow, 8.0 ns | not below zero | +0.240 ns | +0.182 ns |
| Hold, func and shift, fast | not below zero | +0.026 ns | +0.048 ns |
| Shift setup at 20 MHz | not below zero | +25.955 ns | +25.582 ns |
| Window-advance loop, slow | reported | +0.745 ns | +0.356 ns |
| Workload power at 8.0 ns | at most 32.0 mW | 28.91 mW | 28.50 mW |
| Clock network power | at most 10.0 mW | 6.07 mW | 5.74 mW |
| Static IR drop | 3% per rail | 0.110% (1.33 mV) | 0.059% (0.71 mV) |
| `clk` skew, slow | reported | 0.524 ns | 0.453 ns |
| Routed wire | reported | 2,374 mm | 2,246 mm |
| Groups per microsecond | reported | 122.1 | 122.1 |
| Ports, edges, order | release 2.1's | - | unchanged (frozen check) |
| DRC, LVS, antennas | clean | clean | clean |

## The W1K derivative

The W1K derivative, `moura_pse_w1k`, is release 2.1's function for a
second imager whose source strips reach 1024 pixels: four two-port
1024x32 banks in place of the 512x32 ones, a 7-bit `src_beats_m1` and a
172-bit chain (173 ring stages an engine), at 8.51 ns in an outline derived
from 65% starting utilization at 4.5:1 (specification, section 8; interface
specification, section 6). Its sources are release 2.1's with
`w1k/w1k_rtl.patch` and `w1k/w1k_bench.patch` applied to a copy by
`make w1k-source`, so nothing under `rtl/`, `tb/`, `model/`, `tests/` or
`eco/` changed. Its settings are in `flow/release_w1k.mk` over release 1.2's
(the grade's repair margins, density 0.85, delay chains taken out after
setup repair at global route, and Metal5's wire RC fitted to the
extraction), which releases 1.0 to 3.0 never read. Four trials (K1 to K4)
and a preview on release 2.1's netlist (K0) led to the build of run K4; the
derivation, the floorplan decisions, each trial and the comparison with R2
and F1 are in `runs/w1k.rst`, and the integration notes give what differs
for the integrator (section 15).

![W1K derivative, run K4: the upper clock tree (one colour) and the nets of the 40 worst setup paths (another)](runs/moura_pse_w1k.png)

![W1K derivative, run K4: routing congestion of the global route](runs/congestion_w1k.png)

The following table gives the targets against release 1.2 (R2, the same
clock) and release 3.0 (F1). The derivative's sign-off figures are those of
`signoff run signoff/moura_pse_w1k.toml --record` on K4's build with the
working tree of commit ef7e3c0 (30 checks passed; frozen failed there and
passes since, see below), the rest from the project's own scripts on K4's database.

| Target | Requirement | Release 1.2 (R2) | Release 3.0 (F1) | W1K (K4) |
|---|---|---|---|---|
| Source strip width | up to 1024 pixels on the workload | 512 | 512 | 1024 |
| Die area | at most 2,760,000 um2 | 2,504,598 um2 | 2,006,476 um2 | 2,723,284 um2 |
| Functional setup, slow | not below zero | +0.232 ns (8.51 ns) | +0.182 ns (8.0 ns) | +0.117 ns (8.51 ns) |
| Hold, func and shift, fast | not below zero | +0.064 ns | +0.048 ns | +0.044 ns |
| Shift setup at 20 MHz | not below zero | +25.284 ns | +25.582 ns | +25.217 ns |
| Bank read class, slow, ideal clocks after placement | reported | +1.019 ns | +0.509 ns (8.0 ns) | +0.128 ns (+0.785 ns on the final database) |
| Workload power | at most 32.0 mW | 27.58 mW | 28.50 mW (8.0 ns) | 30.09 mW |
| Clock network power | at most 10.0 mW | 5.73 mW | 5.74 mW | 5.59 mW |
| Macro power | reported | 3.44 mW | 3.50 mW | 4.88 mW |
| Static IR drop | 3% per rail | 0.076% (0.91 mV) | 0.059% (0.71 mV) | 0.166% (1.99 mV) |
| Excess stalls on the workload | none | 0 | 0 | 0 |
| Throughput margin | at least 1.0 | 1.034 | 1.034 | 1.016 |
| Groups per microsecond | reported | 114.8 | 122.1 | 116.2 |
| Routed wire | reported | 2,365 mm | 2,246 mm | 2,425 mm |
| `clk` skew at the registers, slow | reported | 0.452 ns | 0.453 ns | 0.561 ns |
| Ports, edges, order | release 2.1's | - | unchanged | unchanged (frozen check) |
| DRC, LVS, antennas | clean | clean | clean | clean |

The frozen check of the record run failed without judging: it looks for
the design's top, `moura_pse_w1k`, in its start, release 2.0's database,
whose top is `moura_pse`. The start is now a DEF of release 2.0's die,
standard cells and ports under the derivative's name, which
`flow/frozen_start.py` writes before the derivative's sign-off, and the
check passes on ports and pin order. Three margins lie within 2% of their
limit: setup (+0.117 ns of 8.25 ns), a weak `sg13g2_a221oi_1` in the path
from a window staging slot to lane 0's window register, driving 76 fF,
which the ECO stage's repair could not buffer (RSZ-0075); the throughput
margin (1.016 against 1.0), since the first strip's fill of 16 rows of 128
beats (2,060 cycles) is a larger share of the workload's 5,437 cycles; and
the die (1.3% under the goal), which the outline rule sets.

## Staging-slot repair: release 3.1 and W1K release 1.1

Release 3.1 and W1K release 1.1 repair two faults in the window's staging
words that every earlier release carries, releases 1.0 to 3.0 and W1K
release 1.0 alike, which are not rebuilt. Where output rows restart on one
row pair, each left of the row before, groups served by the row-start words
held every staging word and the output stopped for good. And a staging word
released at the edge at which its read landed stayed marked filled, so the
word's next allocation could be loaded with the old beat, giving wrong
pixels (specification, section 3.4, gives the repaired accounting). The
repair is `repair/staging_rtl.patch` on release 2.1's sources and
`repair/staging_w1k_rtl.patch` on the derivative's, with the three cases of
the fault report in `repair/staging_bench.patch` and
`repair/staging_w1k_bench.patch` (the `areas_edges` run, and the lanes run
at `LANES` 8); `make repair-cases-selftest` shows each case failing without
the RTL repair. Release 3.1 is release 3.0's flow, settings and outline on
the repaired sources (`FLOW_RELEASE=3v1`, `signoff/moura_pse_3v1.toml` with
the locked limits of release 3.0), and W1K release 1.1 the derivative's on
its repaired copy. Each took one run, F2 and K5, with no setting changed,
and each one's abstract view equals its predecessor's byte for byte, so
both drop into the slots of release 3.0 and W1K release 1.0. The fault, the
repair, the cases and the runs are in `runs/staging_repair.rst`, and the
integration notes give what the chip sees (section 16).

![Release 3.1, run F2: the upper clock tree (one colour) and the nets of the 40 worst setup paths (another)](runs/moura_pse_3v1.png)

![W1K release 1.1, run K5: the upper clock tree (one colour) and the nets of the 40 worst setup paths (another)](runs/moura_pse_w1k_1v1.png)

![Release 3.1, run F2: routing congestion of the global route](runs/congestion_3v1.png)

![W1K release 1.1, run K5: routing congestion of the global route](runs/congestion_w1k_1v1.png)

The following table gives the targets against the releases that each
replaces. Sign-off figures are those of `signoff run signoff/moura_pse_3v1.toml
--record` on F2's build and `signoff run signoff/moura_pse_w1k.toml --record`
on K5's (both SIGNOFF PASS, 31 checks), the rest from the project's own
scripts on the same databases.

| Target | Requirement | Release 3.0 (F1) | Release 3.1 (F2) | W1K 1.0 (K4) | W1K 1.1 (K5) |
|---|---|---|---|---|---|
| Clock | | 8.0 ns | 8.0 ns | 8.51 ns | 8.51 ns |
| Die area | at most 2,020,000 / 2,760,000 um2 | 2,006,476 um2 | 2,006,476 um2 | 2,723,284 um2 | 2,723,284 um2 |
| Functional setup, slow | not below zero | +0.182 ns | +0.159 ns | +0.117 ns | +0.197 ns |
| Hold, func and shift, fast | not below zero | +0.048 ns | +0.050 ns | +0.044 ns | +0.061 ns |
| Shift setup at 20 MHz | not below zero | +25.582 ns | +25.709 ns | +25.217 ns | +25.087 ns |
| Window-advance loop, slow | reported | +0.356 ns | +0.398 ns | +0.284 ns | +0.551 ns |
| Workload power | at most 32.0 mW | 28.50 mW | 28.75 mW | 30.09 mW | 29.70 mW |
| Clock network power | at most 10.0 mW | 5.74 mW | 5.69 mW | 5.59 mW | 5.56 mW |
| Static IR drop | 3% per rail | 0.059% | 0.066% | 0.166% | 0.211% |
| `clk` skew at the registers, slow | reported | 0.453 ns | 0.446 ns | 0.561 ns | 0.583 ns |
| Routed wire | reported | 2,246 mm | 2,261 mm | 2,425 mm | 2,311 mm |
| Excess stalls on the workload | none | 0 | 0 | 0 | 0 |
| Groups per microsecond | reported | 122.1 | 122.1 | 116.2 | 116.2 |
| Staging cases (drift, rotated, thinstrips) | bit-exact, no stop | fail | pass | fail | pass |
| Abstract view (LEF) | the predecessor's | - | equal to 3.0's | - | equal to 1.0's |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |

Release 3.1's worst setup path (+0.159 ns) runs from the even bank's
read-valid register through the landing bypass into lane 0's window
register, and the thinnest port path is `out_ready` into an output entry's
clock gate, +0.309 ns; W1K release 1.1's worst path is that `out_ready`
path, +0.197 ns. K5 reached global route at -0.160 ns on it, through three
weak gates, and the routed ECO stage sized them; no step was done by hand.
The project's four-state check fails on W1K release 1.1's netlist, so W1K
release 1.1 is not signed off; W1K release 1.2 mends it (next section).

## Row fraction reset: W1K release 1.2

W1K release 1.2 is the layout of the derivative delivered to the chip. It
is W1K release 1.1 with a core reset on the mesh walker's row fraction
`fy`, which the setup state loads with 0. In W1K release 1.1's netlist the
next state of `fy[0]` in that state is a gate of the bit's own value and
its complement, which gives 0 with two states but stays unknown in the
four-state check, so `src_ready` and `out_valid` became unknown after the
first record and no output beat came (42,416 faults). Sign-off's
equivalence checks and two-state gate simulation passed, since the
function is the same. The reset is `repair/mesh_w1k_rtl.patch`, applied
after the staging repair; `make FLOW_RELEASE=w1k mesh-reset-selftest`
synthesizes a copy without it and requires the check to fail. Release 3.1,
whose netlist passes the check, is not laid out again.

Run K6 built the patched derivative with W1K release 1.1's settings. Its
scan enable tree stage stopped on a group of eight loads that spanned the
source channel and the bank row's top edge, 321 um against the level's
limit of 300 um, so `flow/scan_enable_tree.py` now splits such a group in
two; where no group is over its limit the tree is built as before. Run S15,
`make signoff SIGNOFF_RECORD=w1k` from a clean checkout of commit 746b039,
signed off release 3.1 and W1K release 1.2 with every own script in 207
minutes; its final databases equal F2's and K6's byte for byte. The cause,
the fix and the runs are in `runs/mesh_reset.rst`.

![W1K release 1.2, run K6: the upper clock tree (one colour) and the nets of the 40 worst setup paths (another)](runs/moura_pse_w1k_1v2.png)

![W1K release 1.2, run K6: routing congestion of the global route](runs/congestion_w1k_1v2.png)

The following table gives the targets against W1K release 1.1. Sign-off
figures are those of S15's sign-off of the derivative, the rest from the
project's own scripts in the same run.

| Target | Requirement | W1K 1.1 (K5) | W1K 1.2 (K6) |
|---|---|---|---|
| Four-state check on the final netlist | no unknown control output | fail | pass |
| Die area | at most 2,760,000 um2 | 2,723,284 um2 | 2,723,284 um2 |
| Functional setup, slow, 8.51 ns | not below zero | +0.197 ns | +0.164 ns |
| Hold, func and shift, fast | not below zero | +0.061 ns | +0.053 ns |
| Shift setup at 20 MHz | not below zero | +25.087 ns | +25.357 ns |
| Window-advance loop, slow | reported | +0.551 ns | +0.391 ns |
| Workload power | at most 32.0 mW | 29.70 mW | 30.24 mW |
| Clock network power | at most 10.0 mW | 5.56 mW | 5.74 mW |
| Static IR drop | 3% per rail | 0.211% | 0.184% |
| `clk` skew at the registers, slow | reported | 0.583 ns | 0.593 ns |
| Routed wire | reported | 2,311 mm | 2,409 mm |
| Excess stalls on the workload | none | 0 | 0 |
| Groups per microsecond | reported | 116.2 | 116.2 |
| Abstract view (LEF) | W1K 1.0's | equal | equal |
| DRC, LVS, antennas | clean | clean | clean |

K6's worst setup path (+0.164 ns) runs from an even staging slot register
into lane 0's window register, with a `buf_1` driving 191 fF; `out_ready`
into an output entry's clock gate keeps +0.467 ns. The workload power is
0.54 mW above K5's, with 4% more routed wire and 0.3% more cell area; the
cause was not traced, and the limit of 32.0 mW holds.

## Hand-off views

`make views` writes the views of release 1.0 from the final database into
`build/moura_pse/views`, those of release 1.1 from the ECO's database into
`build/moura_pse_eco1/views`, those of releases 1.2, 2.0, 2.1 and 3.0 into
`build/moura_pse_1v2/views`, `build/moura_pse_125/views`,
`build/moura_pse_eco2/views`, `build/moura_pse_3v0/views` and
`build/moura_pse_3v1/views`, and those of the W1K derivative into
`build/moura_pse_w1k/views`. It reads each set back, failing on a missing
port, a pin off its edge or layer, a supply pin off the TopMetal1 straps, any
shape on TopMetal2, a layout stream cut short, a corner mix-up, a shift model
without its scan arcs or a constraint name that matches nothing.
`make views-selftest` shows it failing on sixteen damaged copies of release
1.0's views, with `SELFTEST_BUILD=build/moura_pse_eco1` on twenty of release
1.1's, and as `make FLOW_RELEASE=1v2 views-selftest` on twenty of release
1.2's (all twenty failed as expected on R2's views), and with
`FLOW_RELEASE=125 SELFTEST_BUILD=build/moura_pse_eco2` on twenty of release
2.1's (all twenty failed as expected on E2's views), and as
`make FLOW_RELEASE=3v0 views-selftest` on twenty of release 3.0's (all
twenty failed as expected on F1's views), and as
`make FLOW_RELEASE=w1k views-selftest` on twenty of the W1K derivative's
(all twenty failed as expected on K4's views, and again on K5's), and as
`make FLOW_RELEASE=3v1 views-selftest` on twenty of release 3.1's (all
twenty failed as expected on F2's views). The integrator receives
the GDS, the LEF abstract, Liberty at the slow, typical and fast corners (for
releases 1.1 to 3.1, of both the `func` and `shift` modes), the final
netlist with and without supply pins, SPEF at the three corners and the
`func` and `shift` constraints. The LEF and the Liberty files are also
committed under `views/`, release 1.0's from run S6's build, release 1.1's
with the prefix `moura_pse_1v1`, release 1.2's with the prefix
`moura_pse_1v2` from R2's build, release 2.0's with `moura_pse_125` from
G2's, release 2.1's with `moura_pse_2v1` from E2's (its LEF equals
release 2.0's), release 3.0's with `moura_pse_3v0` from F1's, release
3.1's with `moura_pse_3v1` from F2's (its LEF equals release 3.0's) and the
W1K derivative's with `moura_pse_w1k` from K6's, W1K release 1.2 (its LEF
equals K4's and K5's), and sign-off compares them with every build.
The integration notes (`doc/integration.rst`) give the pins, the supply
straps, the port budgets, the clocks and resets, the scan chains, what
releases 1.2, 2.0, 2.1 and 3.0 change (sections 11 to 14), the W1K
derivative (section 15), release 3.1 and W1K release 1.1 (section 16), W1K
release 1.2 (section 17) and what is not covered.

## Status

Closed: the specification, interface specification, integration notes and
review table; the reference model and its cases; the RTL at `LANES = 6`; the
self-checking testbench with twelve runs, coverage (99.6% of lines, 99.0% of
branches) and mutants (30 of 30, and 19 of 20 in control logic); the proof
that the one control survivor, the window's `head_ready` without reset,
changes no output (`make proofs`, abc pdr, with a selftest that must fail);
the flow from synthesis to GDS with its ECO and hand-off views; scan in nine
chains, whose shift simulation passes; the project's own sign-off scripts
(scan shift simulation, four-state check, flow check, clock reports and the
window-advance loop report), which all passed in S6. ECO 1 closes the
untimed scan enable of release 1.0: its tree is built, signed off in its own
configuration and handed off as release 1.1 with shift-mode Liberty views,
and the scan enable report, the shift simulation, the flow check, the
window-advance loop report and the clock reports pass on its database.
Release 1.2 recovers 7.7 mW of workload power in a full rebuild, times the
scan enable in its flow, shares tie cells and places spare cells, and its
own scripts, the spare cell report and the power split among them, pass on
its database. `make FLOW_RELEASE=1v2 spares-selftest` and
`make power-split-selftest` show those two failing on a damaged input.
The 125 MHz grade closes 8.0 ns by the flow alone, with the same RTL and
netlist, is released as release 2.0, and its own scripts, the path class
report among them, pass on its database; `make FLOW_RELEASE=1v2 window-registers-selftest` shows the
window-loop and path class reports refusing a database whose window gate
clone is renamed out of the pattern that finds its registers.
ECO 2 adds the right-edge range error to the grade as a metal-only change
on its layout, signed off as release 2.1 in a configuration of its own;
its own scripts (the mask list, the spare report with the used gates and
the timing of the changed nets among them) pass on its database, and
`make FLOW_RELEASE=125 masks-selftest`, `make FLOW_RELEASE=125
spares-used-selftest` and `make eco2-qualifier-selftest` show the new
checks failing on damaged inputs.
Release 3.0 builds release 2.1's netlist again in the outline from 65%
starting utilization, meets 8.0 ns and the die area goal of 2,020,000 um2
in its first trial, is signed off in a configuration of its own with the
locked limits of release 3.0, and its own scripts pass on its database;
`make FLOW_RELEASE=3v0 views-selftest` passes on its views, and
`make clock-levels-selftest` shows the new clock level report failing on a
database whose tree is not the tree builder's, and
`make FLOW_RELEASE=3v0 floorplan-row-selftest` the floorplan script
refusing an outline 6.84 um short of the bank row.
Release 3.1 and W1K release 1.1 repair the window's staging-slot
accounting; the three cases of the fault report fail without the repair
(`make repair-cases-selftest`) and pass with it, and the proof of the
`head_ready` survivor passes on both repaired windows (`make proofs-3v1`,
`make proofs-w1k`). Release 3.1 is signed off with its own scripts at the
locked limits of release 3.0. W1K release 1.1 fails its own four-state
check on the netlist and is not signed off. W1K release 1.2 adds the row
fraction reset, and is signed off with its own scripts at the derivative's
locked limits in S15, `make signoff` from a clean checkout.

Open, and stated where it matters:

- K6 is one run, with W1K release 1.1's settings; no setting was varied.
  That the scan enable tree's new split leaves a tree without an
  over-limit group unchanged rests on the code and on S15's rebuild of
  release 3.1, whose final database equals F2's byte for byte; releases
  1.2 to 3.0 were not rebuilt with it. `make FLOW_RELEASE=w1k
  views-selftest` and `make proofs-w1k` were not run again on W1K release
  1.2; its views passed the flow's own read-back check (20 checks), and
  the window that the proof covers is unchanged.
- W1K release 1.1's layout (K5) is built by `make release-w1k` at commit
  f6882c7, whose `make signoff` also signs it off; that form of `make
  signoff` was not run end to end. K5's final stage reported +0.365 ns of
  setup against sign-off's +0.197 ns on an `out_ready` path; the
  difference was not traced.
- `make FLOW_RELEASE=w1k mesh-reset-selftest` (about six minutes), `make
  repair-cases-selftest` (about seven minutes), `make proofs-3v1` and
  `make proofs-w1k` (about 30 minutes each) and the views selftests are
  not part of CI. CI (`.ci/run`) runs the flows of release 3.1 and the
  derivative to global placement beside its function steps; on commit
  746b039, from a clean clone with an empty HOME, its 17 steps passed in
  34 minutes beside S15, against the aim of 20 minutes.

- Release 3.0's worst setup path is `out_ready` into an output entry's
  clock gate enable, a `nor2_1` of 0.92 ns driving 77 fF, at +0.182 ns
  against release 2.1's +0.240 ns; the source inputs keep +0.583 ns of
  their budget against +1.598 ns, and the window-advance loop +0.356 ns
  against +0.745 ns (`runs/area_3v0.rst`, section 4). The placement
  density of 0.80 was derived and set once; no other value was run.
- Release 3.0's estimate of routing demand was made from G2's global route
  table, scaled by area and placed wire, while F1's global route ran, and
  not before the trial started. The congestion map is the global route run
  again in the picture's session, not the flow stage's own route.
- The memory log of `make signoff` (`scripts/memory_peak.sh`) has no
  selftest.
- On F1 the project's own scripts for the record were run with the commands
  of `make FLOW_RELEASE=3v0 signoff-checks-3v0` less its sign-off run,
  since the record's sign-off ran beside them; the whole target ran in S13
  and passed.

- Release 1.0's scan enable stays untimed, because its flow declares every
  path from `scan_en` and `test_mode` false when release 1.0's settings are
  in force, so that release 1.0 rebuilds exactly. Release 1.2's flow times it.
- Capture at the functional frequency (at-speed capture) is not timed in
  either release, and the SRAM BIST ports are tied off
  (`doc/integration.rst`, section 10).
- ECO 1's detailed route changed the wiring of 1,418 nets beside the 1,007
  it was given, which cost the functional paths 17 ps of setup and the
  window-advance loop 23 ps (`runs/eco1_scan_enable.rst`).
- The scan enable report gives insertion without the 5% derate that its
  slack figures carry, and it assumes the net is a tree. The read-back check
  of the shift Liberty finds the scan arcs, not their values. The frozen
  check's exceptions (`signoff/moura_pse_eco1.except.toml`) are written by
  `make eco1-except` by hand after a change of the ECO, and the check fails
  until they are. `make views-selftest` and `make proofs` are not part of CI.
- The IR figure holds every TopMetal1 strap at the ideal supply. The block
  takes 0.5% of the 3% and leaves 2.5% to the chip grid, a share that
  sign-off cannot check (`doc/integration.rst`, section 6).
- Releases 1.0 and 1.1 keep their tree of `sg13g2_buf_16` and their tie
  cell for each load, since they must rebuild exactly. Release 1.2 replaces
  both.
- Release 1.2's clock tree is balanced by structure, not by measured delay,
  and its skew is 0.452 ns at the slow corner against release 1.1's 0.380 ns.
  Release 1.2's record put most of it at the trunk level; split by tree level
  on R2's extracted layout, the largest share is the H-tree's top split,
  whose two halves' mean arrivals lie 0.089 ns apart (`runs/speed_125.rst`,
  section 4).
- The power figures rest on the SRAMs' Liberty power tables and the
  workload's activity from sign-off's own simulation. The registers' own
  12.7 mW and the SRAMs' 3.4 mW are unchanged by release 1.2. An RTL change
  could lower them (register enables on data that holds still, SRAM enables
  on idle cycles), and is left to a later release, since the RTL is frozen
  for releases 1.0 to 1.2.
- The scan enable tree stage of release 1.2 repeats about 100 lines of ECO
  1's script, its repeater removal and clustering (`flow/scan_enable_tree.py`
  against `flow/eco1_scan_enable.py`, as the duplicates tool lists them),
  because ECO 1's script stays as it is for release 1.1 to rebuild exactly.
- ECO 2 changes nine metal and via masks (Metal1 to Metal5, Via1 to Via4).
  It reroutes the tapped nets whole, and two had Metal4 wiring, so keeping
  Metal4 and above would need their wiring held; not tried
  (`runs/eco2.rst`, section 9). After it, the nearest unused `nor2_1`,
  `mux2_1` or `a21oi_1` can be 230 um from a cell of the coordinate
  generator.
- Release 2.1's bench runs at 8.0 ns. There the third strip of the
  `multistrip` case starts 1,035 cycles late, as it does on release 2.0 at
  8.0 ns; release 2.0's sign-off ran its bench at 8.51 ns and did not show
  it. A sweep of the period finds it at 8.0 to 8.3 ns and not at 7.0, 7.5,
  8.4 or 8.51 ns. A trace shows the bench's host, which reads `pending` once
  per 8.6 us frame, sending the third strip's record as the 5.4 us strip
  before it ends, so the strip waits for a whole fill; the block's rate is
  not the limit, and no goal reads these figures (specification, section
  7.3).
- The 125 MHz grade keeps +0.026 ns of hold at the fast corner (a scan
  input to a staging register's scan data pin), and one bank address net
  loads its register with 297.9 fF against the limit of 300 fF at the slow
  corner; the ECO stage sizes only drivers over the limit, and G1, built
  with release 1.2's margins, failed that check by 0.5 fF. Its skew at the
  slow corner is 0.524 ns, most of it from the H-tree's top split, which
  the tree stage balances by geometry. Useful skew and placement of the
  window and lanes against their fan-in were not tried, since no class
  fails (`runs/speed_125.rst`, section 6). The tree stage's balancing by
  measured delay (`CLOCK_TREE_BALANCE_ROUNDS`) was tried and gained nothing;
  no release sets it.
- The final stage's own hold figure times both corners in one session and
  reads higher than sign-off's, which times one corner at a time (G2:
  +0.050 against +0.026 ns). The run table gives the final stage's figure.
- The flow hands synthesis a delay target (`SYNTH_TARGET_PS`) that its ABC
  script does not read, so the netlist does not depend on the period; the
  specification (section 5) says so.
- Until this grade, the window-advance loop report found the window
  registers through the window gate's own name only, and release 1.2's tree
  clones that gate, so on release 1.2 it counted 1 window register of 193
  and left the others' paths out. R2's figure of +0.629 ns at 8.51 ns stands,
  since its worst path ends at an issue and staging control register, which
  the report did count; the report now takes the clones and fails on a
  window register that no set holds.
- Mutant 7 (the fetch controller's `last_top`) is caught by the `backtrack`
  run through its random sink stalls, and a different random sequence can
  turn its mismatches into a hang, which still counts as caught.
- The strip-start wait delays the first output of a strip that begins
  without a lead of the writer by up to 16 row times and the pipeline after
  the writer takes the strip's first beat (1036 cycles for a 512-pixel
  strip).
- The W1K derivative's bank read stays below the trial gate of +0.15 ns
  with ideal clocks: it reads +0.128 ns after placement in every trial,
  since its slack is the 1024x32 macro's access and the capture flop's
  setup at zero clock slew, and the tree's early bank clock takes it to
  +0.785 ns on the final database. The trials were judged on the other
  classes (`runs/w1k.rst`, section 3).
- The derivative's placement density (0.85) and delay-chain limit were
  each set from one trial's report, and no other value was run. Its Metal5
  wire RC was fitted once, on K3's route, and serves global route's
  estimate only; placement and the tree keep the kit's average values.
  Releases 1.0 to 3.0 keep the kit's Metal5 value, which lies at about half
  of what their own extraction gives (F1: 0.086 against 0.172 fF/um).
- The derivative's worst setup path (+0.117 ns) has a weak `a221oi_1`
  driving 76 fF that the ECO stage's repair could not buffer; it was not
  sized or buffered by hand. Its `clk` skew at the slow corner is 0.561 ns,
  0.11 ns more than release 1.2's, from the longer, lower band.
- The derivative's frozen check compares against a DEF of release 2.0's
  ports under the derivative's top name (`flow/frozen_start.py`), since the
  check looks for the design's top in its start; the record run failed that
  check without judging it before the DEF was made.
- The derivative's bench does not reach the raw position's saturation at
  2^25 (no case steps past 2,048 pixels); its own mutant that moves the
  saturation back to 2^24 is killed by another case. With review finding
  W1's 7-bit timeout the workload still gave no excess stall, so only the
  bench's fill check and the own mutant catch that fault.
- The derivative's RTL equivalence rests on random simulation for 71 of
  22,548 compare points (lane sums), as release 2.1's does.

## Release 1.0

Release 1.0 is commit c5868e7 with the layout of run S6, which `make signoff`
rebuilds from it. `signoff run signoff/moura_pse.toml --release` on S6's build
at that commit ended SIGNOFF PASS with nothing pending, 31 checks passed
(`runs/release_1_0.rst`). That run left out the kit's extra DRC rules, as the
command does in a release of over 10,000 cells, and they passed on the same
GDS in S6 and S6r. The hand-off views of the release are the committed LEF
and Liberty files under `views/` and the GDS, netlists, SPEF and constraints
that `make views` writes. Later commits change only documents and run
records.

## Release 1.1

Release 1.1 is commit feaf50d with the layout of ECO 1 as run S7b built it
(byte for byte C1's). `signoff run signoff/moura_pse_eco1.toml --release` on
S7b's build at that commit ended SIGNOFF PASS with nothing pending, 32 checks
passed (`runs/release_1_1.rst`); the kit's extra DRC rules, left out of a
release of this size, passed on the same layout in S7b. Release 1.1 is
release 1.0 with ECO 1, built by `make eco1` from release 1.0's final
database. It changes only the scan enable's buffering: 1,078
repeater buffers removed, 1,006 tree buffers added, nothing else resized or
moved, and the wiring of 2,425 nets. Its views are those of
`build/moura_pse_eco1/views`, with the committed LEF and Liberty files under
`views/` named `moura_pse_1v1*`; it adds shift-mode Liberty at 20 MHz with the
`scan_en`, `scan_in` and `scan_out` arcs. Release 1.0 stays buildable and
signed off as it was, and `make signoff` signs off both. Run S7 did so from a
clean checkout for release 1.0, and its ECO half failed on a Makefile fault
that rebuilt release 1.0's final database without its ECO stage; after the
fix, S7b passed the ECO on the same checkout (`runs/signoff_s7.rst`). Run S8,
`make signoff` from a clean checkout of commit 1d5a6e8, then ended
`make signoff: PASS for release 1.0 and ECO 1`, both SIGNOFF PASS with every
own script passing, on databases byte for byte S6's and C1's
(`runs/signoff_s8.rst`).

## Release 1.2

Release 1.2 is commit 17319bc with the layout of run R2, which `make signoff`
rebuilt byte for byte from a clean checkout of that commit in run S9.
`signoff run signoff/moura_pse_1v2.toml --release` on R2's build at that
commit ended SIGNOFF PASS with nothing pending, 32 checks passed
(`runs/release_1_2.rst`); the kit's extra DRC rules, left out of a release
of this size, passed on the same layout in R2's sign-off. Both power goals
are met: 27.58 mW on the workload against 32.0 mW, and 5.73 mW of clock
power against 10.0 mW. Its views are those of `build/moura_pse_1v2/views`,
with the committed LEF and Liberty files under `views/` named
`moura_pse_1v2*`, and the integration notes give what changes against
release 1.1 (section 11). Releases 1.0 and 1.1 stay buildable and signed off
from the same checkout. Run S9, `make signoff` from a clean checkout of
commit 17319bc, ended `make signoff: PASS for release 1.0, ECO 1 and release
1.2` in 116 minutes: all three SIGNOFF PASS (31, 32 and 32 checks), every own
script passing, and final databases byte for byte S6's, C1's and R2's
(`runs/signoff_s9.rst`).

## Release 2.0

Release 2.0 is the 125 MHz speed grade: commit 0a29d32 with the layout of
run G2. `signoff run signoff/moura_pse_125.toml --release` on G2's build at
that commit ended SIGNOFF PASS with nothing pending, 32 checks passed
(`runs/release_2_0.rst`); the kit's extra DRC rules, left out of a release
of this size, passed on the same layout in G2's sign-off. It meets 8.0 ns
with +0.240 ns of setup at the slow corner and +0.026 ns of hold at the fast
corner, draws 28.91 mW on the workload at 8.0 ns (clock 6.07 mW) against
32.0 and 10.0 mW, and delivers 122.1 output groups per microsecond against
release 1.2's 114.8. Its views are those of `build/moura_pse_125/views`,
with the committed LEF and Liberty files under `views/` named
`moura_pse_125*`, and the integration notes give what changes against
release 1.2 (section 12). Releases 1.0, 1.1 and 1.2 stay buildable and
signed off from the same checkout. Run S10, `make signoff` from a clean
checkout of commit 0a29d32, ended `make signoff: PASS for release 1.0, ECO 1,
release 1.2 and the 125 MHz grade` in 134 minutes: all four SIGNOFF PASS (31,
32, 32 and 32 checks), every own script passing, and final databases byte
for byte S6's, C1's, R2's and G2's (`runs/signoff_s10.rst`).

## Release 2.1

Release 2.1 is the 125 MHz grade with ECO 2: commit 0f23405 with the layout
of run E2. `signoff run signoff/moura_pse_eco2.toml --release` on E2's build
at that commit ended SIGNOFF PASS with nothing pending, 32 checks passed
(`runs/release_2_1.rst`); the kit's extra DRC rules, left out of a release
of this size, passed on the same layout in E2's sign-off. It is release
2.0's layout with new metal and via masks only (Metal1 to Metal5, Via1 to
Via4), keeps release 2.0's cells, filler, clock tree, pins and outline, and
its LEF is release 2.0's. It meets 8.0 ns with +0.240 ns of setup and
+0.026 ns of hold and draws 28.91 mW on the workload, as release 2.0 does.
Its views are those of `build/moura_pse_eco2/views`, with the committed LEF
and Liberty files under `views/` named `moura_pse_2v1*`, and the integration
notes give what changes against release 2.0 (section 13). Run S11, `make
signoff` from a clean checkout of commit 0f23405, rebuilt the final
databases of all five releases byte for byte (S6's, C1's, R2's, G2's and
E2's) and passed release 1.0, but release 2.1's sign-off was killed when
four sign-offs at once ran the machine out of memory, and its two ECO
timing checks failed on their invocation (`runs/signoff_s11.rst`). Commit
3c83719 fixes both in the Makefile alone. Run S12, `make signoff` from a
clean checkout of commit 3c83719, then ended `make signoff: PASS for release
1.0, ECO 1, release 1.2, the 125 MHz grade and release 2.1` in 154 minutes:
all five SIGNOFF PASS (31, 32, 32, 32 and 32 checks), every own script
passing, and final databases byte for byte S6's, C1's, R2's, G2's and E2's
(`runs/signoff_s12.rst`).

## Release 3.0

Release 3.0 is release 2.1's function and netlist in the outline from 65%:
commit c981fe5 with the layout of run F1. `signoff run
signoff/moura_pse_3v0.toml --release` on F1's build at that commit ended
SIGNOFF PASS with nothing pending, 32 checks passed
(`runs/release_3_0.rst`); the kit's extra DRC rules, left out of a release
of this size, passed on the same layout in F1's sign-off. It meets 8.0 ns
with +0.182 ns of setup and +0.048 ns of hold, draws 28.50 mW on the
workload (clock 5.74 mW), and takes 2,006,476 um2 of die against the goal of
2,020,000 um2. Its views are those of `build/moura_pse_3v0/views`, with the
committed LEF and Liberty files under `views/` named `moura_pse_3v0*`, and
the integration notes give what changes against release 2.1 (section 14).
Run S13, `make signoff` from a clean checkout of commit c981fe5, ended
`make signoff: PASS for release 1.0, ECO 1, release 1.2, the 125 MHz grade,
release 2.1 and release 3.0` in 146 minutes: all six SIGNOFF PASS (31, 32,
32, 32, 32 and 32 checks), every own script passing, final databases byte
for byte S6's, C1's, R2's, G2's, E2's and F1's, at most three sign-offs at
once (one waited 945 s for a slot) and a peak of 38,411 MiB of memory in use
(`runs/signoff_s13.rst`).

## W1K release 1.0

W1K release 1.0 is the derivative for source strips up to 1024 pixels:
commit 5d468a0 with the layout of run K4. `signoff run
signoff/moura_pse_w1k.toml --release` on K4's build at that commit ended
SIGNOFF PASS with nothing pending, 32 checks passed
(`runs/release_w1k_1_0.rst`); the kit's extra DRC rules, left out of a
release of this size, passed on the same layout in K4's sign-off with
`--record`. It meets 8.51 ns with +0.117 ns of setup and +0.044 ns of hold,
draws 30.09 mW on the workload on 1024-pixel strips (clock 5.59 mW, macros
4.88 mW), and takes 2,723,284 um2 of die against the goal of
2,760,000 um2. Its views were those of `build/moura_pse_w1k/views` at that
commit, whose files under `views/` named `moura_pse_w1k*` now hold W1K
release 1.1's (the LEF is the same); the read-back check passed on them
and `make FLOW_RELEASE=w1k views-selftest` refused all twenty damaged
copies. The integration notes give what differs
for the integrator (section 15). CI (`.ci/run` on a clean clone with an
empty HOME) passed its 13 steps on commit 010f954 in 15.3 minutes and on
commit 72f83cf in 20.3 minutes, and again on 72f83cf in 34 minutes on a
new machine beside run S14.
Run S14, `make signoff` from a clean checkout of commit 72f83cf on that new
machine, ended `make signoff: PASS for release 1.0, ECO 1, release 1.2, the
125 MHz grade, release 2.1, release 3.0 and W1K release 1.0` in 307
minutes: all seven SIGNOFF PASS (31 checks for release 1.0, 32 for each of
the others), every own script passing, final databases byte for byte S6's,
C1's, R2's, G2's, E2's, F1's and K4's, at most three sign-offs at once and
a peak of 38,286 MiB of memory in use (`runs/signoff_s14.rst`).

## Release 3.1

Release 3.1 is release 3.0's die and pins with the staging-slot repair:
commit c529868 with the layout of run F2. `signoff run
signoff/moura_pse_3v1.toml --release` on F2's build at that commit ended
SIGNOFF PASS, 32 checks passed, none of the lock's pending rows needed
(`runs/release_3_1.rst`); the kit's extra DRC rules, left out of a release
of this size, passed on the same layout in F2's sign-off with `--record`.
It meets 8.0 ns with +0.159 ns of setup and +0.050 ns of hold, draws
28.75 mW on the workload (clock 5.69 mW), and takes 2,006,476 um2 of die
against the goal of 2,020,000 um2. Its views are those of
`build/moura_pse_3v1/views`, with the committed LEF and Liberty files under
`views/` named `moura_pse_3v1*`; its LEF equals release 3.0's.

## W1K release 1.1

W1K release 1.1 is the W1K derivative with the staging-slot repair: commit
c529868 with the layout of run K5. `signoff run signoff/moura_pse_w1k.toml
--release` on K5's build at that commit ended SIGNOFF PASS, 32 checks
passed, none of the lock's pending rows needed (`runs/release_w1k_1_1.rst`);
the kit's extra DRC rules passed on the same layout in K5's sign-off with
`--record`. It meets 8.51 ns with +0.197 ns of setup and +0.061 ns of hold,
draws 29.70 mW on the workload on 1024-pixel strips (clock 5.56 mW), and
takes 2,723,284 um2 of die against the goal of 2,760,000 um2. Its views are
those of `build/moura_pse_w1k/views`, with the committed LEF and Liberty
files under `views/` named `moura_pse_w1k*`; its LEF equals W1K release
1.0's. It is not signed off, since the project's four-state check fails on
its netlist, and W1K release 1.2 replaces it.

## W1K release 1.2

W1K release 1.2 is the W1K derivative with the staging-slot repair and the
row fraction reset: commit fb5674b with the layout of run K6, which `make
signoff` rebuilds from it (run S15). `signoff run
signoff/moura_pse_w1k.toml --release` on K6's build, with the record that
fb5674b holds, ended SIGNOFF PASS, 32 checks passed, nothing pending
(`runs/release_w1k_1_2.rst`); the kit's extra DRC rules passed on the same
layout in S15. It meets 8.51 ns with +0.164 ns of setup and +0.053 ns of
hold, draws 30.24 mW on the workload on 1024-pixel strips (clock 5.74 mW),
and takes 2,723,284 um2 of die against the goal of 2,760,000 um2. Its views
are those of `build/moura_pse_w1k/views`, with the committed LEF and
Liberty files under `views/` named `moura_pse_w1k*`; its LEF equals W1K
releases 1.0 and 1.1's.

## Use

The test command is `make ci`. It runs the model tests, the sign-off
function checks (lock, design, bench, coverage, mutants) of the base engine,
of release 3.1 and of the W1K derivative, the locked limits of the other
configurations, the `LANES` 7 and 8 runs of release 3.1 and of the
derivative, the derivative's own mutants and four-state check, the pin
comparison's selftest, the base engine's
four-state check, and for release 3.1 and the W1K derivative the flow
through global placement and scan stitching with the floorplan, scan and
constraint checks and the early sign-off. `make place` builds the placed
database in `build/moura_pse`, `make final` the routed one and the GDS,
`make eco1` ECO 1 on release 1.0's final database, `make release-1v2`
release 1.2 with its views and picture in `build/moura_pse_1v2` (the flow's
targets build it with `FLOW_RELEASE=1v2`), `make release-125` the 125 MHz
grade in `build/moura_pse_125` (`FLOW_RELEASE=125`), `make eco2` release 2.1
from the grade's final database (`make eco2-source` alone writes its
patched sources and cases, `make eco2-model` runs the copy's model tests),
`make release-3v0` release 3.0 with its views and pictures in
`build/moura_pse_3v0` (`FLOW_RELEASE=3v0`), `make release-3v1` release 3.1
in `build/moura_pse_3v1` (`FLOW_RELEASE=3v1`; `make repair-source` alone
writes its patched sources and cases, `make repair-model` runs the copy's
model tests and `make repair-lanes` its RTL against the model at `LANES` 7
and 8), `make release-w1k` the W1K derivative with its views and pictures
in `build/moura_pse_w1k` (`FLOW_RELEASE=w1k`; `make w1k-source` alone
writes its patched sources and cases, `make w1k-model` runs the copy's
model tests, `make w1k-mutants` the mutants of its changed lines,
`make w1k-lanes` its RTL against the model at `LANES` 7 and 8 and
`make w1k-x-check` its four-state check; `make FLOW_RELEASE=w1k
mesh-reset-selftest` requires that check to fail on a netlist synthesized
without the row fraction reset), and `make views` the hand-off
views of releases 1.0 to 3.1 and the derivative.
`make repair-cases-selftest` builds both repaired copies without the RTL
repair and requires each staging case to fail.

`make signoff` builds the two delivered layouts, release 3.1 at 6 threads
and W1K release 1.2 at 8 beside it, from synthesis on, after the grade's
floorplan database, their frozen start, and signs each off with the
project's own scripts; the peak memory in use is logged in
`build/signoff_memory.log`. `SIGNOFF_RECORD=w1k` (or `3v1`) signs that
release off with `--record`, which a new layout needs once, since the
record check compares with the committed figures of the layout before it. The sign-off of releases 1.0 to 3.0 and W1K
release 1.0, with ECO 1's and ECO 2's scripts on their start databases, is
`make signoff` at commit 65a4a46 (run S14); their flow and ECO targets and
their `signoff-checks-*` targets stay in the tree, outside `make signoff`
and CI.
`scripts/report_path_classes.sh DATABASE FUNC_SDC` times a final database by
path class and port interface. `make proofs` runs the formal proof of section 7.4 of the
specification on release 1.0's window, `make proofs-3v1` and
`make proofs-w1k` on the repaired windows of release 3.1 and the
derivative, and `make area-report`, `make pin-report` and
`make clock-levels` (the clock tree's insertion and spread by level) read
the final database.

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check), OpenROAD, Yosys with `read_slang`, SymbiYosys with
abc and z3, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME`.

## Contents

| Path | Content |
|---|---|
| `doc/` | Specification, interface specification, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, four-state check, scan shift bench |
| `formal/` | Proof of the window's `head_ready` mutant |
| `model/` | Reference model and case generator |
| `tests/` | Model tests and generated cases |
| `constraints/` | SDC by mode |
| `flow/`, `Makefile` | Flow stages and settings |
| `views/` | Committed LEF and Liberty views |
| `eco/` | Release 2.1's RTL and bench patches, and its fault patch |
| `w1k/` | The W1K derivative's RTL and bench patches and its mutant list |
| `repair/` | The staging-slot repair's RTL and bench patches, for release 3.1 and the W1K derivative, and the derivative's row fraction reset |
| `signoff/` | Sign-off configurations of releases 1.0, 1.1 (ECO 1), 1.2, 2.0 (the 125 MHz grade), 2.1 (ECO 2), 3.0, 3.1 and the W1K derivative, and locked limits |
| `runs/` | Run table, run records, layout picture, report excerpts |
