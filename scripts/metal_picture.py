# picture of a metal-only change for runs/: the touched nets' wiring before (red outlines) and after
# (filled, one colour a layer) over the cells of a window, drawn by KLayout from the platform's LEFs
# usage: klayout -zz -r scripts/metal_picture.py -rd before=DEF -rd after=DEF -rd nets=FILE
#        -rd png=PNG -rd window=X0,Y0,X1,Y1 [-rd mark=INST,INST] [-rd size=PIXELS]
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]

nets = {line.strip().replace("\\", "") for line in open(globals()["nets"]) if line.strip()}
if not nets:
    raise RuntimeError("no net to draw")
x0, y0, x1, y1 = (float(value) for value in globals()["window"].split(","))
size = int(globals().get("size", 800))
marks = [name.replace("\\", "") for name in globals().get("mark", "").split(",") if name]
LAYERS = [("M1", 0x9e9e9e), ("M2", 0x2e86c1), ("M3", 0x28b463), ("M4", 0xaf7ac5), ("M5", 0xdc7633)]
VIAS = ["V1", "V2", "V3", "V4"]


def read(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.net_property_name = "net"
    config.instance_property_name = "name"
    config.macro_resolution_mode = 1
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def net_shapes(layout, names):
    """Rectangles of the named nets by layer name (wires and via cuts), in um."""
    found = {}
    top = layout.top_cell()
    for index in layout.layer_indexes():
        layer = layout.get_info(index).name
        if layer not in dict(LAYERS) and layer not in VIAS:
            continue
        for shape in top.shapes(index).each():
            if str(shape.property("net")).replace("\\", "") in names:
                found.setdefault(layer, []).append(shape.dbbox())
    return found


before = read(globals()["before"])
after = read(globals()["after"])
old = net_shapes(before, nets)
new = net_shapes(after, nets)
if not new:
    raise RuntimeError("the after DEF has no wiring of the named nets")

picture = pya.Layout()
picture.dbu = after.dbu
canvas = picture.create_cell("picture")
styles = []


def add_layer(colour, frame=None, pattern=0):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, colour, colour if frame is None else frame, pattern))
    return index


window = pya.DBox(x0, y0, x1, y1)
cells = add_layer(0xf7f7f7, 0xdddddd)
marked = add_layer(0xf5b041, 0xb9770e)
found_marks = set()
top = after.top_cell()
for instance in top.each_inst():
    box = instance.dbbox()
    if not box.overlaps(window):
        continue
    name = str(instance.property("name")).replace("\\", "")
    if name in marks:
        canvas.shapes(marked).insert(box)
        found_marks.add(name)
    else:
        canvas.shapes(cells).insert(box)
if set(marks) - found_marks:
    raise RuntimeError(f"not found in the window: {sorted(set(marks) - found_marks)}")
for name, colour in LAYERS:
    layer = add_layer(colour, colour, pattern=0)
    for box in new.get(name, []):
        canvas.shapes(layer).insert(box)
cuts = add_layer(0x000000, 0x000000)
for name in VIAS:
    for box in new.get(name, []):
        canvas.shapes(cuts).insert(box)
removed = add_layer(0xffffff, 0xe6194b, pattern=1)
for name, _ in LAYERS:
    for box in old.get(name, []):
        canvas.shapes(removed).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, colour, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if frame == 0xe6194b else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
view.save_image(globals()["png"], size, size)
print(f"metal_picture: {sum(len(v) for v in old.values())} shapes before, "
      f"{sum(len(v) for v in new.values())} after, {len(found_marks)} cells marked")
