#!/usr/bin/env python3
# ============================================================================
# check_views_damage.py  Damaged copies of the hand-off views
# ============================================================================
import os
import re
import sys

views, copies, name = sys.argv[1], sys.argv[2], sys.argv[3]


def read(file):
    with open(os.path.join(views, file)) as handle:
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
        original = read(file)
        if text == original:
            sys.exit(f"[ERROR FLOW] damage {case} left {file} unchanged")
        with open(os.path.join(folder, file), "w") as handle:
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

# Abstract
copy("lef_pin_dropped", {f"{name}.lef": lef.replace(lef_pin(lef, "out_valid"), "")})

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

# Timing models
typical = read(f"{name}_typ.lib")
start, end = block(typical, 'pin("out_valid")')
copy("liberty_port_dropped", {f"{name}_typ.lib": typical[:start] + typical[end:]})

slow = read(f"{name}_slow.lib")
copy("liberty_slow_as_fast", {f"{name}_fast.lib": slow.replace(f"library ({name}_slow)", f"library ({name}_fast)")})

area = re.search(r"area : ([0-9.]+);", slow)
shrunk = f"area : {float(area.group(1)) * 0.95:.3f};"
copy("liberty_cell_area", {f"{name}_slow.lib": slow.replace(area.group(0), shrunk, 1)})

fast = read(f"{name}_fast.lib")
start, end = block(fast, 'pg_pin("VDD")')
plain = '    pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n'
copy("liberty_supply_as_pin", {f"{name}_fast.lib": fast[:start] + plain + fast[end:]})

# Constraints
shift = read(f"{name}.shift.sdc")
copy("sdc_unknown_pin", {f"{name}.shift.sdc": re.sub(r"get_pins \{", "get_pins {no_such_", shift, count=1)})

functional = read(f"{name}.func.sdc")
helper = f"source [file join [file dirname [info script]] {name}.common.sdc]\n"
copy("sdc_sourced_helper", {f"{name}.func.sdc": functional.replace("current_design", helper + "current_design", 1)})

# Parasitics
copy("spef_missing", {}, left_out=(f"{name}_fast.spef",))

print(f"damaged copies of {views} in {copies}")
