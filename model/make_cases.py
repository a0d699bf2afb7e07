#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Test case generator from the reference model
# ============================================================================

import argparse
import math
import random
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pse_model as model  # noqa: E402

ONE = model.ONE
ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUT = ROOT / "tests" / "cases"
DESIGN_TOP = ROOT / "rtl" / "moura_pse.sv"


def design_lanes(path=None):
    path = path or DESIGN_TOP
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise model.ModelError(f"cannot read the LANES default: {error}") from None
    found = re.findall(r"\bparameter\s+int\s+LANES\s*=\s*(\d+)\b", text)
    if len(found) != 1:
        raise model.ModelError(f"{path}: {len(found)} defaults of 'parameter int LANES = N', one expected")
    return int(found[0])


# ============================================================================
# Building blocks
# ============================================================================

def fit_width(width, lanes):
    # Largest multiple of 8 and of LANES up to the intended width
    unit = math.lcm(8, lanes)
    return max(unit, width // unit * unit)


def fit_pitch(pitch, width, lanes):
    return max(pitch, (width - lanes) // 32 + 2)


def q14(value):
    return int(value * ONE + (0.5 if value >= 0 else -0.5))


def area_fields(rows, x0, y0, dxdx=1.0, dxdy=0.0, dydx=0.0, dydy=1.0):
    return {
        "area_rows_m1": rows - 1,
        "x0": q14(x0),
        "y0": q14(y0),
        "dxdx": q14(dxdx),
        "dxdy": q14(dxdy),
        "dydx": q14(dydx),
        "dydy": q14(dydy),
    }


def strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area):
    if out_width % lanes:
        raise model.ModelError(f"output width {out_width} is not a multiple of {lanes}")
    fields = {
        "new_strip": 1,
        "src_beats_m1": src_width // 8 - 1,
        "src_rows_m1": src_rows - 1,
        "out_groups_m1": out_width // lanes - 1,
        "out_rows_m1": out_rows - 1,
        "mesh_pitch": pitch,
    }
    fields.update(area)
    return model.encode_record(fields)


def area_record(rng, area):
    # Strip fields of an area record must be ignored, so they carry noise
    fields = {
        "new_strip": 0,
        "src_beats_m1": rng.getrandbits(6),
        "src_rows_m1": rng.getrandbits(10),
        "out_groups_m1": rng.getrandbits(8),
        "out_rows_m1": rng.getrandbits(10),
        "mesh_pitch": rng.getrandbits(6),
    }
    fields.update(area)
    return model.encode_record(fields)


def source_beats(rng, width, rows, slope_x=5, slope_y=3, row_offset=0):
    # Sawtooth gradient with noise, so that weight and neighbour errors show
    beats = []
    for y in range(row_offset, row_offset + rows):
        pixels = []
        for x in range(width):
            base = (x * slope_x // 2 + y * slope_y) % 192
            pixels.append(32 + base + rng.getrandbits(5))
        for k in range(0, width, 8):
            beat = 0
            for lane, pixel in enumerate(pixels[k:k + 8]):
                beat |= pixel << (8 * lane)
            beats.append(beat)
    return beats


def mesh_entries(pitch, out_rows, point):
    rows = (out_rows - 1) // 32 + 2
    entries = []
    for j in range(rows):
        for i in range(pitch):
            dx, dy = point(i, j)
            entries.append(((dy & 0xFFFF) << 16) | (dx & 0xFFFF))
    return entries


def noise(rng, amplitude):
    return rng.getrandbits(16) % (2 * amplitude + 1) - amplitude


# ============================================================================
# Cases
# ============================================================================

def case_workload(lanes):
    rng = random.Random(101)
    out_width, out_rows, src_width, src_rows = fit_width(512, lanes), 48, 512, 52
    pitch = fit_pitch(17, out_width, lanes)
    area = area_fields(out_rows, x0=0.75, y0=0.55, dxdx=1.0, dxdy=0.002, dydx=0.00116, dydy=0.99)
    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows)

    # Mesh dx falls and dy rises along a row, so the local scale stays at 1:1 or below
    # and the row pair moves only one way within an output row.
    def point(i, j):
        return 20 - (5 * i) // 2 - 3 * (j % 2), -12 + i + 2 * j

    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_magnify(lanes):
    rng = random.Random(102)
    out_width, out_rows, src_width, src_rows = fit_width(128, lanes), 64, 128, 11
    pitch = fit_pitch(5, out_width, lanes)
    area = area_fields(out_rows, x0=0.4, y0=0.3, dxdx=1.0, dydx=0.0004, dydy=0.12)

    def point(i, j):
        return 6 - 2 * i, 2 * i + j

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows, slope_x=7, slope_y=29)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_downscale(lanes):
    rng = random.Random(103)
    out_width, out_rows, src_width, src_rows = fit_width(256, lanes), 24, 512, 38
    pitch = fit_pitch(9, out_width, lanes)
    area = area_fields(out_rows, x0=0.5, y0=0.7, dxdx=2.0, dxdy=-0.01, dydx=0.003, dydy=1.5)

    def point(i, j):
        return 10 - 2 * i - j, 3 * i - 4 * j

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows, slope_x=3, slope_y=11)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_backtrack(lanes):
    rng = random.Random(104)
    out_width, out_rows, src_width, src_rows = fit_width(256, lanes), 32, 256, 36
    pitch = fit_pitch(9, out_width, lanes)
    area = area_fields(out_rows, x0=1.25, y0=1.6, dxdx=0.9, dxdy=0.01, dydx=0.0, dydy=1.0)

    # dy swings by about 1.75 pixels between neighbouring points, so the pair
    # moves down and back up along every output row, also below its first row.
    def point(i, j):
        return noise(rng, 20), (-56 if i % 2 else 56) + noise(rng, 6) + 5 * j

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows, slope_x=9, slope_y=13)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_stripes(lanes):
    rng = random.Random(105)
    first_width, second_width = fit_width(512, lanes), fit_width(192, lanes)
    first_pitch = fit_pitch(17, first_width, lanes)
    second_pitch = fit_pitch(20, second_width, lanes)
    first = area_fields(20, x0=0.6, y0=0.4, dxdx=1.0, dxdy=0.003, dydx=0.001, dydy=1.0)
    second = area_fields(24, x0=2.3, y0=0.6, dxdx=1.25, dxdy=-0.01, dydx=0.002, dydy=0.55)

    def point_first(i, j):
        return noise(rng, 12), noise(rng, 12)

    def point_second(i, j):
        return 30 - 3 * i + noise(rng, 4), 5 * j + noise(rng, 10)

    records = [
        strip_record(512, 23, first_width, 20, first_pitch, lanes, first),
        strip_record(256, 16, second_width, 24, second_pitch, lanes, second),
    ]
    source = source_beats(rng, 512, 23) + source_beats(rng, 256, 16, slope_x=11, slope_y=5)
    mesh = mesh_entries(first_pitch, 20, point_first) + mesh_entries(second_pitch, 24, point_second)
    return records, source, mesh, lanes, 0


