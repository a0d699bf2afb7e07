#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py  Outline and pin shapes of two abstract views
# ============================================================================
# Usage: compare_lef_pins.py OLD.lef NEW.lef
import re
import sys


def read_view(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} MACRO blocks, expected 1")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return (size.group(1), size.group(2)), pins


try:
    old_size, old_pins = read_view(sys.argv[1])
    new_size, new_pins = read_view(sys.argv[2])
except (OSError, ValueError, IndexError) as error:
    print(f"FAIL pins: {error}")
    sys.exit(1)

faults = []
if old_size != new_size:
    faults.append(f"size {old_size[0]} x {old_size[1]} against {new_size[0]} x {new_size[1]}")
for name in sorted(set(old_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append(f"pin {name} is missing")
    elif name not in old_pins:
        faults.append(f"pin {name} is new")
    elif old_pins[name] != new_pins[name]:
        faults.append(f"pin {name} differs: {old_pins[name]} against {new_pins[name]}")

for fault in faults[:20]:
    print(f"  {fault}")
if faults:
    print(f"FAIL pins: {len(faults)} differences between {sys.argv[1]} and {sys.argv[2]}")
    sys.exit(1)
print(f"PASS pins: size {new_size[0]} x {new_size[1]} and {len(new_pins)} pins with their shapes and directions "
      f"as in {sys.argv[1]}")
