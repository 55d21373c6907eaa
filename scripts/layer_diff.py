# klayout -zz -rd base=GDS -rd eco=GDS -r scripts/layer_diff.py
# prints each layer of the two layouts with the area that differs, flattened; exits 1 on no layers
import sys

import pya


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


base_layout = load(base)
eco_layout = load(eco)
layers = set()
for layout in (base_layout, eco_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
if not layers:
    print("layer diff: no layers read")
    sys.exit(1)


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index))


differing = 0
for layer, datatype in sorted(layers):
    before = region(base_layout, layer, datatype)
    after = region(eco_layout, layer, datatype)
    delta = before ^ after
    area = delta.area() * base_layout.dbu * base_layout.dbu
    status = "differs" if not delta.is_empty() else "same"
    if not delta.is_empty():
        differing += 1
    print(f"layer {layer}/{datatype}: {status}, {delta.count()} shapes, {area:.3f} um2")
print(f"layer diff: {differing} of {len(layers)} layers differ")
