# ------------------------------------------------------------------
# eco_picture.py  Picture of a changed layout with its new cells marked
# ------------------------------------------------------------------
# Run as: klayout -zz -r scripts/eco_picture.py -rd gds_file=GDS
#   -rd def_file=DEF -rd cells_file=LIST -rd out_file=PNG -rd width=PIXELS

import re

import pya


def new_cell_boxes(def_path, names, lef_sizes):
    boxes = []
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found and found[1].replace("\\", "") in names:
            width, height = lef_sizes.get(found[2], (0.216, 0.27))
            boxes.append((int(found[3]), int(found[4]), width, height))
    return boxes


def main():
    names = set()
    for path in cells_file.split():  # noqa: F821 (set by -rd)
        for line in open(path):
            if line.strip():
                names.add(line.split()[0].replace("\\", ""))

    view = pya.LayoutView()
    view.load_layout(gds_file, True)  # noqa: F821
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    dbu = layout.dbu

    # Each new cell gets a marker box, 1.5 um beyond its outline so that
    # it shows at the picture's scale
    boxes = new_cell_boxes(def_file, names, {})  # noqa: F821
    if len(boxes) != len(names):
        raise RuntimeError(f"{len(names) - len(boxes)} new cells are not placed in {def_file}")  # noqa: F821
    marker = layout.layer(999, 0)
    margin = 1.5
    for x, y, width, height in boxes:
        x0, y0 = x / 1000.0, y / 1000.0
        top.shapes(marker).insert(pya.DBox(x0 - margin, y0 - margin, x0 + width + margin, y0 + height + margin).to_itype(dbu))

    view.clear_layers()
    for index, (layer, datatype, color) in enumerate([(235, 0, 0xC0C0C0), (19, 0, 0x9090D0), (20, 0, 0x90C090), (30, 0, 0xD0B080), (999, 0, 0xFF0000)]):
        node = pya.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if layer == 999 else 5
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    pixels = int(width_px)  # noqa: F821
    view.save_image(out_file, pixels, int(pixels * 1.5))  # noqa: F821


width_px = globals().get("width", "800")
main()
