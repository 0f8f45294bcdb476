# ------------------------------------------------------------------
# spare_picture.py  Picture of a layout with its spare groups marked
# ------------------------------------------------------------------
# Run as: klayout -zz -r scripts/spare_picture.py -rd gds_file=GDS
#   -rd spares_file=CSV -rd out_file=PNG -rd width=PIXELS

import csv

import pya


def group_boxes(path):
    """Box of each group from the hand-off list of spare cells, in um."""
    boxes = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            x, y = float(row["x_um"]), float(row["y_um"])
            box = boxes.setdefault(row["group"], [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + 1.35), max(box[3], y + 0.27)
    return boxes


def main():
    boxes = group_boxes(spares_file)  # noqa: F821 (set by -rd)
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

    view.clear_layers()
    for layer, datatype, color in [(235, 0, 0xC0C0C0), (19, 0, 0x9090D0), (20, 0, 0x90C090), (30, 0, 0xD0B080),
                                   (999, 0, 0xFF0000)]:
        node = pya.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if layer == 999 else 5
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    pixels = int(width_px)
    view.save_image(out_file, pixels, int(pixels * 1.5))  # noqa: F821
    print(f"spare_picture: {len(boxes)} groups marked")


width_px = globals().get("width", "800")
main()
