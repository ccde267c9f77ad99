"""Stream the routed DEF to GDS with the layouts of the cells and SRAMs merged in.

Run from the DEF's folder: python3 stream.py DEF GDS
"""
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
lef_files = [os.path.join(platform, "lef", name + ".lef")
             for name in ["sg13g2_tech", "sg13g2_stdcell"] + srams]
gds_files = [os.path.join(platform, "gds", name + ".gds")
             for name in ["sg13g2_stdcell"] + srams]

def_path, gds_path = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell layouts replace the LEF abstracts of the masters that the DEF places
masters = {instance.cell.name for instance in top.each_inst()
           if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_"))}
replaced = set()
for gds in gds_files:
    library = db.Layout()
    library.read(gds)
    for name in sorted(masters - replaced):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        replaced.add(name)

missing = masters - replaced
if missing:
    sys.exit("no layout for: " + " ".join(sorted(missing)))
if len(layout.top_cells()) != 1:
    sys.exit("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

layout.write(gds_path)
print(f"wrote {gds_path} with the layouts of {len(replaced)} masters")
