import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties")
parser.add_argument("--supplies", nargs="+", required=True)
parser.add_argument("--figures", required=True)
arguments = parser.parse_args()

failures = []

missing = [path for path in (arguments.gds, arguments.lef, arguments.netlist, arguments.layers) if not os.path.isfile(path)]
for path in missing:
    print(f"FAIL missing input {path}")
if missing:
    sys.exit(1)


def fail(text):
    failures.append(text)


def finish():
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    sys.exit(1 if failures else 0)


def microns(box, dbu):
    return f"{box.left * dbu:.3f},{box.bottom * dbu:.3f},{box.right * dbu:.3f},{box.top * dbu:.3f}"


# NETLIST PORTS
# One bit a name, as the pins are named. The header list and the declarations must agree.
def netlist_ports(path, block):
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(block)}\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {block} in {path}")
        return set()
    header = {name.strip() for name in module.group(1).split(",") if name.strip()}
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;\s*$")
    ports = set()
    declared = set()
    for line in module.group(2).splitlines():
        if not re.match(r"\s*(input|output|inout)\b", line):
            continue
        found = declaration.match(line)
        if not found:
            fail(f"unparsed port declaration in {path}: {line.strip()}")
            continue
        high, low, name = found.group(2, 3, 4)
        declared.add(name)
        if high is None:
            ports.add(name)
            continue
        step = 1 if int(low) >= int(high) else -1
        ports.update(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
    if header != declared:
        fail(f"{path}: header and declarations differ in {' '.join(sorted(header ^ declared)[:10])}")
    if not ports:
        fail(f"no ports in module {block} of {path}")
    return ports


# LAYER NAMES
# A metal's pin and text layers, by GDS number, from the platform's layer properties.
def pin_layers(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and found:
            names[name] = (int(found.group(1)), int(found.group(2)))
    layers = {}
    for name, number in names.items():
        if name.endswith(".pin") and name[:-4] + ".text" in names:
            layers[name[:-4]] = (number, names[name[:-4] + ".text"])
    if not layers or "prBoundary.boundary" not in names:
        fail(f"{path}: no pin, text or boundary layers")
    return layers, names.get("prBoundary.boundary")


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
        return None
    if tops[0].name != arguments.block:
        fail(f"{path}: top cell {tops[0].name}, not {arguments.block}")
    return tops[0]


# GDS
# A pin is a label on a metal's text layer that sits on a shape of the same metal's pin layer, both
# in the top cell. The partitions' own pins below the top are not the top's.
def read_gds(path, layers, boundary_layer):
    layout = db.Layout()
    layout.read(path)
    top = single_top(layout, path)
    view = {"pins": {}, "unlabelled": {}, "outline": None, "bbox": None, "dbu": layout.dbu}
    if top is None:
        return view
    view["cell"] = top.name
    view["bbox"] = top.bbox()

    boundary = layout.find_layer(*boundary_layer) if boundary_layer else None
    boxes = [shape.bbox() for shape in top.shapes(boundary).each()] if boundary is not None else []
    if len(boxes) != 1:
        fail(f"{path}: {len(boxes)} shapes on prBoundary.boundary, expected one")
    else:
        view["outline"] = boxes[0]

    for metal, (pin_number, text_number) in layers.items():
        pin_index = layout.find_layer(*pin_number)
        text_index = layout.find_layer(*text_number)
        shapes = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
        shapes.merged_semantics = False
        spots = db.Region()
        for shape in top.shapes(text_index).each() if text_index is not None else []:
            if not shape.is_text():
                continue
            point = shape.text_trans.disp
            spot = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
            if shapes.interacting(db.Region(spot)).is_empty():
                fail(f"{path}: label {shape.text_string} on {metal} lies on no pin shape")
                continue
            spots.insert(spot)
            view["pins"].setdefault(shape.text_string, set()).add(metal)
        bare = shapes.not_interacting(spots).count()
        if bare:
            view["unlabelled"][metal] = bare
    return view


# LEF
# Every pin shape carries its pin's name. The outline is the macro's SIZE.
def read_lef(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    top = single_top(layout, path)
    view = {"pins": {}, "unlabelled": {}, "outline": None, "bbox": None, "dbu": layout.dbu}
    if top is None:
        return view
    view["cell"] = top.name
    view["bbox"] = top.bbox()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name == "OUTLINE":
            boxes = [shape.bbox() for shape in top.shapes(index).each()]
            if len(boxes) == 1:
                view["outline"] = boxes[0]
        if not name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            pin = shape.property("pin")
            if pin is None:
                view["unlabelled"][name[:-4]] = view["unlabelled"].get(name[:-4], 0) + 1
                continue
            view["pins"].setdefault(str(pin), set()).add(name[:-4])
    if view["outline"] is None:
        fail(f"{path}: no single outline shape")
    return view


# COMPARISON
ports = netlist_ports(arguments.netlist, arguments.block)
layers, boundary_layer = pin_layers(arguments.layers)
views = {"gds": read_gds(arguments.gds, layers, boundary_layer), "lef": read_lef(arguments.lef)}

figures = [("block", arguments.block), ("ports", len(ports))]
for kind, view in views.items():
    pins = view["pins"]
    signals = {name: metals for name, metals in pins.items() if name not in arguments.supplies}
    for supply in arguments.supplies:
        if supply not in pins:
            fail(f"{kind}: supply {supply} has no pin")
    for name in sorted(ports - set(signals)):
        fail(f"{kind}: port {name} has no pin shape")
    for name in sorted(set(signals) - ports):
        fail(f"{kind}: pin {name} is no port of the netlist")

    by_layer = {}
    for metals in signals.values():
        for metal in metals:
            by_layer[metal] = by_layer.get(metal, 0) + 1
    figures += [
        (f"{kind}_cell", view.get("cell", "none")),
        (f"{kind}_outline_um", microns(view["outline"], view["dbu"]) if view["outline"] else "none"),
        (f"{kind}_bbox_um", microns(view["bbox"], view["dbu"]) if view["bbox"] else "none"),
        (f"{kind}_signal_pins", len(signals)),
        (f"{kind}_pins_by_layer", " ".join(f"{metal}:{count}" for metal, count in sorted(by_layer.items())) or "none"),
        (f"{kind}_supplies", " ".join(f"{name}:{'/'.join(sorted(pins[name]))}" for name in arguments.supplies if name in pins) or "none"),
        (f"{kind}_unlabelled_shapes", " ".join(f"{metal}:{count}" for metal, count in sorted(view["unlabelled"].items())) or "0"),
    ]

# Both views must place each pin on the same metals and share one outline.
gds, lef = views["gds"], views["lef"]
for name in sorted(set(gds["pins"]) & set(lef["pins"])):
    if gds["pins"][name] != lef["pins"][name]:
        fail(f"pin {name} is on {'/'.join(sorted(gds['pins'][name]))} in the GDS and on "
             f"{'/'.join(sorted(lef['pins'][name]))} in the LEF")
if gds["outline"] and lef["outline"]:
    if microns(gds["outline"], gds["dbu"]) != microns(lef["outline"], lef["dbu"]):
        fail(f"outline {microns(gds['outline'], gds['dbu'])} in the GDS, {microns(lef['outline'], lef['dbu'])} in the LEF")

with open(arguments.figures, "w") as out:
    for key, value in figures:
        out.write(f"{key} {value}\n")
print(open(arguments.figures).read(), end="")
finish()