def case_areas(lanes):
    rng = random.Random(106)
    out_width, out_rows, src_width, src_rows = fit_width(128, lanes), 32, 256, 36
    pitch = fit_pitch(6, out_width, lanes)
    areas = [
        area_fields(10, x0=0.5, y0=0.5, dxdx=1.0, dydy=1.0),
        area_fields(10, x0=20.25, y0=10.8, dxdx=1.5, dxdy=0.05, dydx=0.01, dydy=0.8),
        area_fields(14, x0=60.1, y0=19.0, dxdx=0.75, dxdy=-0.1, dydx=-0.02, dydy=1.1),
    ]

    def point(i, j):
        return noise(rng, 24), noise(rng, 16)

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, areas[0])]
    records += [area_record(rng, area) for area in areas[1:]]
    source = source_beats(rng, src_width, src_rows, slope_x=6, slope_y=17)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_meshwrap(lanes):
    rng = random.Random(107)
    out_width, out_rows, src_width, src_rows = fit_width(64, lanes), 416, 64, 108
    pitch = fit_pitch(40, out_width, lanes)
    area = area_fields(out_rows, x0=1.0, y0=0.45, dxdx=0.95, dxdy=0.0, dydx=0.001, dydy=0.25)

    # Every entry differs, so a wrong address in the circular store shows
    def point(i, j):
        return noise(rng, 40), noise(rng, 24)

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows, slope_x=13, slope_y=7)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_edges(lanes):
    rng = random.Random(108)
    out_width, out_rows, src_width, src_rows = fit_width(128, lanes), 24, 64, 16
    pitch = fit_pitch(5, out_width, lanes)
    first = area_fields(16, x0=0.0, y0=0.1, dxdx=0.25, dxdy=0.0, dydx=0.0, dydy=1.0)
    second = area_fields(8, x0=0.0, y0=12.0, dxdx=2.5, dxdy=0.0, dydx=0.0, dydy=0.5)

    # Negative offsets at the left and top, then a steep rise and fall of dx
    # over one mesh pitch each, so that a group step passes 16 pixels and falls
    # below 0. The rise is 64 pixels at eight lanes and grows as LANES shrinks.
    # The second area has a lane step above 2.0.
    rise = 4096 * 8 // lanes

    def point(i, j):
        dx = (-40, 0, rise, 0, 0)[i]
        dy = -48 if j == 0 else 10
        return dx, dy

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, first),
               area_record(rng, second)]
    source = source_beats(rng, src_width, src_rows, slope_x=15, slope_y=9)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 1


