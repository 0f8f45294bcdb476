# ------------------------------------------------------------------
# merge_gds.py  Routed DEF and cell layouts into one GDS
# ------------------------------------------------------------------
# Run as: klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd def=DEF
#   -rd top=NAME -rd lefs="..." -rd gds="..." -rd empty="..." -rd out=GDS

import re
import sys

import pya


def masters_of(lef):
    with open(lef) as handle:
        return re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M)


def main():
    lefs = lefs_given.split()  # noqa: F821 (set by -rd)
    libraries = gds_given.split()  # noqa: F821
    allowed = set(empty_given.split())  # noqa: F821

    # LEF paths given in full: those of the .lyt count from the DEF's
    # folder, and a missing one loses the vias with a warning alone
    technology = pya.Technology()
    technology.load(tech_file)  # noqa: F821
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)  # noqa: F821
    if not layout.has_cell(top_name):  # noqa: F821
        print(f"ERROR: no cell {top_name} in {def_file}")  # noqa: F821
        return 1
    top = layout.cell(top_name)  # noqa: F821

    # Cell views from the LEF are emptied and filled from the libraries;
    # vias and the top cell stay as the DEF drew them
    masters = {name for lef in lefs for name in masters_of(lef)}
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for name in placed & masters:
        layout.cell(name).clear()
    for library in libraries:
        layout.read(library)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.name != top.name and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
        if cell.is_empty() and cell.name in masters:
            if cell.name in allowed:
                print(f"INFO: {cell.name} has no layout and stays a black box")
            else:
                print(f"ERROR: {cell.name} has no layout in {' '.join(libraries)}")
                errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name not in masters and cell.name != top.name)
    if not vias:
        print("ERROR: no via cells, the technology LEF was not read")
        errors += 1
    if errors:
        return 1

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(out_file, save)  # noqa: F821
    print(f"INFO: wrote {out_file} with {merged.cells()} cells, {vias} of them vias")  # noqa: F821
    return 0


sys.exit(main())
