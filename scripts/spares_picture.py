import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--prefix", default="spare_")
arguments = parser.parse_args()

# CLUSTERS
# Each cluster's box holds its spares and ties, from the DEF's placed
# components (spare_CLUSTER_N and spare_tie_CLUSTER_N).
component = re.compile(r"^\s*- (\S+) (\S+) .*\bPLACED \( (-?\d+) (-?\d+) \)")
name_of_cluster = re.compile("^" + re.escape(arguments.prefix) + r"(?:tie_)?(.+)_\d+$")
units = 1000
clusters = {}
with open(arguments.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = component.match(line)
        if not found:
            continue
        cluster = name_of_cluster.match(found.group(1))
        if not cluster:
            continue
        x = int(found.group(3)) / units
        y = int(found.group(4)) / units
        box = clusters.setdefault(cluster.group(1), [x, y, x, y])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x)
        box[3] = max(box[3], y)
if not clusters:
    sys.exit(f"no spare clusters in {arguments.def_file}")

# PICTURE
# The layout as drawn, with a frame round each cluster on a layer of its own.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker = layout.layer(db.LayerInfo(1000, 0, "spare clusters"))
margin = 0.5
for x0, y0, x1, y1 in clusters.values():
    top.shapes(marker).insert(db.DBox(x0 - margin, y0 - margin, x1 + margin + 1.4, y1 + margin + 0.27))
view.add_missing_layers()

# Only the routing layers M2 to M7 are shown under the frames (kit layer
# numbers 20, 30, 40, 50, 60 and 70), so that the wells and cells do not
# cover them.
shown = {20, 30, 40, 50, 60, 70}
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current()
    node.visible = node.source_layer in shown
    nodes.next()
properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.frame_color = 0xFFFFFF
properties.fill_color = 0xFFFFFF
properties.dither_pattern = 0
properties.width = 3
view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(arguments.png, 1200, 620)
print(f"{len(clusters)} clusters drawn on {arguments.png}")