def case_extent(lanes):
    rng = random.Random(109)
    out_width, out_rows, src_width, src_rows = fit_width(64, lanes), 40, 64, 48
    pitch = fit_pitch(4, out_width, lanes)
    first = area_fields(20, x0=0.5, y0=0.5, dxdx=1.0, dydy=1.0)
    second = area_fields(20, x0=0.5, y0=12.5, dxdx=1.0, dydy=1.0)

    # dy of +20 rows in the middle of mesh row 1 leaves the extent above. The
    # second area starts eight rows above the first area's last row, so its
    # first rows leave the extent below.
    def point(i, j):
        if j == 1 and i == 1:
            return 0, 20 * 64
        return noise(rng, 8), noise(rng, 8)

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, first),
               area_record(rng, second)]
    source = source_beats(rng, src_width, src_rows, slope_x=5, slope_y=23)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 2


def case_tiny(lanes):
    rng = random.Random(110)
    out_width, out_rows, src_rows = fit_width(8, lanes), 4, 6
    # Source just wide enough for the output at the scale of 0.8
    src_width = 8 * ((out_width * 4 // 5 + 15) // 8)
    pitch = fit_pitch(2, out_width, lanes)
    area = area_fields(out_rows, x0=1.3, y0=0.6, dxdx=0.8, dxdy=0.25, dydx=0.05, dydy=1.1)

    def point(i, j):
        return noise(rng, 20), noise(rng, 20)

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows, slope_x=21, slope_y=37)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_sequence(lanes):
    rng = random.Random(111)
    out_width = fit_width(64, lanes)
    pitch = fit_pitch(3, out_width, lanes)
    stray = area_fields(4, x0=3.0, y0=3.0)
    first = area_fields(8, x0=0.5, y0=0.5, dxdx=1.0, dydy=1.0)
    second = area_fields(6, x0=1.5, y0=0.25, dxdx=0.9, dydy=0.9)
    third = area_fields(6, x0=4.0, y0=5.9, dxdx=1.1, dydx=0.01, dydy=0.9)

    def point(i, j):
        return noise(rng, 16), noise(rng, 16)

    # The stray area record arrives with no strip active and the second strip
    # record arrives where an area record of the first strip is due.
    records = [
        area_record(rng, stray),
        strip_record(64, 18, out_width, 16, pitch, lanes, first),
        strip_record(64, 14, out_width, 12, pitch, lanes, second),
        area_record(rng, third),
    ]
    source = source_beats(rng, 64, 18) + source_beats(rng, 64, 14, slope_x=9)
    mesh = mesh_entries(pitch, 16, point) + mesh_entries(pitch, 12, point)
    return records, source, mesh, lanes, 4


def case_rightedge(lanes):
    rng = random.Random(112)
    out_width = fit_width(48, lanes)
    pitch = fit_pitch(3, out_width, lanes)

    # A strip of one output row, then a strip that lies entirely within 1/16
    # pixel past its last column. Both source widths leave bit 1 of
    # src_beats_m1 clear (40 and 48 pixels).
    single = area_fields(1, x0=0.3, y0=0.6, dxdx=1.1, dydy=1.0)
    beyond = area_fields(5, x0=47 + 1000 / ONE, y0=0.4, dxdx=1.0, dydy=1.0)

    def point_single(i, j):
        return rng.getrandbits(4), noise(rng, 16)

    # dx falls by 2049/64 pixels a mesh column, so the raw position moves
    # left by 8 units of 2^-14 per output pixel while staying past the edge
    def point_beyond(i, j):
        return -2049 * i, noise(rng, 8)

    records = [
        strip_record(40, 3, out_width, 1, pitch, lanes, single),
        strip_record(48, 6, out_width, 5, pitch, lanes, beyond),
    ]
    source = source_beats(rng, 40, 3, slope_x=17, slope_y=41) + source_beats(rng, 48, 6, slope_x=27, slope_y=13)
    mesh = mesh_entries(pitch, 1, point_single) + mesh_entries(pitch, 5, point_beyond)
    return records, source, mesh, lanes, 0


def case_overlap(lanes):
    rng = random.Random(113)
    out_width, out_rows, src_width, src_rows = fit_width(192, lanes), 48, 64, 52
    pitch = fit_pitch(3, out_width, lanes)
    area = area_fields(out_rows, x0=2.2, y0=0.35, dxdx=1.0, dxdy=0.37, dydx=0.004, dydy=1.0)

    # Mesh dx falls by 7/8 pixel per output pixel while the lane step stays
    # at 1.0, so a group steps by 3/4 pixel at six lanes and reaches back up
    # to a beat below the last beat of the group before it.
    def point(i, j):
        return -1792 * i + noise(rng, 6), noise(rng, 12)

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows, slope_x=19, slope_y=11)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_multistrip(lanes):
    rng = random.Random(114)
    widths = (512, 512, 256, 512)
    out_rows, src_rows = 16, 20
    records, source, mesh = [], [], []

    # Four strips at the workload's scale of 1:1 or below, back to back
    def point(i, j):
        return 20 - (5 * i) // 2 - 3 * (j % 2), -12 + i + 2 * j

    for index, src_width in enumerate(widths):
        out_width = fit_width(src_width, lanes)
        pitch = fit_pitch(3, out_width, lanes)
        area = area_fields(out_rows, x0=0.75, y0=0.55 + 0.1 * index, dxdx=1.0, dxdy=0.002, dydx=0.00116, dydy=0.99)
        records.append(strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area))
        source += source_beats(rng, src_width, src_rows, slope_y=3 + index)
        mesh += mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_lanes_warp(lanes, seed):
    rng = random.Random(seed)
    out_width = 96 if lanes == 6 else 112
    out_rows, src_width, src_rows = 12, 128, 15
    pitch = (out_width - lanes) // 32 + 2
    area = area_fields(out_rows, x0=0.9, y0=0.35, dxdx=1.1, dxdy=0.02, dydx=0.004, dydy=1.05)

    def point(i, j):
        return noise(rng, 40), noise(rng, 30)

    records = [strip_record(src_width, src_rows, out_width, out_rows, pitch, lanes, area)]
    source = source_beats(rng, src_width, src_rows, slope_x=7, slope_y=19)
    mesh = mesh_entries(pitch, out_rows, point)
    return records, source, mesh, lanes, 0


