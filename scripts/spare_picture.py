# ------------------------------------------------------------------
# spare_picture.py  Picture of a layout with its spare groups marked
# ------------------------------------------------------------------
# Run as: klayout -zz -r scripts/spare_picture.py -rd gds_file=GDS
#   -rd spares_file=CSV -rd out_file=PNG -rd width=PIXELS
# A list with a use column has its used cells marked apart.

import csv

import pya


def group_boxes(path):
    """Box of each group from the hand-off list of spare cells, in um,
    and the origin of each used cell where the list marks them."""
    boxes = {}
    used = []
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            x, y = float(row["x_um"]), float(row["y_um"])
            box = boxes.setdefault(row["group"], [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + 1.35), max(box[3], y + 0.27)
            if row.get("use") == "used":
                used.append((x, y))
    return boxes, used


def main():
    boxes, used = group_boxes(spares_file)  # noqa: F821 (set by -rd)
    if not boxes:
        raise RuntimeError(f"no spare groups in {spares_file}")  # noqa: F821

    view = pya.LayoutView()
    view.load_layout(gds_file, True)  # noqa: F821
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    dbu = layout.dbu

    # Each group gets a marker 1.5 um beyond its cells, so that it shows
    # at the picture's scale
    marker = layout.layer(999, 0)
    margin = 1.5
    for x0, y0, x1, y1 in boxes.values():
        top.shapes(marker).insert(pya.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin).to_itype(dbu))

    # Used cells on a layer of their own, drawn last and larger
    used_marker = layout.layer(998, 0)
    for x, y in used:
        top.shapes(used_marker).insert(pya.DBox(x - 1.0, y - 1.0, x + 2.0, y + 1.3).to_itype(dbu))

    view.clear_layers()
    for layer, datatype, color in [(235, 0, 0xC0C0C0), (19, 0, 0x9090D0), (20, 0, 0x90C090), (30, 0, 0xD0B080),
                                   (999, 0, 0xFF0000 if not used else 0xF0A0A0), (998, 0, 0x0000C0)]:
        node = pya.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if layer in (998, 999) else 5
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    pixels = int(width_px)
    view.save_image(out_file, pixels, int(pixels * 1.5))  # noqa: F821
    print(f"spare_picture: {len(boxes)} groups marked, {len(used)} used cells")


width_px = globals().get("width", "800")
main()
