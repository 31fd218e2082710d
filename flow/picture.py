# Routed layout picture

import glob
import os
import re
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

layout_def = os.environ["LAYOUT_DEF"]
picture = os.environ["LAYOUT_PICTURE"]
kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
threads = os.environ.get("NUM_CORES", "2")
os.environ["MAGICK_THREAD_LIMIT"] = threads

# Read signal wires and cell outlines only
# Supply nets, vias and pins are left out because at this scale they cover
# the whole die.
config = db.LEFDEFReaderConfiguration()
config.lef_files = ([kit + "/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(kit + "/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [kit + "/fakeram7_256x256.lef", kit + "/fakeram7_2048x39.lef"])
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.net_property_name = "net"
config.instance_property_name = "instance"
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
die = top.bbox()
die_size = f"{die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um"
print(f"picture: read {layout_def}, die {die_size}")

# Find the read buses in the DEF
# A read bus net joins a bank's rd_out pin to its read register.
bank_pin = re.compile(r"u_window\.g_bank\\\[\d+\\\]\.u_bank\.u_macro rd_out\[")
read_nets = set()
with open(layout_def) as text:
    in_nets = False
    net = None
    for line in text:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            net = line.split()[1].replace("\\", "")
        if net and bank_pin.search(line):
            read_nets.add(net)
        if "+ ROUTED" in line or line.rstrip().endswith(";"):
            net = None
print(f"picture: {len(read_nets)} read bus nets")
if not read_nets:
    raise SystemExit(f"picture: no bank read bus found in {layout_def}")

# Copy the read bus wires to a layer of their own
wire_colors = {"M1": "#a0a0a0", "M2": "#3b7dff", "M3": "#3ec43e", "M4": "#ff9933",
               "M5": "#d05cff", "M6": "#22d3d3", "M7": "#ffe14d", "M8": "#ff7fbf",
               "M9": "#ffffff"}
wire_index = {}
for name in wire_colors:
    index = layout.find_layer(db.LayerInfo(name))
    if index is not None and not top.shapes(index).is_empty():
        wire_index[name] = index
read_bus = layout.layer(db.LayerInfo(200, 0, "READ_BUS"))
for index in wire_index.values():
    for shape in top.shapes(index).each():
        if shape.property("net") in read_nets:
            top.shapes(read_bus).insert(shape)
print(f"picture: {top.shapes(read_bus).size()} read bus wires")

# Merge the logic cells into one shape
# Fill, decap and tap cells cover all empty rows, so they are left out to
# show where the logic sits.
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
macros = []
cells = db.Region()
skip = re.compile(r"^(FILLER|DECAP|TAPCELL)")
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        macros.append((instance.property("instance"), instance.bbox(outline)))
    elif not skip.match(name):
        cells.insert(instance.bbox(outline))
cells.merge()

# Close the narrow gaps between cells to keep the outline smooth
closing = int(1.0 / layout.dbu)
cells = cells.sized(closing).sized(-closing)
logic = layout.layer(db.LayerInfo(201, 0, "LOGIC"))
top.shapes(logic).insert(cells)
print(f"picture: {len(macros)} macros")
if not macros:
    raise SystemExit(f"picture: no macro found in {layout_def}")

# Drop the instances, whose outlines are now in the logic shape
top.clear_insts()


# Render each layer as a white coverage mask
# The wires are drawn at three times the picture size and oversampled, then
# scaled down, so the grey level follows the share of each pixel that
# carries metal. A plain rendering would paint every pixel touched by a
# wire and saturate the whole core.
size = 900
margin = int(3.0 / layout.dbu)
frame = die.enlarged(margin, margin).to_dtype(layout.dbu)
work_folder = tempfile.TemporaryDirectory(prefix="picture.")
work = work_folder.name
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("drawing-workers", threads)
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()


def render(index, name, scale, hollow=False):
    view.clear_layers()
    style = lay.LayerProperties()
    style.source_layer_index = index
    style.source_cellview = 0
    style.frame_color = 0xffffff
    style.fill_color = 0xffffff
    style.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), style)
    path = f"{work}/{name}.png"
    view.save_image_with_options(path, size * scale, size * scale, 1, 3, 1, frame, False)
    if scale > 1:
        subprocess.run(["magick", path, "-colorspace", "Gray", "-scale", f"{size}x{size}", path], check=True)
    return path


masks = {}
for name, index in wire_index.items():
    masks[name] = render(index, name, 3)
masks["read_bus"] = render(read_bus, "read_bus", 3)
masks["logic"] = render(logic, "logic", 1)
masks["logic_edge"] = render(logic, "logic_edge", 1, hollow=True)


