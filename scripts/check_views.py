import os
import re
import sys

import klayout.db as db

views = sys.argv[1]
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL: {text}")


def view(name):
    path = os.path.join(views, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"missing view {path}")
    return path


# pin and label layers of each metal, from the kit's own layer map
with open(f"{platform}/KLayout/asap7.lyt") as text:
    layer_map = dict(re.findall(r"'(M\d\.(?:PIN|LABEL)) : (\d+/\d+)'", text.read()))
if not layer_map:
    sys.exit("no metal pin layers in the kit's layer map")


def layer_of(name):
    number, datatype = layer_map[name].split("/")
    return db.LayerInfo(int(number), int(datatype))


def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as text:
        lines = text.read().split("\n")
    inside = False
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        if not inside or not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pins[pin].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif words[0] == "OBS":
            break
    if size is None or not pins:
        sys.exit(f"{path} has no macro {macro} with a size and pins")
    return size, pins


def microns(box, dbu):
    return tuple(round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top))


def check_layout(name):
    gds = view(f"{name}/{name}.gds")
    size, pins = read_lef(view(f"{name}/{name}.lef"), name)
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fault(f"{name}.gds has the top cells {tops}, not {name} alone")
        return layout
    top = layout.top_cell()
    outline = microns(top.bbox(), layout.dbu)
    if outline != (0.0, 0.0) + size:
        fault(f"{name}.gds spans {outline}, the abstract is {size[0]} by {size[1]} um")

    # pin shapes against the abstract, layer by layer
    expected = {}
    for pin, shapes in pins.items():
        for layer, rect in shapes:
            expected.setdefault(layer, set()).add(rect)
    drawn = 0
    for layer in sorted(expected):
        index = layout.find_layer(layer_of(f"{layer}.PIN"))
        found = set()
        if index is not None:
            found = {microns(shape.bbox(), layout.dbu) for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons)}
        drawn += len(found)
        missing = expected[layer] - found
        extra = found - expected[layer]
        if missing:
            fault(f"{name}.gds lacks {len(missing)} {layer} pin shapes of the abstract, such as {sorted(missing)[0]}")
        if extra:
            fault(f"{name}.gds has {len(extra)} {layer} pin shapes that the abstract lacks, such as {sorted(extra)[0]}")

    # each pin named by a label on its own shapes
    labelled = set()
    for layer in sorted(expected):
        index = layout.find_layer(layer_of(f"{layer}.LABEL"))
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            x, y = round(text.x * layout.dbu, 3), round(text.y * layout.dbu, 3)
            shapes = pins.get(text.string)
            if shapes is None:
                fault(f"{name}.gds labels {text.string}, which the abstract lacks")
                continue
            if not any(own == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for own, rect in shapes):
                fault(f"{name}.gds labels {text.string} on {layer} at ({x} {y}), off its pin")
                continue
            labelled.add(text.string)
    unlabelled = sorted(set(pins) - labelled)
    if unlabelled:
        fault(f"{name}.gds has no label for {len(unlabelled)} pins, such as {', '.join(unlabelled[:5])}")
    print(f"{name}.gds: {size[0]} by {size[1]} um, {drawn} pin shapes, {len(labelled)} of {len(pins)} pins labelled")
    return layout


part = check_layout("tle_part")
top = check_layout("tle_top")

# The top's copy of the partition must be the partition's own layout, four
# times placed.
merged = top.cell("tle_part")
if merged is None or len(top.top_cells()) != 1 or len(part.top_cells()) != 1:
    fault("tle_top.gds or tle_part.gds gives no single partition layout to compare")
else:
    placed = [inst for inst in top.top_cell().each_inst() if top.cell(inst.cell_index).name == "tle_part"]
    if len(placed) != 4:
        fault(f"tle_top.gds places tle_part {len(placed)} times, not 4")
    own = part.top_cell()
    if part.dbu != top.dbu:
        fault(f"tle_part.gds and tle_top.gds have database units of {part.dbu} and {top.dbu} um")
    compared = 0
    for index in part.layer_indexes():
        compared += 1
        info = part.get_info(index)
        other = top.find_layer(info)
        mine = own.bbox_per_layer(index)
        theirs = merged.bbox_per_layer(other) if other is not None else db.Box()
        if mine != theirs:
            fault(f"tle_part in tle_top.gds differs from tle_part.gds on layer {info}: {theirs} against {mine}")
    print(f"tle_top.gds: tle_part placed {len(placed)} times, {compared} layers compared with tle_part.gds")

if faults:
    print(f"check_views gds: {len(faults)} faults")
    sys.exit(1)
print("check_views gds: PASS")
