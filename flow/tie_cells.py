# ============================================================================
# tie_cells.py  Shared tie cells grouped by load position
# ============================================================================
import os
import re
import sys

import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, env_float, fail, um
from keepouts import Keepouts

start_database, tie_database, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
report = []


def note(line):
    print(line, flush=True)
    report.append(line)


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


tcl(f"set_thread_count {env('NUM_THREADS')}")

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
# The libraries are read ahead of the database, so that the timer binds its
# cells for the load check at the end.
corner_libraries = {"slow": env("LIB_SLOW").split(), "typ": env("LIB_TYP").split(),
                    "fast": env("LIB_FAST").split()}
tcl("define_corners " + " ".join(corner_libraries))
for corner, libraries in corner_libraries.items():
    for path in libraries:
        tcl(f"read_liberty -corner {corner} {path}")
design.readDb(start_database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Liberty limits of the tie cells
# ----------------------------------------------------------------------------
# A tie output carries no limit of its own in the kit, so the library's
# defaults apply. Every corner is read and the smallest value is kept.
tie_cells = {env("TIEHI_CELL").split()[0]: "hi", env("TIELO_CELL").split()[0]: "lo"}


def liberty_limits(corner, cell):
    for path in corner_libraries[corner]:
        text = open(path).read()
        match = re.search(rf"\n\s*cell\s*\(\s*\"?{cell}\"?\s*\)", text)
        if match is None:
            continue
        header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", header)
        if unit is None or unit.group(1).lower() != "pf":
            fail(f"{path} does not give capacitance in pF")
        following = re.search(r"\n\s*cell\s*\(", text[match.end():])
        body = text[match.end():match.end() + following.start()] if following else text[match.end():]
        limits = {}
        for key in ("max_fanout", "max_capacitance"):
            found = re.search(rf"\b{key}\s*:\s*([0-9.eE+-]+)", body) \
                or re.search(rf"\bdefault_{key}\s*:\s*([0-9.eE+-]+)", header)
            if found is None:
                fail(f"{path} gives {cell} no {key}")
            limits[key] = float(found.group(1))
        return limits
    fail(f"no {corner} library holds {cell}")


fanout_limit = int(env("TIE_MAX_FANOUT"))
cap_limit = None
for cell in tie_cells:
    for corner in corner_libraries:
        limits = liberty_limits(corner, cell)
        note(f"liberty {corner} {cell}: max_fanout {limits['max_fanout']:g}, "
             f"max_capacitance {limits['max_capacitance']:g} pF")
        fanout_limit = min(fanout_limit, int(limits["max_fanout"]))
        cap_limit = limits["max_capacitance"] if cap_limit is None else min(cap_limit, limits["max_capacitance"])
cap_allowed = cap_limit * (1 - env_float("CAP_MARGIN") / 100)
radius = um(env_float("TIE_RADIUS_UM"), dbu)
note(f"group limits: {fanout_limit} loads, {env_float('TIE_RADIUS_UM'):g} um from the tie, "
     f"{cap_allowed * 1000:.0f} fF with the {env('CAP_MARGIN')}% margin")

# ----------------------------------------------------------------------------
# Tie loads
# ----------------------------------------------------------------------------
# A tie that shares its net with a port or another driver, or that is held
# by dont_touch, is left as it stands.
loads = {"hi": [], "lo": []}
old_ties = []
kept_as_is = 0
unused = 0
for inst in block.getInsts():
    value = tie_cells.get(inst.getMaster().getName())
    if value is None:
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    net = outputs[0].getNet() if outputs else None
    if net is None:
        odb.dbInst.destroy(inst)
        unused += 1
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if net.getBTerms() or len(drivers) != 1 or inst.isDoNotTouch() or net.isDoNotTouch():
        kept_as_is += 1
        continue
    old_ties.append(inst)
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            loads[value].append(iterm)

ties_before = len(old_ties) + kept_as_is + unused
note(f"tie cells before: {ties_before} ({kept_as_is} left as they stand, {unused} without a load removed)")
for value in ("hi", "lo"):
    macro_loads = sum(1 for iterm in loads[value] if iterm.getInst().getMaster().isBlock())
    note(f"tie {value} loads: {len(loads[value])}, of which {macro_loads} on macro pins")

# ----------------------------------------------------------------------------
# Keep-out areas
# ----------------------------------------------------------------------------
keepouts = Keepouts(block)
tie_size = {value: (tech.getDB().findMaster(cell).getWidth(), tech.getDB().findMaster(cell).getHeight())
            for cell, value in tie_cells.items()}


def tie_spot(value, x, y):
    width, height = tie_size[value]
    location = keepouts.clear_location(x, y, width, height)
    if location is None:
        fail(f"no free place for a tie cell near ({x / dbu:.1f}, {y / dbu:.1f}) um")
    return (location[0] + width // 2, location[1] + height // 2)


# ----------------------------------------------------------------------------
# Groups at macro pins
# ----------------------------------------------------------------------------
# Tied macro pins are grouped along the pin edge, and their tie is put on
# the second row outside the pin halo, so that the constant nets stay beside
# the macro instead of reaching into the logic. The first row holds the read
# capture registers that global placement puts at the bank pins.
groups = []
for value in ("hi", "lo"):
    by_macro = {}
    for iterm in loads[value]:
        if iterm.getInst().getMaster().isBlock():
            by_macro.setdefault(iterm.getInst().getName(), []).append(iterm)
    width, height = tie_size[value]
    for name, pins in sorted(by_macro.items()):
        macro = block.findInst(name)
        box = macro.getBBox()
        area = keepouts.halo(macro)
        sides = {}
        for iterm in pins:
            x, y = center(iterm.getBBox())
            gaps = {"north": box.yMax() - y, "south": y - box.yMin(), "east": box.xMax() - x, "west": x - box.xMin()}
            sides.setdefault(min(gaps, key=gaps.get), []).append(((x, y), iterm))
        for side, members in sides.items():
            upright = side in ("north", "south")
            members.sort(key=lambda member: member[0][0] if upright else member[0][1])
            if side == "north":
                tie_y = keepouts.row_above(area[3]) + keepouts.row_height + height // 2
            elif side == "south":
                tie_y = keepouts.row_below(area[1] - keepouts.row_height) - keepouts.row_height + height // 2
            elif side == "east":
                tie_x = area[2] + keepouts.site_width + width // 2
            else:
                tie_x = area[0] - keepouts.site_width - width // 2
            group = []
            for member in members + [None]:
                if member is not None and len(group) < fanout_limit:
                    trial = group + [member]
                    along = [point[0] if upright else point[1] for point, _ in trial]
                    middle = (min(along) + max(along)) // 2
                    spot = tie_spot(value, *((middle, tie_y) if upright else (tie_x, middle)))
                    if max(distance(spot, point) for point, _ in trial) <= radius:
                        group = trial
                        continue
                if group:
                    along = [point[0] if upright else point[1] for point, _ in group]
                    middle = (min(along) + max(along)) // 2
                    groups.append((value, tie_spot(value, *((middle, tie_y) if upright else (tie_x, middle))),
                                   group, True))
                group = [member] if member is not None else []

# ----------------------------------------------------------------------------
# Groups of cell loads
# ----------------------------------------------------------------------------
# From the left-most free load, the nearest free loads join it up to the
# fanout. Loads are dropped, farthest first, until every one lies within the
# radius of the group's centre.
for value in ("hi", "lo"):
    points = [(center(iterm.getBBox()), iterm) for iterm in loads[value]
              if not iterm.getInst().getMaster().isBlock()]
    bucket_size = 2 * radius
    buckets = {}
    for index, (point, _) in enumerate(points):
        buckets.setdefault((point[0] // bucket_size, point[1] // bucket_size), set()).add(index)
    order = sorted(range(len(points)), key=lambda index: (points[index][0][0], points[index][0][1]))
    free = set(range(len(points)))
    for seed in order:
        if seed not in free:
            continue
        seed_point = points[seed][0]
        column, row = seed_point[0] // bucket_size, seed_point[1] // bucket_size
        nearby = [index for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                  for index in buckets.get((column + dx, row + dy), ()) if index in free and index != seed]
        nearby = [index for index in nearby if distance(points[index][0], seed_point) <= 2 * radius]
        nearby.sort(key=lambda index: distance(points[index][0], seed_point))
        members = [seed] + nearby[:fanout_limit - 1]
        while True:
            xs = [points[index][0][0] for index in members]
            ys = [points[index][0][1] for index in members]
            spot = tie_spot(value, (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
            if len(members) == 1 or max(distance(points[index][0], spot) for index in members) <= radius:
                break
            members.remove(max(members[1:], key=lambda index: distance(points[index][0], spot)))
        for index in members:
            free.discard(index)
            buckets[(points[index][0][0] // bucket_size, points[index][0][1] // bucket_size)].discard(index)
        groups.append((value, spot, [points[index] for index in members], False))

# ----------------------------------------------------------------------------
# One tie cell for each group
# ----------------------------------------------------------------------------
# Each group keeps the tie of one of its loads, moved to the group's centre.
# The other ties lose their loads and are deleted with their nets.
old_tie_of = {}
for inst in old_ties:
    net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            old_tie_of[(iterm.getInst().getName(), iterm.getMTerm().getName())] = inst

taken = set()
tie_nets = []
created = 0
for value, spot, members, at_macro in groups:
    candidates = [old_tie_of[(iterm.getInst().getName(), iterm.getMTerm().getName())] for _, iterm in members]
    candidates = [inst for inst in candidates if inst.getName() not in taken]
    if candidates:
        tie = min(candidates, key=lambda inst: distance(center(inst.getBBox()), spot))
        net = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].getNet()
    else:
        cell = [name for name, tied in tie_cells.items() if tied == value][0]
        tie = odb.dbInst.create(block, tech.getDB().findMaster(cell), f"tie_{value}_shared_{created}")
        net = odb.dbNet.create(block, f"tie_{value}_shared_net_{created}")
        [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()][0].connect(net)
        created += 1
    taken.add(tie.getName())
    width, height = tie_size[value]
    tie.setLocation(spot[0] - width // 2, spot[1] - height // 2)
    tie.setPlacementStatus("PLACED")
    for _, iterm in members:
        if iterm.getNet().getName() != net.getName():
            iterm.disconnect()
            iterm.connect(net)
    tie_nets.append((net, tie, members, at_macro))

removed = 0
for inst in old_ties:
    if inst.getName() in taken:
        continue
    net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        fail(f"{inst.getName()} still drives loads")
    odb.dbInst.destroy(inst)
    odb.dbNet.destroy(net)
    removed += 1
tcl("global_connect")

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
tcl(f"source {env('PLATFORM_DIR')}/setRC.tcl")
tcl("estimate_parasitics -placement")
timing = Timing(design)

worst_cap = {}
worst_reach = {True: 0, False: 0}
sizes = {}
for net, tie, members, at_macro in tie_nets:
    loads_now = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads_now) > fanout_limit:
        fail(f"{net.getName()} has {len(loads_now)} loads, over {fanout_limit}")
    tie_point = center(tie.getBBox())
    reach = max(distance(tie_point, center(iterm.getBBox())) for iterm in loads_now)
    worst_reach[at_macro] = max(worst_reach[at_macro], reach)
    sizes[len(loads_now)] = sizes.get(len(loads_now), 0) + 1
    for name, corner in zip(corner_libraries, timing.getCorners()):
        cap = timing.getNetCap(net, corner, Timing.Max) * 1e12
        if cap > cap_allowed:
            fail(f"{net.getName()} carries {cap * 1000:.1f} fF at {name}, over {cap_allowed * 1000:.0f} fF")
        worst_cap[name] = max(worst_cap.get(name, 0), cap)

ties_after = len(tie_nets) + kept_as_is
tie_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getName() in tie_cells) / dbu / dbu
for value in ("hi", "lo"):
    count = sum(1 for group in groups if group[0] == value)
    at_macros = sum(1 for group in groups if group[0] == value and group[3])
    note(f"tie {value} after: {count} cells, {at_macros} of them at macro pins")
note(f"tie cells after: {ties_after}, removed {removed}, created {created}, area {tie_area:.1f} um2")
note("group sizes: " + ", ".join(f"{size} loads {count}" for size, count in sorted(sizes.items())))
note(f"farthest load from its tie: {worst_reach[False] / dbu:.1f} um in the logic, "
     f"{worst_reach[True] / dbu:.1f} um at macro pins (Manhattan, before legalization)")
note("largest tie net load: " + ", ".join(f"{corner} {cap * 1000:.1f} fF" for corner, cap in worst_cap.items()))

tcl(f"write_db {tie_database}")
with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
