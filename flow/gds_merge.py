#!/usr/bin/env python3
"""Stream the final DEF to GDS and merge the standard cells' layouts into it."""
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings, tcl_list  # noqa: E402

# The register files have an abstract view only, so they keep the pins of their LEF.
ABSTRACT_ONLY = ("fakeregfile_",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cpr")
    args = parser.parse_args()

    settings = read_settings()
    platform = settings["platform_dir"]

    # DEF WITH LEF VIEWS
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = (
        [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in tcl_list(settings["cell_gds"]):
        layout.read(gds, merge)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith(ABSTRACT_ONLY):
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {', '.join(sorted(empty)[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(list(top.called_cells()))} cells below {args.top}")


if __name__ == "__main__":
    main()
