# Routed DEF to GDS with the standard cells' layouts (KLayout batch: klayout -zz -r def2gds.py -rd ...)
import os
import sys

import pya

def_path = globals()["def"]
platform = globals()["platform"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The .lyt names its LEFs relative to the DEF's folder; give them as absolute paths instead, or
# the vias go missing with only a warning.
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
macro_gds = [m for m in globals().get("macros", "").split(",") if m]
lefdef.lef_files += [os.path.splitext(m)[0] + ".lef" for m in macro_gds]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"def2gds: no cell {top} in {def_path}")

cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
library_cells = set()
for gds in cell_gds:
    library = pya.Layout()
    library.read(gds)
    library_cells.update(cell.name for cell in library.each_cell())

# Empty the LEF views of the library cells so that their GDS fills them. Vias and the top stay.
for cell in layout.each_cell():
    if cell.name in library_cells:
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# Hardened blocks: their own GDS replaces the LEF view. copy_tree brings the block's cells in under
# new names where they clash, so a via of the block never takes the geometry of a top via.
for path in macro_gds:
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"def2gds: the DEF holds no cell {source.name} for {path}")
    target.clear()
    target.copy_tree(source)

missing = [layout.cell(index).name for index in top_cell.each_child_cell()
           if layout.cell(index).is_empty()]
if missing:
    sys.exit("def2gds: cells without layout: " + " ".join(sorted(missing)))

save = pya.SaveLayoutOptions()
save.select_cell(top_cell.cell_index())
layout.write(out, save)
print(f"def2gds: {top} -> {out}, {len(list(top_cell.each_child_cell()))} child cells")