def case_lanes_stripes(lanes, seed):
    rng = random.Random(seed)
    first_width = 48 if lanes == 6 else 56
    second_width = 72 if lanes == 6 else 112
    first = area_fields(8, x0=1.2, y0=0.8, dxdx=0.7, dydx=0.003, dydy=0.8)
    second = area_fields(3, x0=3.4, y0=0.5, dxdx=0.5, dxdy=0.3, dydy=1.2)
    third = area_fields(6, x0=1.0, y0=4.0, dxdx=0.45, dydx=0.01, dydy=0.7)

    def point(i, j):
        return noise(rng, 50), noise(rng, 20)

    first_pitch = (first_width - lanes) // 32 + 3
    second_pitch = (second_width - lanes) // 32 + 3
    records = [
        strip_record(64, 8, first_width, 8, first_pitch, lanes, first),
        strip_record(128, 10, second_width, 9, second_pitch, lanes, second),
        area_record(rng, third),
    ]
    source = source_beats(rng, 64, 8) + source_beats(rng, 128, 10, slope_x=3)
    mesh = mesh_entries(first_pitch, 8, point) + mesh_entries(second_pitch, 9, point)
    return records, source, mesh, lanes, 0


CASES = {
    "workload": case_workload,
    "tiny": case_tiny,
    "magnify": case_magnify,
    "downscale": case_downscale,
    "backtrack": case_backtrack,
    "stripes": case_stripes,
    "areas": case_areas,
    "meshwrap": case_meshwrap,
    "edges": case_edges,
    "extent": case_extent,
    "sequence": case_sequence,
    "rightedge": case_rightedge,
    "overlap": case_overlap,
    "multistrip": case_multistrip,
}

