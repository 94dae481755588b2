"""LEF abstract against the placed pins of the database it was written from."""

import argparse
import collections
import re
import sys

OBSTRUCTED = ("met1", "met2", "met3", "met4")
OPEN = "met5"


def rectangle(values):
    return tuple(round(float(value), 3) for value in values)


def read_lef(path, cell):
    pins = {}
    obstructions = collections.defaultdict(set)
    size = None
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            section = "macro" if words[1] == cell else None
        elif section is None:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": set()})
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = "macro"
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] in pins:
            section = "macro"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = rectangle(words[1:5])
            if section == "pin":
                pin["shapes"].add((layer, shape))
            elif section == "obs":
                obstructions[layer].add(shape)
    return size, pins, obstructions


def read_database(path):
    die = None
    pins = {}
    for line in open(path):
        words = line.split()
        if words[0] == "die":
            die = rectangle(words[1:5])
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            # write_abstract_lef gives the clock ports USE SIGNAL
            use = "SIGNAL" if use == "CLOCK" else use
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            pin["shapes"].add((layer, rectangle(words[5:9])))
    return die, pins


def side(shape, die):
    x0, y0, x1, y1 = shape
    sides = [name for name, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    return sides[0] if len(sides) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pins", help="placed pins and die of the database, from flow/lib/views.tcl")
    parser.add_argument("--cell", required=True)
    options = parser.parse_args()

    size, lef_pins, obstructions = read_lef(options.lef, options.cell)
    die, placed = read_database(options.pins)
    failures = []

    if size is None:
        failures.append(f"no MACRO {options.cell} in {options.lef}")
    elif (round(size[0], 3), round(size[1], 3)) != (round(die[2] - die[0], 3), round(die[3] - die[1], 3)):
        failures.append(f"SIZE {size[0]} BY {size[1]} is not the die {die}")

    for name in sorted(set(placed) - set(lef_pins)):
        failures.append(f"pin {name} of the database missing from the abstract")
    for name in sorted(set(lef_pins) - set(placed)):
        failures.append(f"pin {name} of the abstract is not in the database")

    sides = collections.Counter()
    layers = collections.Counter()
    for name in sorted(set(placed) & set(lef_pins)):
        want, have = placed[name], lef_pins[name]
        for field in ("direction", "use"):
            if want[field] != have[field]:
                failures.append(f"pin {name}: {field} {have[field]} in the abstract, {want[field]} in the database")
        if want["shapes"] != have["shapes"]:
            failures.append(f"pin {name}: shapes {sorted(have['shapes'])[:2]} in the abstract, "
                            f"{sorted(want['shapes'])[:2]} in the database")
        if want["use"] in ("POWER", "GROUND"):
            if not any(layer == OPEN for layer, _ in have["shapes"]):
                failures.append(f"supply pin {name} has no {OPEN} shape")
            continue
        for layer, shape in have["shapes"]:
            layers[layer] += 1
            where = side(shape, die)
            if where is None:
                failures.append(f"pin {name} on {layer} lies on no single side of the block")
            else:
                sides[where] += 1

    # The signal layers are closed over the whole block, and met5 is left
    # to the chip beside the supply pins
    for layer in OBSTRUCTED:
        if die not in obstructions.get(layer, set()):
            failures.append(f"{layer} is not obstructed over the whole block")
    if OPEN in obstructions:
        failures.append(f"{OPEN} is obstructed")

    supplies = sorted(name for name, pin in placed.items() if pin["use"] in ("POWER", "GROUND"))
    straps = ", ".join(f"{name} {len(placed[name]['shapes'])} straps" for name in supplies)
    print(f"abstract {options.lef}: {len(lef_pins)} pins, {len(supplies)} of them supplies ({straps})")
    print("signal pin shapes by side: " + ", ".join(f"{name} {sides[name]}" for name in ("west", "east", "north", "south")))
    print("signal pin shapes by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))
    print("obstructed layers: " + " ".join(sorted(obstructions)))
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("LEF-CHECK FAIL" if failures else "LEF-CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
