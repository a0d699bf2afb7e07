# ============================================================================
# report_spares.py  Spare cell clusters and their reach on a database
# ============================================================================
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

results = []


def check(condition, name, detail):
    results.append((condition, name, detail))
    print(f"{'PASS' if condition else 'FAIL'}  {name}: {detail}", flush=True)


def finish():
    failed = [name for condition, name, _ in results if not condition]
    if failed:
        print(f"FAIL spares ({', '.join(failed)})")
        sys.exit(1)
    print(f"PASS spares ({len(results)} checks)")
    sys.exit(0)


def main():
    from flow_common import env, env_float, load_design

    if len(sys.argv) not in (2, 3) or not os.path.isfile(sys.argv[1]):
        check(False, "database", f"usage: report_spares.py DATABASE [USED_LIST], given {' '.join(sys.argv[1:]) or 'nothing'}")
        return
    used = None
    if len(sys.argv) == 3:
        if not os.path.isfile(sys.argv[2]):
            check(False, "used list", f"no file {sys.argv[2]}")
            return
        with open(sys.argv[2]) as handle:
            used = {line.strip() for line in handle if line.strip() and not line.strip().startswith("#")}
    prefix = env("SPARE_PREFIX")
    reach = env_float("SPARE_REACH_UM")
    mix = {}
    for item in env("SPARE_MIX").split():
        name, count = item.split(":")
        mix[name] = int(count)
    tie_low = env("TIELO_CELL").split()[0]

    design, _ = load_design(odb_file=sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def middle(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    # ------------------------------------------------------------------------
    # Clusters
    # ------------------------------------------------------------------------
    pattern = re.compile(rf"{re.escape(prefix)}_(\d+)_")
    clusters = {}
    logic = []
    for inst in block.getInsts():
        match = pattern.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append(inst)
        elif not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            logic.append(inst)
    check(bool(clusters), "clusters", f"{len(clusters)} clusters named {prefix}_NNN_*")
    if not clusters:
        return
    missing = sorted(set(range(max(clusters) + 1)) - set(clusters))
    check(not missing, "cluster numbers", f"0 to {max(clusters)}" +
          (f", missing {' '.join(map(str, missing[:10]))}" if missing else ", none missing"))

    print(f"{'cluster':<12} {'x um':>9} {'y um':>8} {'cells':>6}")
    centers = []
    incomplete = []
    gate_count = 0
    tie_count = 0
    area = 0.0
    for number in sorted(clusters):
        members = clusters[number]
        points = [middle(inst) for inst in members]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centers.append((x, y))
        print(f"{prefix}_{number:03d}    {x:9.2f} {y:8.2f} {len(members):6d}")
        found = {}
        for inst in members:
            name = inst.getMaster().getName()
            found[name] = found.get(name, 0) + 1
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
        ties = found.pop(tie_low, 0)
        tie_count += ties
        gate_count += sum(found.values())
        if found != mix or ties == 0:
            incomplete.append(f"{prefix}_{number:03d}")
    print(f"spare cells: {gate_count} gates and flops, {tie_count} ties, {area:.1f} um2 in {len(clusters)} clusters")
    check(not incomplete, "cluster contents",
          f"{len(clusters) - len(incomplete)} of {len(clusters)} hold the mix {env('SPARE_MIX')}"
          + (f", not {' '.join(incomplete[:5])}" if incomplete else ""))

    spares = [inst for members in clusters.values() for inst in members]

    # ------------------------------------------------------------------------
    # Used gates
    # ------------------------------------------------------------------------
    # A used gate takes every input from a functional cell or an input port
    # and drives at least one load. A shared tie counts as no driver, because
    # the gates taken by an ECO join functional nets.
    gates = {inst.getName(): inst for inst in spares if inst.getMaster().getName() != tie_low}
    if used is not None:
        tie_cells = {tie_low, env("TIEHI_CELL").split()[0]}
        unknown = sorted(used - set(gates))
        check(bool(used) and not unknown, "used list",
              f"{len(used)} names in {sys.argv[2]}, {len(unknown)} not a spare gate"
              + (f" ({' '.join(unknown[:3])})" if unknown else ""))
        faults = []
        for name in sorted(used & set(gates)):
            for iterm in gates[name].getITerms():
                pin = f"{name}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if iterm.isInputSignal():
                    drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
                    ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"] if net else []
                    if len(drivers) + len(ports) != 1:
                        faults.append(f"{pin} with {len(drivers) + len(ports)} drivers")
                    elif drivers and pattern.match(drivers[0].getInst().getName()) \
                            and drivers[0].getInst().getMaster().getName() == tie_low:
                        faults.append(f"{pin} on spare tie {drivers[0].getInst().getName()}")
                    elif drivers and drivers[0].getInst().getMaster().getName() in tie_cells:
                        faults.append(f"{pin} on tie {drivers[0].getInst().getName()}")
                elif iterm.isOutputSignal():
                    loads = [term for term in net.getITerms() if term.isInputSignal()] if net else []
                    ports = [term for term in net.getBTerms() if term.getIoType() == "OUTPUT"] if net else []
                    if not loads and not ports:
                        faults.append(f"{pin} without a load")
        check(not faults, "used gates", f"{len(used & set(gates))} listed spare gates, "
              f"{len(faults)} pins without a functional driver or a load" + (f" ({', '.join(faults[:3])})" if faults else ""))

    # ------------------------------------------------------------------------
    # Ties, dont_touch and placement
    # ------------------------------------------------------------------------
    loose = []
    wrong_hold = []
    unplaced = []
    for inst in spares:
        is_flop = inst.getMaster().findMTerm("CLK") is not None
        if inst.isDoNotTouch() == is_flop:
            wrong_hold.append(inst.getName())
        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
            unplaced.append(inst.getName())
        if used is not None and inst.getName() in used:
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() and not (iterm.getIoType() == "INPUT" and iterm.getSigType() == "CLOCK"):
                continue
            net = iterm.getNet()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
            if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() != tie_low \
                    or not pattern.match(drivers[0].getInst().getName()):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    kind = "unused spare" if used is not None else "spare"
    check(not loose, "tied inputs", f"{len(loose)} {kind} inputs without a spare {tie_low}"
          + (f" ({' '.join(loose[:3])})" if loose else ""))
    check(not wrong_hold, "dont_touch", f"{len(wrong_hold)} spares with the wrong dont_touch (gates and ties held, flops free)"
          + (f" ({' '.join(wrong_hold[:3])})" if wrong_hold else ""))
    check(not unplaced, "placed", f"{len(unplaced)} spares not placed")

    keepouts = [blockage.getBBox() for blockage in block.getBlockages()]
    keepouts += [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked = []
    for inst in spares:
        box = inst.getBBox()
        for area_box in keepouts:
            if box.xMin() < area_box.xMax() and box.xMax() > area_box.xMin() \
                    and box.yMin() < area_box.yMax() and box.yMax() > area_box.yMin():
                blocked.append(inst.getName())
                break
    check(not blocked, "keep-outs", f"{len(blocked)} spares on a macro or its halo"
          + (f" ({' '.join(blocked[:3])})" if blocked else ""))

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------
    # The distance runs from a cell's centre to the nearest cluster's centre,
    # the mean of its cells' centres. Fillers and taps are not counted.
    worst = 0.0
    worst_name = ""
    for inst in logic:
        x, y = middle(inst)
        gap = min(math.hypot(x - cx, y - cy) for cx, cy in centers)
        if gap > worst:
            worst, worst_name = gap, inst.getName()
    if used is None:
        check(worst <= reach, "reach",
              f"farthest cell {worst_name} at {worst:.1f} um from a cluster centre, limit {reach:g} um, {len(logic)} cells")
        return
    print(f"reach: farthest cell {worst_name} at {worst:.1f} um from a cluster centre, {len(logic)} cells, "
          f"a figure of the release, not held to {reach:g} um")

    # Once an ECO has taken spares, the reach of each gate type runs to its
    # nearest unused gate. These are figures of the release, because a
    # partly used cluster leaves cells beyond the limit.
    remaining = {}
    for name, inst in gates.items():
        if name not in used:
            remaining.setdefault(inst.getMaster().getName(), []).append(middle(inst))
    print(f"reach by gate type to the nearest unused gate, figures of the release, not held to {reach:g} um:")
    print(f"{'gate type':<20} {'unused':>6} {'farthest um':>12}  cell")
    cells = [(inst.getName(), *middle(inst)) for inst in logic]
    for master in mix:
        points = remaining.get(master, [])
        worst = 0.0
        worst_name = "-"
        for name, x, y in cells if points else []:
            gap = min((x - px) ** 2 + (y - py) ** 2 for px, py in points)
            if gap > worst:
                worst, worst_name = gap, name
        farthest = f"{math.sqrt(worst):12.1f}" if points else f"{'-':>12}"
        print(f"{master:<20} {len(points):6d} {farthest}  {worst_name}")


try:
    main()
except SystemExit:
    check(False, "report", "stopped on the error above")
except Exception as error:
    check(False, "report", f"{type(error).__name__}: {error}")
finish()