# Fixed LANES, whatever the design's value
EXTRA_CASES = {
    "lanes6_warp": lambda: case_lanes_warp(6, 201),
    "lanes6_stripes": lambda: case_lanes_stripes(6, 202),
    "lanes7_warp": lambda: case_lanes_warp(7, 203),
    "lanes7_stripes": lambda: case_lanes_stripes(7, 204),
}


# ============================================================================
# Case checks
# ============================================================================

def row_start_counts(result):
    counts = {"row_start_crossings": 0, "mid_row_crossings": 0,
              "same_pair_row_starts": 0, "crossed_pair_row_starts": 0}
    first_row_of_previous = None
    for group in result.groups:
        if group.row_first:
            if group.crossing:
                counts["row_start_crossings"] += 1
            elif first_row_of_previous is not None:
                if group.row == first_row_of_previous:
                    counts["same_pair_row_starts"] += 1
                else:
                    counts["crossed_pair_row_starts"] += 1
            first_row_of_previous = group.row
        elif group.crossing:
            counts["mid_row_crossings"] += 1
    return counts


def output_rows(result):
    rows = {}
    for group in result.groups:
        rows.setdefault((group.strip, group.out_row), []).append(group)
    return list(rows.values())


def rows_per_pair(result):
    # Output rows whose first group lies on each row pair, without the first
    # and the last pair, which the strip cuts
    counts = {}
    for row in output_rows(result):
        counts[row[0].row] = counts.get(row[0].row, 0) + 1
    pairs = sorted(counts)
    return [counts[pair] for pair in pairs[1:-1]]


def beat_range(group, lanes, src_width):
    # Beats from the group's first pixel to its last lane's right neighbour
    last = min(((group.x + (lanes - 1) * group.lane_step) >> model.FRACTION_BITS) + 1, src_width - 1)
    return (group.x >> model.FRACTION_BITS) >> 3, last >> 3


