"""Cell tree and layer set of a hand-off GDS, read back with KLayout.

    $PYTHON_EXE scripts/handoff_gds_report.py GDS REPORT [--top NAME] [--expect CELL=COUNT ...]
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb


def layer_names():
    names = {}
    properties = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
    if os.path.isfile(properties):
        with open(properties) as file:
            for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", file.read()):
                names[(int(layer), int(datatype))] = name.strip()
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("--top")
    parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT")
    options = parser.parse_args()

    errors = []
    if not os.path.isfile(options.gds):
        print(f"GDS CHECK FAIL: {options.gds} does not exist")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"GDS CHECK FAIL: {options.gds} cannot be read: {error}")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        errors.append(f"{len(tops)} top cells: {' '.join(sorted(cell.name for cell in tops))}")
    if options.top and [cell.name for cell in tops] != [options.top]:
        errors.append(f"the top cell is not {options.top}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        errors.append(f"cell {name} is empty")

    # placements of each cell in the whole block, parents before children
    placed = collections.Counter()
    for top in tops:
        placed[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        for instance in cell.each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()
    placed = {layout.cell(index).name: count for index, count in placed.items()}
    for expectation in options.expect:
        name, _, count = expectation.partition("=")
        if placed.get(name, 0) != int(count):
            errors.append(f"cell {name} is placed {placed.get(name, 0)} times, {count} expected")

    names = layer_names()
    shapes = collections.Counter()
    for info in layout.layer_infos():
        index = layout.layer(info)
        for cell in layout.each_cell():
            shapes[(info.layer, info.datatype)] += cell.shapes(index).size()
    if not shapes:
        errors.append("no layers")

    with open(options.report, "w") as report:
        report.write(f"{options.gds}\n")
        report.write(f"top cells: {' '.join(cell.name for cell in tops)}\n")
        report.write(f"database unit {layout.dbu} um, {layout.cells()} cells\n\n")
        report.write("cell tree: every cell that places others, parents first, with its placements in the\n")
        report.write("block, then each cell that it places, how often there and how often in the whole block\n")
        for index in layout.each_cell_top_down():
            cell = layout.cell(index)
            if cell.child_cells() == 0:
                continue
            report.write(f"{cell.name}  placed {placed.get(cell.name, 0)}\n")
            children = collections.Counter()
            for instance in cell.each_inst():
                children[layout.cell(instance.cell_index).name] += instance.size()
            for name, count in sorted(children.items()):
                marker = "  EMPTY" if layout.cell(name).is_empty() else ""
                report.write(f"  {name:<32} x {count:<8} {placed.get(name, 0):>9} in the block{marker}\n")

        report.write("\nlayers: layer/datatype, name in the kit's layer properties, shapes in all cells\n")
        for key in sorted(shapes):
            report.write(f"{key[0]:>4}/{key[1]:<4} {names.get(key, '(not in the kit map)'):<20} {shapes[key]}\n")

        report.write("\n")
        for error in errors:
            report.write(f"FAIL {error}\n")
        report.write("GDS CHECK FAIL\n" if errors else "GDS CHECK PASS\n")

    for error in errors:
        print(f"FAIL {error}")
    print(f"{'GDS CHECK FAIL' if errors else 'GDS CHECK PASS'}: {options.report}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
