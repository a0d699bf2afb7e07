#!/usr/bin/env python3
# ============================================================================
# check_views_damage.py  Damaged copies of the hand-off views
# ============================================================================
import os
import re
import sys

views, copies, name = sys.argv[1], sys.argv[2], sys.argv[3]
prefixes = dict(model.split(":", 1) for model in sys.argv[4:])


def read(file, mode="r"):
    with open(os.path.join(views, file), mode) as handle:
        return handle.read()


def copy(case, changed, left_out=()):
    """Links every view into the case's folder, and writes the changed ones."""
    folder = os.path.join(copies, case)
    os.makedirs(folder)
    for file in sorted(os.listdir(views)):
        if file in changed or file in left_out:
            continue
        os.symlink(os.path.abspath(os.path.join(views, file)), os.path.join(folder, file))
    for file, text in changed.items():
        binary = isinstance(text, bytes)
        if text == read(file, "rb" if binary else "r"):
            sys.exit(f"[ERROR FLOW] damage {case} left {file} unchanged")
        with open(os.path.join(folder, file), "wb" if binary else "w") as handle:
            handle.write(text)


def block(text, opening):
    """Start and end of the brace block that opens on the line holding opening."""
    start = text.index(opening)
    start = text.rindex("\n", 0, start) + 1
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, text.index("\n", position) + 1
    sys.exit(f"[ERROR FLOW] unbalanced block at {opening}")


lef = read(f"{name}.lef")
height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", lef).group(1))


def lef_pin(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
    return match.group(0)


# Intact copy
copy("intact", {})

# Layout and netlists
stream = read(f"{name}.gds", "rb")
copy("gds_truncated", {f"{name}.gds": stream[:len(stream) // 2]})

copy("netlist_without_supplies", {f"{name}.pwr.v": read(f"{name}.v")})

# Abstract
copy("lef_pin_dropped", {f"{name}.lef": lef.replace(lef_pin(lef, "out_valid"), "")})

size = re.search(r"SIZE\s+(\S+)\s+BY", lef)
narrowed = size.group(0).replace(size.group(1), f"{float(size.group(1)) - 10:g}")
copy("lef_size_wrong", {f"{name}.lef": lef.replace(size.group(0), narrowed, 1)})

clock_pin = lef_pin(lef, "clk")
moved = re.sub(r"RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;",
               lambda match: f"RECT  {match.group(1)} {height - 0.8:g} {match.group(2)} {height:g} ;", clock_pin)
copy("lef_pin_wrong_edge", {f"{name}.lef": lef.replace(clock_pin, moved)})

output_pin = lef_pin(lef, "out_valid")
raised = output_pin.replace("LAYER Metal2", "LAYER Metal4")
copy("lef_pin_wrong_layer", {f"{name}.lef": lef.replace(output_pin, raised)})

obstruction = "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n"
copy("lef_top_obstruction", {f"{name}.lef": lef.replace("  OBS\n", obstruction, 1)})

# The first full-height VDD strap moves 5.04 um sideways, off its strap
power_pin = lef_pin(lef, "VDD")
strap = re.search(rf"RECT\s+(\S+)\s+0\s+(\S+)\s+{height:g}\s*;", power_pin)
shifted = f"RECT  {float(strap.group(1)) + 5.04:.2f} 0 {float(strap.group(2)) + 5.04:.2f} {height:g} ;"
copy("lef_supply_off_strap", {f"{name}.lef": lef.replace(power_pin, power_pin.replace(strap.group(0), shifted, 1))})

# Functional timing models
functional = prefixes["func"]
typical = read(f"{functional}_typ.lib")
start, end = block(typical, 'pin("out_valid")')
copy("liberty_port_dropped", {f"{functional}_typ.lib": typical[:start] + typical[end:]})


def slow_as_fast(prefix):
    slow = read(f"{prefix}_slow.lib")
    return {f"{prefix}_fast.lib": slow.replace(f"library ({prefix}_slow)", f"library ({prefix}_fast)")}


copy("liberty_slow_as_fast", slow_as_fast(functional))

slow = read(f"{functional}_slow.lib")
area = re.search(r"area : ([0-9.]+);", slow)
shrunk = f"area : {float(area.group(1)) * 0.95:.3f};"
copy("liberty_cell_area", {f"{functional}_slow.lib": slow.replace(area.group(0), shrunk, 1)})

fast = read(f"{functional}_fast.lib")
start, end = block(fast, 'pg_pin("VDD")')
plain = '    pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n'
copy("liberty_supply_as_pin", {f"{functional}_fast.lib": fast[:start] + plain + fast[end:]})

# Shift timing models. A model written from the functional constraints
# keeps scan_en under case analysis, so it has no scan enable arcs.
if "shift" in prefixes:
    shift_prefix = prefixes["shift"]
    copy("liberty_shift_from_func", {f"{shift_prefix}_typ.lib": typical.replace(
        f"library ({functional}_typ)", f"library ({shift_prefix}_typ)")})
    copy("liberty_shift_slow_as_fast", slow_as_fast(shift_prefix))
    copy("liberty_shift_missing", {}, left_out=(f"{shift_prefix}_fast.lib",))

# Constraints
shift = read(f"{name}.shift.sdc")
copy("sdc_unknown_pin", {f"{name}.shift.sdc": re.sub(r"get_pins \{", "get_pins {no_such_", shift, count=1)})

functional_sdc = read(f"{name}.func.sdc")
helper = f"source [file join [file dirname [info script]] {name}.common.sdc]\n"
copy("sdc_sourced_helper", {f"{name}.func.sdc": functional_sdc.replace("current_design", helper + "current_design", 1)})

# An exit inside the constraints ends the timer's session before the rest
# of the views are read.
copy("sdc_ends_session", {f"{name}.func.sdc": functional_sdc + "exit\n"})

if "shift" in prefixes:
    renamed = shift.replace("get_ports {scan_en}", "get_ports {scan_enable}")
    copy("sdc_shift_unknown_port", {f"{name}.shift.sdc": renamed})

# Parasitics
copy("spef_missing", {}, left_out=(f"{name}_fast.spef",))

print(f"damaged copies of {views} in {copies}")