def check_properties(name, records, result, expected_status):
    problems = []
    if result.status.bits() != expected_status:
        problems.append(f"status {result.status.bits()}, intended {expected_status}")
    lanes = result.lanes
    fields = [model.decode_record(record) for record in records]
    strips = result.strips
    for strip in strips:
        if strip.out_width % 8 or strip.out_width % lanes:
            problems.append(f"strip {strip.index}: output width {strip.out_width} is not a multiple of 8 and {lanes}")
    if expected_status == 0:
        for strip in strips:
            # Every source row must be writable before the strip's last output row ends
            last_retire = max(group.retire for group in result.groups if group.strip == strip.index)
            if strip.row_base + strip.src_rows > last_retire + 16:
                problems.append(f"strip {strip.index}: source rows beyond the writer limit at the end")

    # Throughput cases run at a local scale of at most 1:1
    if name in ("workload", "magnify", "multistrip"):
        largest = max(group.step for group in result.groups)
        if largest > lanes * ONE:
            problems.append(f"group step {largest / ONE:.4f} pixels is above {lanes}, the 1:1 scale")
        if min(strip.out_width for strip in strips) < 64:
            problems.append("output rows below 64 pixels")
        counts = row_start_counts(result)
        needed = {"workload": ("row_start_crossings", "mid_row_crossings", "same_pair_row_starts",
                               "crossed_pair_row_starts"),
                  "magnify": ("same_pair_row_starts",),
                  "multistrip": ()}[name]
        for key in needed:
            if not counts[key]:
                problems.append(f"no {key.replace('_', ' ')}")
    if name == "workload":
        area = fields[0]
        if not area["dydy"] < ONE:
            problems.append("vertical step not below 1")
        if not 0 < abs(area["dydx"]) <= ONE // 64:
            problems.append("no slight rotation")
    if name == "magnify":
        pairs = rows_per_pair(result)
        if not pairs or min(pairs) < 6:
            problems.append(f"output rows per row pair {pairs}, six or more intended")
    if name == "downscale":
        steps = [group.step for row in output_rows(result) for group in row[:-1]]
        if not steps or min(steps) <= lanes * ONE:
            smallest = min(steps, default=0) / ONE
            problems.append(f"group step {smallest:.4f} pixels is not above {lanes}, the 1:1 scale")
        if fields[0]["dydy"] < ONE * 5 // 4:
            problems.append("vertical scale below 1.25:1")
    if name == "backtrack":
        down_and_up = 0
        for row in output_rows(result):
            moves = [right.row - left.row for left, right in zip(row, row[1:]) if right.row != left.row]
            if any(move > 0 for move in moves) and any(move < 0 for move in moves):
                down_and_up += 1
        if down_and_up < len(output_rows(result)) // 2:
            problems.append(f"the row pair moves both ways in only {down_and_up} output rows")
    if name == "stripes":
        if len(strips) != 2:
            problems.append(f"{len(strips)} strips, two intended")
        else:
            first, second = strips
            for label in ("src_width", "out_width", "out_rows", "mesh_pitch"):
                if getattr(first, label) == getattr(second, label):
                    problems.append(f"both strips have the same {label}")
    if name == "areas":
        areas = {group.area for group in result.groups}
        if len(areas) != len(records) or len(areas) < 2:
            problems.append(f"{len(areas)} areas used of {len(records)} records")
    if name == "meshwrap":
        entries = sum(strip.mesh_rows * strip.mesh_pitch for strip in strips)
        if entries <= 512:
            problems.append(f"{entries} mesh entries do not wrap the store twice")
    if name == "tiny":
        # The four-state check holds at most 64 source beats and mesh entries
        source_beats_used = sum(strip.src_rows * (strip.last_beat + 1) for strip in strips)
        mesh_used = sum(strip.mesh_rows * strip.mesh_pitch for strip in strips)
        if len(strips) != 1 or source_beats_used > 64 or mesh_used > 64 or len(result.groups) > 32:
            problems.append("not a tiny strip")
    if name == "extent":
        groups = result.groups
        if not any(group.row_first and group.row_raw < group.retire for group in groups):
            problems.append("no row start clamped up to the retire row")
        if not any(group.row_raw > group.retire + model.EXTENT_ROWS for group in groups):
            problems.append("no group clamped down to the top of the extent")
    if name == "edges":
        groups = result.groups
        checks = {
            "x below zero": any(group.x_raw < 0 for group in groups),
            "y below zero": any(group.y_raw < 0 for group in groups),
            "step above 16": any(group.group and group.x_raw > previous.x + model.MAX_STEP
                                 for previous, group in zip(groups, groups[1:])),
            "step below 0": any(group.group and group.x_raw < previous.x
                                for previous, group in zip(groups, groups[1:])),
            "last row": any(group.row_edge for group in groups),
            "last column": any(lane.wx == 0 and lane.ix == strips[0].src_width - 1
                               for group in groups for lane in group.lanes),
            "lane step clamp": any(group.lane_step == model.MAX_LANE_STEP for group in groups),
        }
        problems += [f"no {label}" for label, present in checks.items() if not present]
    if name == "rightedge":
        limit = {strip.index: (strip.src_width - 1) << model.FRACTION_BITS for strip in strips}
        groups = result.groups
        checks = {
            "strip of one output row": any(strip.out_rows == 1 for strip in strips),
            "lane clamped at the last column of a source with src_beats_m1 bit 1 clear": any(
                strips[group.strip].last_beat & 2 == 0 and lane.ix == strips[group.strip].src_width - 1
                and group.x + index * group.lane_step > limit[group.strip]
                for group in groups for index, lane in enumerate(group.lanes)),
            "position moving left within 1/16 pixel past the last column": any(
                group.group and limit[group.strip] < group.x_raw < previous.x_raw <= limit[group.strip] + ONE // 16
                for previous, group in zip(groups, groups[1:])),
        }
        problems += [f"no {label}" for label, present in checks.items() if not present]
    if name == "multistrip" and len(strips) != 4:
        problems.append(f"{len(strips)} strips, four intended")
    if name == "overlap":
        reaching = [0, 0]
        for left, right in zip(result.groups, result.groups[1:]):
            if right.row_first or right.row != left.row:
                continue
            width = strips[left.strip].src_width
            _, left_last = beat_range(left, lanes, width)
            right_first, _ = beat_range(right, lanes, width)
            if right_first < left_last:
                reaching[left_last & 1] += 1
        for parity, label in enumerate(("even", "odd")):
            if reaching[parity] < 200:
                problems.append(f"{reaching[parity]} groups start below an {label} last beat of the group before, 200 intended")
    return problems


