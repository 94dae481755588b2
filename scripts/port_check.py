#!/usr/bin/env python3
"""Flop counts per instance of the sky130 and IHP netlists, and no cell of the other kit in either."""

import os
import re
import sys

WRAPPERS = {"fhb_sram", "fhb_clock_gate"}
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = {
    "sky130hd": [
        f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
        f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    ],
    "ihp-sg13g2": [
        f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    ],
}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Failure(Exception):
    pass


def read_kit(kit):
    """{cell: is a flop} from the kit's Liberty."""
    cells = {}
    for path in LIBERTY[kit]:
        if not os.path.isfile(path):
            raise Failure(f"missing Liberty {path}")
        text = open(path, errors="replace").read()
        heads = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text))
        if not heads:
            raise Failure(f"no cell in {path}")
        for head, after in zip(heads, heads[1:] + [None]):
            body = text[head.end():after.start() if after else len(text)]
            cells[head[1]] = re.search(r"\n\s*ff\s*\(", body) is not None
    return cells


def read_netlist(path):
    """{module: [(cell, instance)]} of a structural netlist as Yosys writes it."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty netlist {path}")
    modules, module, header, instance = {}, None, False, None
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.strip()
        if header:
            header = not text.endswith(");")
        elif instance:
            if text == ");":
                instance = None
            elif not re.fullmatch(rf"\.{NAME}\s*\(.*\),?", text):
                raise Failure(f"{path}:{number}: unparsed line: {text}")
        elif not text or re.fullmatch(r"/\*.*\*/|//.*", text):
            continue
        elif match := re.fullmatch(rf"module\s+({NAME})\s*\(.*", text):
            module = match[1].lstrip("\\")
            modules[module] = []
            header = not text.endswith(");")
        elif text == "endmodule" and module:
            module = None
        elif module and re.fullmatch(r"(input|output|inout|wire)\b.*;|assign\s.*;", text):
            continue
        elif module and (match := re.fullmatch(rf"({NAME})\s+({NAME})\s*\(", text)):
            modules[module].append((match[1].lstrip("\\"), match[2].lstrip("\\")))
            instance = match[2]
        else:
            raise Failure(f"{path}:{number}: unparsed line: {text}")
    if module or header or instance:
        raise Failure(f"{path}: ends inside a module")
    return modules


def flops_by_instance(path, kit, other, top):
    """{instance path: (module, cells, flops)} below the top, wrappers counted as one entry."""
    modules, own = read_netlist(path), read_kit(kit)
    if top not in modules:
        raise Failure(f"{path}: no module {top}")
    for module, cells in modules.items():
        for cell, name in cells:
            if cell in other:
                raise Failure(f"{path}: {module}.{name} is {cell}, a cell of the other kit")
            if cell not in own and cell not in modules:
                raise Failure(f"{path}: {module}.{name} is {cell}, neither a module nor a cell of {kit}")
    found = {}

    def walk(module, place):
        cells = modules[module]
        leaves = [cell for cell, _ in cells if cell in own]
        found[place] = (module.split("$")[0], len(leaves), sum(own[cell] for cell in leaves))
        if module.split("$")[0] not in WRAPPERS:
            for cell, name in cells:
                if cell in modules:
                    walk(cell, f"{place}.{name}")

    walk(top, top)
    return found


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "--report":
        kit, path = arguments[1:]
        other = read_kit("ihp-sg13g2" if kit == "sky130hd" else "sky130hd")
        found = flops_by_instance(path, kit, other, "fhb")
        print(f"{'instance':60} {'module':20} {'cells':>7} {'flops':>7}")
        for place, (module, cells, flops) in sorted(found.items()):
            print(f"{place:60} {module:20} {cells:7} {flops:7}")
        return 0
    if len(arguments) != 2:
        raise Failure("usage: port_check.py SKY130_NETLIST IHP_NETLIST, or --report KIT NETLIST")
    sky130, ihp = read_kit("sky130hd"), read_kit("ihp-sg13g2")
    first = flops_by_instance(arguments[0], "sky130hd", ihp, "fhb")
    second = flops_by_instance(arguments[1], "ihp-sg13g2", sky130, "fhb")
    compared = {place for place, entry in {**first, **second}.items() if entry[0] not in WRAPPERS}
    differences = 0
    print(f"{'instance':60} {'module':20} {'sky130':>7} {'ihp':>7}")
    for place in sorted(compared):
        left, right = (found.get(place, ("-", 0, None))[2] for found in (first, second))
        module = (first.get(place) or second.get(place))[0]
        mark = "" if left == right else "  DIFFERS"
        differences += bool(mark)
        print(f"{place:60} {module:20} {str(left):>7} {str(right):>7}{mark}")
    total = [sum(entry[2] for place, entry in found.items() if place in compared) for found in (first, second)]
    print(f"{'total outside the wrappers':81} {total[0]:7} {total[1]:7}")
    if differences:
        raise Failure(f"{differences} instances differ in flop count")
    print("port check: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as failure:
        print(f"port check: FAIL: {failure}")
        sys.exit(1)
