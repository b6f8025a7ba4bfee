# Doradito-CPS layout view against its abstract
import sys

import pya

# Layer numbers of the kit's stream map: drawing, label and pin datatypes
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LABEL = 2
PIN = 251

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Read the abstract's outline and pin rectangles
def read_lef(path):
    size = None
    pins = {}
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
                pins[pin] = []
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pins[pin].append((layer, [float(value) for value in words[1:5]]))
    return size, pins


lef_path = globals().get("lef")
gds_path = globals().get("gds")
if not lef_path or not gds_path:
    print("FAIL give the views with -rd gds=FILE -rd lef=FILE")
    sys.exit(1)

size, pins = read_lef(lef_path)
if size is None or not pins:
    print(f"FAIL {lef_path} holds no SIZE or no PIN")
    sys.exit(1)
print(f"views: {lef_path}: {len(pins)} pins, outline {size[0]:.3f} x {size[1]:.3f} um")

# Read the stream
layout = pya.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "doradito_cps":
    print(f"FAIL {gds_path} has top cells {[cell.name for cell in tops]}, not doradito_cps alone")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu
print(f"views: {gds_path}: top cell {top.name}, {layout.cells()} cells")

# Compare the outline
box = top.bbox()
if abs(box.width() * dbu - size[0]) > 0.001 or abs(box.height() * dbu - size[1]) > 0.001 or box.left != 0 or box.bottom != 0:
    fail(f"stream outline {box.to_s()} in {dbu} um units differs from the abstract's {size[0]} x {size[1]} um")


# Collect the pin shapes and labels of a layer in the top cell
def shapes_of(layer_name):
    number = LAYERS[layer_name]
    region = pya.Region(top.shapes(layout.layer(number, PIN)))
    labels = {}
    for shape in top.shapes(layout.layer(number, LABEL)).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append(shape.text_pos)
    return region, labels


layers = {name: shapes_of(name) for name in sorted({layer for shapes in pins.values() for layer, _ in shapes})}

# Find every pin of the abstract as a pin shape with its own label
checked = 0
for name, shapes in sorted(pins.items()):
    labelled = False
    for layer, (x0, y0, x1, y1) in shapes:
        if layer not in LAYERS:
            fail(f"pin {name} is on {layer}, which has no stream layer")
            continue
        region, labels = layers[layer]
        rect = pya.Region(pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        covering = region.interacting(rect)
        if not (rect - covering).is_empty():
            fail(f"pin {name} on {layer} at ({x0}, {y0}) ({x1}, {y1}) has no pin shape in the stream")
            continue
        for point in labels.get(name, []):
            if covering.interacting(pya.Region(pya.Box(point, point).enlarged(1, 1))).count():
                labelled = True
        checked += 1
    if not labelled:
        fail(f"pin {name} has no {name} label on its pin shape")

print(f"views: {checked} pin rectangles of {len(pins)} pins found in the stream")
if failures:
    print(f"FAIL: {len(failures)} faults between {gds_path} and {lef_path}")
    sys.exit(1)
print("PASS: every pin of the abstract is a labelled pin shape of the stream, outlines agree")
