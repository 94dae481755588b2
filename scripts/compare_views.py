"""Liberty timing abstract against flat timing at the ports of one corner."""

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        token = stream[index]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {index}")
        index += 1
        return token

    def statement(parent):
        name = take()
        if stream[index] == ":":
            take(":")
            value = take()
            # OpenSTA ends the cell's area with a line break alone
            if stream[index] == ";":
                take(";")
            parent.attributes[name] = value
            return
        take("(")
        args = []
        while stream[index] != ")":
            token = take()
            if token != ",":
                args.append(token)
        take(")")
        if stream[index] == "{":
            take("{")
            group = Group(name, args)
            while stream[index] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if stream[index] == ";":
                take(";")
            parent.attributes.setdefault(name, args)

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, load):
    if len(table.attributes["values"]) != 1:
        raise ValueError("a table of more than one dimension")
    values = numbers(table.attributes["values"][0])
    if "index_1" not in table.attributes:
        return values[0]
    axis = numbers(table.attributes["index_1"][0])
    if len(axis) != len(values):
        raise ValueError("a table's index_1 and values differ in length")
    i = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (load - x0) / (x1 - x0)


def model_figures(path, cell_name):
    library = parse(open(path).read())
    for top in library.children("library"):
        units = (top.attributes.get("time_unit"), top.attributes.get("capacitive_load_unit"))
        if units != ("1ns", ["1", "pF"]):
            raise ValueError(f"{path} has units {units}, not ns and pF")
    cells = [cell for top in library.children("library") for cell in top.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells named {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))

    checks, outputs, clock_pins = {}, {}, {}
    for pin in pins:
        name = pin.args[0]
        if pin.attributes.get("clock") == "true":
            clock_pins[name] = float(pin.attributes["capacitance"])
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            related = timing.attributes.get("related_pin")
            match = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind)
            if match:
                figure = {"recovery": "setup", "removal": "hold"}.get(match[1], match[1])
                edge = "rise" if match[2] == "rising" else "fall"
                for table in timing.groups:
                    transition = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if transition:
                        checks[(figure, name, related, edge, transition)] = table_value(table, 0.0)
            elif kind in ("rising_edge", "falling_edge"):
                edge = "rise" if kind == "rising_edge" else "fall"
                for table in timing.groups:
                    transition = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if transition:
                        outputs[(name, related, edge, transition)] = (table, float(pin.attributes["capacitance"]))
    return checks, outputs, clock_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty abstract of one corner")
    parser.add_argument("flat", help="flat port timing of the same corner, from scripts/port_timing.tcl")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--time-tolerance", type=float, required=True, help="ns")
    parser.add_argument("--capacitance-tolerance", type=float, required=True, help="pF")
    parser.add_argument("--details", help="every compared figure, as CSV")
    options = parser.parse_args()

    checks, outputs, clock_pins = model_figures(options.model, options.cell)
    rows = list(csv.DictReader(open(options.flat)))
    if not rows:
        print(f"FAIL: no flat figures in {options.flat}")
        return 1

    # (figure, port, clock, edge, transition, model, flat, tolerance)
    compared = []
    failures = []
    seen_checks, seen_outputs, seen_clocks = set(), set(), set()
    for row in rows:
        figure, port = row["figure"], row["port"]
        flat = float(row["value"])
        if figure == "capacitance":
            seen_clocks.add(port)
            if port not in clock_pins:
                failures.append(f"clock pin {port} is no clock pin in the model")
                continue
            compared.append((figure, port, "", "", "", clock_pins[port], flat, options.capacitance_tolerance))
        elif figure in ("setup", "hold"):
            key = (figure, port, row["clock"], row["edge"], row["transition"])
            seen_checks.add(key)
            if key not in checks:
                failures.append(f"{figure} of {port} ({row['transition']}) to {row['clock']} {row['edge']} missing from the model")
                continue
            compared.append((*key, checks[key], flat, options.time_tolerance))
        elif figure in ("clock_to_output_max", "clock_to_output_min"):
            key = (port, row["clock"], row["edge"], row["transition"])
            seen_outputs.add(key)
            if key not in outputs:
                failures.append(f"clock to output of {port} ({row['transition']}) from {row['clock']} {row['edge']} missing from the model")
                continue
            # The model's table counts the whole load on the pin, its own
            # capacitance (the block's wire to the port) and the outside load
            table, own = outputs[key]
            model = table_value(table, own + float(row["load"]))
            compared.append((figure, *key, model, flat, options.time_tolerance))
        else:
            failures.append(f"unknown figure {figure} in {options.flat}")

    for key in sorted(set(checks) - seen_checks):
        failures.append(f"{key[0]} of {key[1]} ({key[4]}) to {key[2]} {key[3]} is in the model only")
    for key in sorted(set(outputs) - seen_outputs):
        failures.append(f"clock to output of {key[0]} ({key[3]}) from {key[1]} {key[2]} is in the model only")
    for port in sorted(set(clock_pins) - seen_clocks):
        failures.append(f"clock pin {port} is in the model only")

    print(f"model {options.model}")
    print(f"flat  {options.flat}")
    print(f"tolerance {options.time_tolerance * 1000:g} ps, {options.capacitance_tolerance * 1000:g} fF")
    print()
    print(f"{'figure':<20} {'count':>6} {'worst':>10} {'mean':>9} {'over':>5}  worst port")
    for figure in ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "capacitance"):
        items = [item for item in compared if item[0] == figure]
        if not items:
            print(f"{figure:<20} {0:>6}")
            continue
        unit = 1000.0
        differences = [item[5] - item[6] for item in items]
        worst = max(range(len(items)), key=lambda i: abs(differences[i]))
        over = sum(abs(difference) > item[7] for difference, item in zip(differences, items))
        mean = sum(differences) / len(differences)
        label = "fF" if figure == "capacitance" else "ps"
        item = items[worst]
        print(f"{figure:<20} {len(items):>6} {differences[worst] * unit:>7.1f} {label} {mean * unit:>6.1f} {label} {over:>5}  "
              f"{item[1]} {item[4]} {item[2]} {item[3]}".rstrip())
    for item in compared:
        difference = item[5] - item[6]
        if abs(difference) > item[7]:
            failures.append(f"{item[0]} of {item[1]} ({item[4]}) at {item[2]} {item[3]}: model {item[5]:.5f}, "
                            f"flat {item[6]:.5f}, difference {difference:+.5f}")

    if options.details:
        with open(options.details, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["figure", "port", "clock", "edge", "transition", "model", "flat", "difference"])
            for item in compared:
                writer.writerow([*item[:5], f"{item[5]:.6f}", f"{item[6]:.6f}", f"{item[5] - item[6]:+.6f}"])

    print()
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("VIEWS-COMPARE FAIL" if failures else "VIEWS-COMPARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
