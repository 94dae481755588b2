# GDS view against the database it was streamed from, in klayout -b -r
import sys

import pya

# sky130 cut layers, as the kit's layer map numbers them
CUT_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}

failures = []
facts = {"cut": {}, "macro": {}, "master": {}}
for line in open(expected):  # noqa: F821 - set by klayout -rd
    kind, name, count = line.split()
    facts[kind][name] = int(count)
cuts, macros = facts["cut"], facts["macro"]

layout = pya.Layout()
layout.read(gds)  # noqa: F821
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    failures.append(f"top cells {tops}, not {top}")  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821

if top_cell is not None:
    # A cell without any shape below it is a master whose layout was not merged
    hollow = [layout.cell(index).name for index in top_cell.called_cells() if layout.cell(index).bbox().empty()]
    if hollow:
        failures.append(f"{len(hollow)} cells without layout: {' '.join(sorted(hollow)[:10])}")

    for master, count in macros.items():
        cell = layout.cell(master)
        placed = sum(1 for instance in top_cell.each_inst() if cell is not None and instance.cell_index == cell.cell_index())
        print(f"macro {master}: {placed} placed, {count} in the database")
        if placed != count:
            failures.append(f"{master} placed {placed} times, the database has {count}")

    # Cuts of the wiring, outside the cells and macros, which carry their
    # own, against the database's count
    for name, (layer, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        found = 0
        if index is not None:
            shapes = top_cell.begin_shapes_rec(index)
            for master in list(macros) + list(facts["master"]):
                shapes.unselect_cells(master)
            while not shapes.at_end():
                found += 1
                shapes.next()
        wanted = cuts.get(name, 0)
        print(f"{name:5} {found:9} cuts of the wiring, {wanted:9} in the database")
        if found != wanted:
            failures.append(f"{name}: {found} cuts of the wiring, {wanted} in the database")

for failure in failures:
    print(f"FAIL: {failure}")
print("GDS-CHECK FAIL" if failures else "GDS-CHECK PASS")
sys.exit(1 if failures else 0)