def describe(name, records, source, mesh, result):
    counts = row_start_counts(result)
    rows = sum(strip.out_rows for strip in result.strips)
    widths = "+".join(f"{strip.out_width}x{strip.out_rows}" for strip in result.strips)
    line = (f"{name:16s} lanes={result.lanes} out={widths:12s} rows={rows:4d} "
            f"records={len(records)} source={len(source):5d} mesh={len(mesh):4d} "
            f"beats={len(result.beats):5d} groups={len(result.groups):5d} "
            f"crossings={result.crossings:4d} status={result.status.bits()}")
    if name in ("workload", "magnify"):
        line += " " + " ".join(f"{key}={value}" for key, value in counts.items())
    return line


def build(name, lanes):
    if name in CASES:
        records, source, mesh, case_lanes, expected_status = CASES[name](lanes)
    else:
        records, source, mesh, case_lanes, expected_status = EXTRA_CASES[name]()
    result = model.run(records, source, mesh, case_lanes)
    return records, source, mesh, result, expected_status


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Moura-PSE test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT, help="folder for the case folders")
    parser.add_argument("--lanes", type=int,
                        help="LANES of the cases, by default the LANES default in rtl/moura_pse.sv")
    parser.add_argument("cases", nargs="*", help="case names, by default every case")
    arguments = parser.parse_args(argv)

    try:
        lanes = design_lanes() if arguments.lanes is None else arguments.lanes
    except model.ModelError as error:
        print(f"CASE FAIL {error}; give --lanes", file=sys.stderr)
        return 2
    if lanes not in model.SUPPORTED_LANES:
        print(f"CASE FAIL LANES = {lanes} is not supported", file=sys.stderr)
        return 2

    names = arguments.cases or list(CASES) + list(EXTRA_CASES)
    unknown = [name for name in names if name not in CASES and name not in EXTRA_CASES]
    if unknown:
        print(f"unknown case {', '.join(unknown)}", file=sys.stderr)
        return 2

    failed = False
    for name in names:
        records, source, mesh, result, expected_status = build(name, lanes)
        problems = check_properties(name, records, result, expected_status)
        print(describe(name, records, source, mesh, result))
        for problem in problems:
            print(f"  CASE FAIL {name}: {problem}")
        if problems:
            failed = True
            continue
        folder = arguments.out / name
        if folder.exists():
            shutil.rmtree(folder)
        model.write_case(folder, records, source, mesh, result)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