# Map layout points to picture pixels
def pixel(x, y):
    return (round((x * layout.dbu - frame.left) / frame.width() * size),
            round((frame.top - y * layout.dbu) / frame.height() * size))


def role(instance_name):
    bank = re.search(r"g_bank\[(\d+)\]", instance_name)
    if bank:
        return "bank " + bank.group(1)
    if instance_name.startswith("u_hash"):
        return "hash\ntable"
    if instance_name.startswith("u_source"):
        return "source\nbuffer"
    return instance_name


def overlay(mask, color, gain=1.0, opacity=1.0):
    return ["(", "-size", f"{size}x{size}", f"xc:{color}",
            "(", mask, "-colorspace", "Gray", "-evaluate", "Multiply", str(gain), "-clamp",
            "-evaluate", "Multiply", str(opacity), ")",
            "-alpha", "off", "-compose", "CopyOpacity", "-composite", ")",
            "-compose", "Over", "-composite"]


# Draw the dense lower layers fainter, so the upper ones stay visible
wire_opacity = {"M1": 0.3, "M2": 0.35, "M3": 0.35, "M4": 0.45, "M5": 0.5, "M6": 0.5,
                "M7": 0.55, "M8": 0.55, "M9": 0.55}
logic_color = "#404040"
edge_color = "#c0c0c0"
macro_color = "#24243a"
read_color = "#ff2020"
wire_gain = 1.3

# Stack the layers bottom up
command = ["magick", "-size", f"{size}x{size}", "xc:black"]
command += overlay(masks["logic"], logic_color)
command += ["-fill", macro_color, "-stroke", "none"]
for name, box in macros:
    left, top_y = pixel(box.left, box.top)
    right, bottom = pixel(box.right, box.bottom)
    command += ["-draw", f"rectangle {left},{top_y} {right},{bottom}"]
for name in wire_index:
    command += overlay(masks[name], wire_colors[name], wire_gain, wire_opacity[name])
command += overlay(masks["logic_edge"], edge_color, 1.0, 0.8)
command += overlay(masks["read_bus"], read_color, 3.0)

# Outline and name the macros
command += ["-fill", "none", "-stroke", "white", "-strokewidth", "2"]
for name, box in macros:
    left, top_y = pixel(box.left, box.top)
    right, bottom = pixel(box.right, box.bottom)
    command += ["-draw", f"rectangle {left},{top_y} {right},{bottom}"]
die_left, die_top = pixel(die.left, die.top)
die_right, die_bottom = pixel(die.right, die.bottom)
command += ["-stroke", "#a0a0a0", "-strokewidth", "1",
            "-draw", f"rectangle {die_left},{die_top} {die_right},{die_bottom}"]
command += ["-font", "DejaVu-Sans-Bold", "-pointsize", "17", "-gravity", "Center"]
for name, box in macros:
    x, y = pixel(box.center().x, box.center().y)
    offset = f"{x - size // 2:+d}{y - size // 2:+d}"
    command += ["-stroke", "black", "-strokewidth", "4", "-fill", "black",
                "-annotate", offset, role(name),
                "-stroke", "none", "-fill", "white", "-annotate", offset, role(name)]

# Add the legend on the right
legend = [(wire_colors[name], name + (" horizontal" if int(name[1]) % 2 == 0 else " vertical"))
          for name in wire_index]
legend += [(read_color, "bank read bus"), (logic_color, "logic cells"), (macro_color, "SRAM macro")]
command += ["(", "-size", f"230x{size}", "xc:black", "-gravity", "NorthWest",
            "-font", "DejaVu-Sans", "-pointsize", "16"]
for row, (color, caption) in enumerate(legend):
    y = 20 + row * 30
    command += ["-fill", color, "-stroke", "#a0a0a0", "-strokewidth", "1",
                "-draw", f"rectangle 14,{y} 34,{y + 20}",
                "-stroke", "none", "-fill", "white", "-annotate", f"+44+{y}", caption]
y = 20 + len(legend) * 30 + 10
command += ["-fill", "#a0a0a0", "-pointsize", "13",
            "-annotate", f"+14+{y}", f"Die {die_size}.\nSupply nets and vias\nare not drawn.", ")",
            "+append"]

# Reduce the colors
# The blending makes some 100,000 shades. 256 colors keep the layer hues
# apart and the file under 400 kB.
command += ["-dither", "None", "-colors", "256", "-strip",
            "-define", "png:exclude-chunks=date,time", "PNG8:" + picture]
subprocess.run(command, check=True)
picture_bytes = os.path.getsize(picture)
print(f"picture: {picture}, {size + 230} x {size} px, {picture_bytes} bytes")
if picture_bytes > 400000:
    raise SystemExit(f"picture: {picture} is over 400000 bytes")
