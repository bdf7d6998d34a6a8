# The routed GDS with a box drawn around each spare cluster and each revision tie pair, on a
# marker layer of its own, drawn by KLayout's layout view.
import re
import pya

MARKER = (1000, 0)
MARGIN = 12.0

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# cell sizes from the LEF, places from the DEF
sizes = {}
name = None
for line in open(cell_lef):
    fields = line.split()
    if len(fields) >= 2 and fields[0] == "MACRO":
        name = fields[1]
    elif name and len(fields) >= 4 and fields[0] == "SIZE":
        sizes[name] = (float(fields[1]), float(fields[3]))
groups = {}
units = 1000
for line in open(design_def):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    match = re.match(r"^\s*- (spare_\S+|u_csr\.g_metal_revision\S+u_cell) (\S+) \+ \w+ \( (\d+) (\d+) \)", line)
    if not match:
        continue
    instance, master, x, y = match.groups()
    cluster = re.match(r"spare_(c\d+r\d+)_", instance)
    revision = re.search(r"revision\\?\[?_?(\d+)", instance)
    key = cluster.group(1) if cluster else f"revision {revision.group(1)}"
    width, height = sizes[master]
    box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    groups[key] = groups[key] + box if key in groups else box
if not any(key.startswith("c") for key in groups):
    raise RuntimeError(f"spares image: no spare cells in {design_def}")

marker = layout.layer(*MARKER)
for key, box in groups.items():
    top.shapes(marker).insert(box.enlarged(MARGIN, MARGIN))
print(f"spares image: {sum(key.startswith('c') for key in groups)} clusters and "
      f"{sum(key.startswith('revision') for key in groups)} revision ties marked")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.load_layer_props(lyp)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    shown = properties.source_layer in (10, 30, 50, 67) and properties.source_datatype == 0
    properties.visible = shown
    view.set_layer_properties(iterator, properties)
    iterator.next()
spare_layer = pya.LayerProperties()
spare_layer.source = f"{MARKER[0]}/{MARKER[1]}"
spare_layer.fill_color = 0xff0000
spare_layer.frame_color = 0xff0000
spare_layer.dither_pattern = 0
spare_layer.width = 3
view.insert_layer(view.end_layers(), spare_layer)
view.zoom_fit()
view.save_image(out, int(width_px), int(int(width_px) * top.dbbox().height() / top.dbbox().width()))
