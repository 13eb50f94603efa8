import re
import sys

import klayout.db as db

# merge_gds.py TECHNOLOGY.lyt LAYER.map DEF OUT.gds TOP EMPTY_ALLOWED --lef LEF... --gds GDS...
technology_file, map_file, def_file, out_file, top_name, empty_allowed = sys.argv[1:7]
rest = sys.argv[7:]
lef_files = rest[rest.index("--lef") + 1:rest.index("--gds")]
gds_files = rest[rest.index("--gds") + 1:]

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config

# Every path is given in full, because the technology file would look for LEFs beside the DEF and
# drop the vias without an error.
config.lef_files = lef_files
config.map_file = map_file
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2  # cells come from the GDS files, never from LEF shapes

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# A cell that no GDS file holds would leave a hole in the layout. The SRAMs' bit-cell kit has a few
# empty cells of its own.
cells = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in cells if cell.is_empty() and not re.fullmatch(empty_allowed, cell.name))
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

layout.write(out_file)
print(f"wrote {out_file}: {len(cells)} cells below {top_name}")
