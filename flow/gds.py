import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a hardened block's")
parser.add_argument("--gds", action="append", default=[], help="extra GDS, such as a hardened block's")
parser.add_argument("--blackbox", action="append", default=[], help="macro that has no layout of its own")
args = parser.parse_args()

# TECHNOLOGY
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
# Relative paths would be taken from the DEF's folder.
lefs += [os.path.join(platform, "lef/fakeregfile_64x64.lef")] + [os.path.abspath(path) for path in args.lef]
config.lef_files = lefs
config.read_lef_with_def = False
cell_gds = sorted(glob.glob(os.path.join(platform, "gds/asap7sc7p5t_28_*_220121a.gds")))
config.macro_layout_files = cell_gds + [os.path.abspath(path) for path in args.gds]

# MERGE
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("gds: no cell %s in %s" % (args.top, args.def_file))

# Every cell below the top must come from a layout file, except the named black boxes.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in args.blackbox:
        empty.append(cell.name)
if empty:
    sys.exit("gds: cells without a layout: " + ", ".join(sorted(empty)[:20]))

# A hardened block read from its own GDS holds cells; one left as its LEF abstract holds only pin shapes.
for path in args.gds:
    block = db.Layout()
    block.read(path)
    for block_top in block.top_cells():
        merged = layout.cell(block_top.name)
        if merged is not None and merged.child_cells() == 0:
            sys.exit("gds: %s was taken from its abstract, not from %s" % (block_top.name, path))

# No time stamps, so the same layout always streams to the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print("gds: wrote %s with %d cells" % (args.out, len(list(top.called_cells())) + 1))
