# Final GDS of the lre block, run by KLayout in batch mode (klayout -zz -r)
# with def_file, out_file, tech_file, lef_files, gds_files and empty_cells
# given by -rd.
import fnmatch
import sys

import pya

# The kit's layer map, with the LEF files named here, since the technology
# file names them relative to the folder of the DEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# The DEF's regions hold the OCC cells beside their clock pins in placement
# alone and have no mask layer.
config.produce_regions = False

# Standard cells take their layout from the kit's GDS, by their FOREIGN name
config.macro_resolution_mode = 0
config.macro_layout_files = gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every instantiated cell must have drawn geometry, except the macros that
# the kit ships without a layout. Those stay as empty cells of their own
# name, which sign-off reads as black boxes.
allowed_empty = empty_cells.split()
missing = []
kept_empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
        kept_empty.add(cell.name)
    else:
        missing.append(cell.name)
if missing:
    print("gds: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("gds: %s written, top cell %s, %d cells, empty macros: %s"
      % (out_file, top.name, len(list(top.called_cells())), " ".join(sorted(kept_empty))))
