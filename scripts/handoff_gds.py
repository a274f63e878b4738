"""Hand-off GDS: the final layout with each kit macro that has no layout marked as a black box.

    $PYTHON_EXE scripts/handoff_gds.py FINAL.gds OUT.gds

The PDK's SRAM has a LEF and no layout, so its cell in the final GDS is empty. We give such a
cell its LEF outline on the boundary layer and its pins on the pin and label layers, which
carry no drawn metal, so that the chip can find the cell and put the real layout in its place.
"""

import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"HANDOFF GDS FAIL: {message}")
    sys.exit(1)


def kit_layer_map(kit_dir):
    with open(os.path.join(kit_dir, "KLayout", "asap7.lyt")) as tech:
        text = tech.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if "BOUNDARY" not in layers:
        fail("the kit's layer map has no BOUNDARY layer")
    return layers


def read_lef_abstract(path):
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins.append((pin, layer, [float(value) for value in words[1:5]]))
    if size is None or not pins:
        fail(f"{path} gives no SIZE or no pin shapes")
    return size, pins


def main():
    if len(sys.argv) != 3:
        fail("usage: handoff_gds.py FINAL.gds OUT.gds")
    source, target = sys.argv[1:]
    if not os.path.isfile(source):
        fail(f"{source} does not exist")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    layers = kit_layer_map(kit_dir)

    layout = kdb.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{source} has {len(tops)} top cells")

    for cell in layout.each_cell():
        if not cell.is_empty():
            continue
        lef = os.path.join(kit_dir, "lef", f"{cell.name}.lef")
        if not os.path.isfile(lef):
            fail(f"cell {cell.name} is empty and is no kit macro")
        (width, height), pins = read_lef_abstract(lef)
        boundary = layout.layer(*layers["BOUNDARY"])
        cell.shapes(boundary).insert(kdb.DBox(0, 0, width, height))
        for name, layer, (x1, y1, x2, y2) in pins:
            if f"{layer}.PIN" not in layers:
                fail(f"{cell.name} pin {name} is on {layer}, which the layer map has no pin layer for")
            cell.shapes(layout.layer(*layers[f"{layer}.PIN"])).insert(kdb.DBox(x1, y1, x2, y2))
            label = kdb.DText(name, kdb.DTrans((x1 + x2) / 2, (y1 + y2) / 2))
            cell.shapes(layout.layer(*layers[f"{layer}.LABEL"])).insert(label)
        print(f"{cell.name}: black box from {lef}, {width} x {height} um, {len(pins)} pin shapes")

    layout.write(target)
    print(f"{target}: top cell {tops[0].name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
