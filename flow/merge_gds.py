"""Stream the final DEF to GDS, with the kit's cell and SRAM layouts in place of their abstracts."""

import os
import re
import sys

import klayout.db as db

# the SRAM libraries ship these bit-cell kit cells empty
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

MACROS = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def main():
    def_file, gds_file, top = sys.argv[1], sys.argv[2], sys.argv[3]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    tech = db.Technology()
    tech.load(os.path.join(platform, "sg13g2.lyt"))
    options = tech.load_layout_options

    # absolute paths: the technology's own count from the DEF's folder, and vias go missing otherwise
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in MACROS]

    layout = db.Layout()
    layout.read(def_file, options)

    # cell layouts replace the abstracts of the same name
    libraries = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    libraries += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in MACROS]
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for library in libraries:
        layout.read(library, merge)

    missing = [
        cell.name
        for cell in layout.each_cell()
        if cell.is_empty() and cell.name != top and not EMPTY_ALLOWED.match(cell.name)
    ]
    if missing:
        print("merge_gds: cells without layout:", " ".join(sorted(missing)[:20]))
        return 1

    # keep only the design's own tree
    top_cell = layout.cell(top)
    for cell in [c for c in layout.top_cells() if c.cell_index() != top_cell.cell_index()]:
        cell.prune_cell()
    layout.write(gds_file)
    print(f"merge_gds: wrote {gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
