import sys

import klayout.db as db

TOP_CELL = "codling_bhd"
SUPPLIES = ("VDD", "VSS")


def read_layer_map(path):
    """Pin and label layers by layer name, and the die boundary, from the platform's LEF/DEF layer map."""
    pins, labels, boundary = {}, {}, None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purpose, layer, datatype = words
            if purpose == "PIN,LEFPIN":
                pins[name] = (int(layer), int(datatype))
            elif name == "NAME" and purpose.endswith("/PIN"):
                labels[purpose.split("/")[0]] = (int(layer), int(datatype))
            elif name == "DIEAREA":
                boundary = (int(layer), int(datatype))
    if boundary is None or "TopMetal2" not in pins:
        raise ValueError(f"{path} gives no DIEAREA or TopMetal2 layer")
    return pins, labels, boundary


def read_pin_table(path):
    """Outline bands and pin boxes of the abstract, as the LEF readback wrote them."""
    outline, pins = [], []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words and words[0] == "outline" and len(words) == 5:
                outline.append(tuple(round(float(value) * 1000) for value in words[1:]))
            elif words and words[0] == "pin" and len(words) == 8:
                name, use, layer = words[1:4]
                pins.append((name, use, layer, tuple(round(float(value) * 1000) for value in words[4:])))
            else:
                raise ValueError(f"{path}:{number}: unexpected line {line.strip()!r}")
    return outline, pins


def main():
    if len(sys.argv) != 4:
        print("usage: check_handoff_gds.py GDS PIN_TABLE LAYER_MAP")
        return 1
    gds_path, table_path, map_path = sys.argv[1:]
    failures = []

    # VIEWS
    try:
        pin_layers, label_layers, boundary_layer = read_layer_map(map_path)
        outline, lef_pins = read_pin_table(table_path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"FAIL {gds_path} cannot be read ({error})")
        return 1
    if layout.dbu != 0.001:
        print(f"FAIL database unit {layout.dbu} um, expected 0.001 um as in the abstract")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP_CELL]:
        print(f"FAIL top cells {tops}, expected {TOP_CELL} alone")
        return 1
    top = layout.top_cell()

    # TOPMETAL2
    # Every datatype counts, labels too, through every level of the hierarchy.
    top_metal2 = pin_layers["TopMetal2"][0]
    shapes = 0
    area = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == top_metal2:
            for shape in top.begin_shapes_rec(index).each():
                shapes += 1
                area += shape.shape().bbox().transformed(shape.trans())
    if shapes:
        failures.append(f"{shapes} shapes on TopMetal2 within {area.to_dtype(layout.dbu)}")

    # OUTLINE
    # The boundary must cover exactly the abstract's OVERLAP bands.
    expected = db.Region([db.Box(*band) for band in outline])
    boundary = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == boundary_layer:
            boundary.insert(top.shapes(index))
    if boundary.is_empty():
        failures.append(f"no boundary shape on {boundary_layer[0]}/{boundary_layer[1]}")
    elif not (boundary ^ expected).is_empty():
        failures.append(f"the boundary {boundary.bbox().to_dtype(layout.dbu)} differs from the abstract's outline")

    # PIN SHAPES AND LABELS
    def top_shapes(layer_datatype):
        index = layout.find_layer(*layer_datatype)
        return [] if index is None else list(top.shapes(index).each())

    gds_boxes, gds_labels = {}, {}
    for layer, layer_datatype in pin_layers.items():
        gds_boxes[layer] = [shape.bbox() for shape in top_shapes(layer_datatype) if not shape.is_text()]
        gds_labels[layer] = [shape.text for shape in top_shapes(label_layers[layer]) if shape.is_text()]

    matched = {layer: set() for layer in gds_boxes}
    compared = 0
    supply_boxes = {supply: [] for supply in SUPPLIES}
    for name, use, layer, corners in lef_pins:
        box = db.Box(*corners)
        if use in ("POWER", "GROUND"):
            supply_boxes.setdefault(name, []).append(box)
            continue
        compared += 1
        if layer not in gds_boxes:
            failures.append(f"pin {name} is on {layer}, which has no pin layer in the map")
            continue
        found = [index for index, shape in enumerate(gds_boxes[layer]) if shape == box]
        if not found:
            failures.append(f"pin {name}: no {layer} pin shape at {box.to_dtype(layout.dbu)} in the GDS")
            continue
        matched[layer].update(found)
        if not any(text.string == name and box.contains(text.trans.disp) for text in gds_labels[layer]):
            failures.append(f"pin {name}: no label {name} on its {layer} pin shape")
    signal_names = {name for name, use, layer, corners in lef_pins if use not in ("POWER", "GROUND")}

    # Supply straps
    straps = db.Region(gds_boxes["TopMetal1"])
    lef_straps = db.Region([box for boxes in supply_boxes.values() for box in boxes])
    for supply, boxes in supply_boxes.items():
        if not boxes:
            failures.append(f"the abstract has no {supply} strap")
        elif not any(text.string == supply and any(box.contains(text.trans.disp) for box in boxes)
                     for text in gds_labels["TopMetal1"]):
            failures.append(f"no {supply} label on a {supply} strap of the abstract")
    if not (straps ^ lef_straps).is_empty():
        failures.append(f"TopMetal1 pin shapes differ from the abstract's supply straps by "
                        f"{(straps ^ lef_straps).area() * layout.dbu ** 2:.1f} um2")

    # Shapes and labels that the abstract lacks
    for layer, boxes in gds_boxes.items():
        if layer == "TopMetal1":
            continue
        for index, box in enumerate(boxes):
            if index not in matched[layer]:
                failures.append(f"{layer} pin shape at {box.to_dtype(layout.dbu)} is no pin of the abstract")
        for text in gds_labels[layer]:
            if text.string not in signal_names:
                failures.append(f"{layer} label {text.string} is no pin of the abstract")

    gds_count = sum(len(boxes) for layer, boxes in gds_boxes.items() if layer != "TopMetal1")
    print(f"{gds_path}: {compared} signal pins of the abstract against {gds_count} pin shapes, "
          f"{sum(len(boxes) for boxes in supply_boxes.values())} supply strap shapes against {straps.count()}, "
          f"{shapes} TopMetal2 shapes")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"GDS readback fails: {len(failures)} differences")
        return 1
    print("GDS readback passes: every pin, label and strap of the abstract is in the GDS, and nothing is on TopMetal2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
