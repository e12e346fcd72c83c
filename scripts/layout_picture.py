# picture of a placed or routed DEF for runs/, drawn by KLayout from the platform's LEFs
# usage: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd mode=readme] [-rd size=PIXELS]
#        [-rd window=X0,Y0,X1,Y1] (full mode: only that box, in um)
import glob
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lefs = [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]
lefs += macro_lefs

def_path = globals()["def"]
png_path = globals()["png"]
mode = globals().get("mode", "full")
size = int(globals().get("size", 900 if mode == "full" else 800))
window = globals().get("window")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False


def full_picture():
    view = pya.LayoutView()
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    if window:
        x0, y0, x1, y1 = (float(value) for value in window.split(","))
        view.zoom_box(pya.DBox(x0, y0, x1, y1))
    else:
        view.zoom_fit()
    view.save_image(png_path, size, size)


# units of the macros by the first level of their instance names
MACRO_UNITS = {"u_ctx_table": "context table", "u_cpl_merge": "coalescing slots", "u_order_queue": "ordering queues"}
MACRO_COLOURS = [0x7fa7d9, 0xf0b27a, 0x8fd19e, 0xc39bd3]

# interfaces by port name
INTERFACES = [
    (r"fab_cpl_", "fabric completions", 0xc0392b),
    (r"fab_req_", "fabric requests", 0x8e44ad),
    (r"xlat_req_", "translation unit requests", 0xb9770e),
    (r"host_cpl_", "host completions", 0x138d75),
    (r"(ring_|clk_ring$)", "register ring", 0x1f618d),
    (r"(clk_a|clk_b|clk_scan|core_rst_n|rate_sel)$", "core clocks and straps", 0x000000),
    (r"scan_", "scan", 0x616a6b),
]


def interface_of(name):
    for pattern, interface, colour in INTERFACES:
        if re.match(pattern, name):
            return interface, colour
    raise RuntimeError(f"port {name} belongs to no interface")


def readme_picture():
    config = options.lefdef_config
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = True
    config.produce_labels = True
    config.produce_placement_blockages = True
    config.instance_property_name = "name"
    # the kit's LEF macros name a FOREIGN cell, which would otherwise stay an empty ghost cell
    config.macro_resolution_mode = 1
    source = pya.Layout()
    source.read(def_path, options)
    top = source.top_cell()
    dbu = source.dbu

    def layer_shapes(name):
        indexes = [index for index in source.layer_indexes() if source.get_info(index).name == name]
        return [shape for index in indexes for shape in top.shapes(index).each()]

    # die and notch
    outline = layer_shapes("OUTLINE")
    if len(outline) != 1:
        raise RuntimeError(f"{def_path}: expected one die outline, found {len(outline)}")
    die = outline[0].bbox()
    notches = [shape.bbox() for shape in layer_shapes("PLACEMENT_BLK")
               if shape.bbox().right == die.right and shape.bbox().top == die.top]
    if len(notches) != 1:
        raise RuntimeError(f"{def_path}: expected one placement blockage at the northeast corner, found {len(notches)}")
    notch = notches[0]

    # standard cells and macros
    macro_masters = set()
    for path in macro_lefs:
        with open(path) as file:
            macro_masters |= set(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))
    cells = pya.Region()
    macros = {}
    spares = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA"):
            continue
        spare = re.match(r"spare_(\d+)_", str(instance.property("name")))
        if spare:
            spares.setdefault(int(spare.group(1)), []).append(instance.bbox())
        if master in macro_masters:
            unit = str(instance.property("name")).split(".")[0]
            macros.setdefault(unit, []).append(instance.bbox())
        else:
            cells.insert(instance.bbox())
    cells.merge()
    if not macros:
        raise RuntimeError(f"{def_path}: no macros")

    # pins by their labels
    pins = []
    for layer in ("M4.LABEL", "M5.LABEL"):
        for shape in layer_shapes(layer):
            if shape.is_text():
                pins.append((shape.text.string, shape.text.x, shape.text.y))
    if not pins:
        raise RuntimeError(f"{def_path}: no pin labels")

    picture = pya.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("picture")
    styles = []

    def add_layer(colour, frame=None, pattern=0):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, colour, colour if frame is None else frame, pattern))
        return index

    def um(value):
        return int(round(value / dbu))

    text_size = um(3.2)

    def text_width(text, size=None):
        return pya.TextGenerator.default_generator().text(text, dbu, (size or text_size) * dbu).bbox().width()

    texts = pya.Region()

    def label(text, x, y, anchor="centre", rotate=False, size=None):
        region = pya.TextGenerator.default_generator().text(text, dbu, (size or text_size) * dbu)
        box = region.bbox()
        if rotate:
            region.transform(pya.Trans(pya.Trans.R90))
            box = region.bbox()
        dx = {"centre": x - box.center().x, "left": x - box.left, "right": x - box.right}[anchor]
        dy = y - box.center().y
        texts.insert(region.moved(dx, dy))

    # drawing order is bottom up
    cell_layer = add_layer(0xe8e8e8, 0xe8e8e8)
    wire_layers = {name: add_layer(colour, colour) for name, colour in (("M2", 0xdedede), ("M3", 0xd9d9d9), ("M4", 0xd4d4d4))}
    notch_layer = add_layer(0xffffff, 0x808080, pattern=5)
    outline_layer = add_layer(0xffffff, 0x202020, pattern=1)

    canvas.shapes(cell_layer).insert(cells)
    for name, index in wire_layers.items():
        for shape in layer_shapes(name):
            canvas.shapes(index).insert(shape)
    canvas.shapes(notch_layer).insert(notch)
    outline_l = pya.Region(die) - pya.Region(notch)
    canvas.shapes(outline_layer).insert(outline_l)

    for number, unit in enumerate(sorted(macros)):
        colour = MACRO_COLOURS[number % len(MACRO_COLOURS)]
        layer = add_layer(colour, 0x303030)
        region = pya.Region()
        for box in macros[unit]:
            region.insert(box)
        canvas.shapes(layer).insert(region)
        group = region.bbox()
        name = MACRO_UNITS.get(unit, unit)
        label(name, group.center().x, group.center().y)

    # standard-cell area, named in the widest gap between the west arm's macros
    column = notch.left // 2
    spans = sorted((box.bottom, box.top) for boxes in macros.values() for box in boxes if box.left < notch.left)
    gaps = []
    for (bottom, top), (next_bottom, _) in zip(spans, spans[1:]):
        covered = max([top] + [span[1] for span in spans if span[0] <= bottom])
        if next_bottom > covered:
            gaps.append((next_bottom - covered, (next_bottom + covered) // 2))
    if gaps:
        label("standard cells", column, max(gaps)[1])

    # spare groups, each drawn 3 um across around its cells
    if spares:
        spare_layer = add_layer(0xb03a2e, 0x5b1a14)
        for boxes in spares.values():
            centre = pya.Region(boxes).bbox().center()
            canvas.shapes(spare_layer).insert(pya.Box(centre.x - um(1.5), centre.y - um(1.5), centre.x + um(1.5), centre.y + um(1.5)))
        canvas.shapes(spare_layer).insert(pya.Box(notch.left + um(8), notch.bottom + um(14), notch.left + um(11), notch.bottom + um(17)))
        label(f"spare group ({len(spares)})", notch.left + um(13), notch.bottom + um(15.5), anchor="left")

    label("notch", notch.center().x, notch.center().y + um(4), size=um(5))
    label("(translation unit)", notch.center().x, notch.center().y - um(4))

    # pins: one bar outside the L for each run of one interface along an edge
    def edge_of(x, y):
        distances = [("west", abs(x - die.left), y), ("south", abs(y - die.bottom), x)]
        if y <= notch.bottom:
            distances.append(("east", abs(die.right - x), y))
        if x <= notch.left:
            distances.append(("north", abs(die.top - y), x))
        if y >= notch.bottom:
            distances.append(("notch west", abs(notch.left - x), y))
        if x >= notch.left:
            distances.append(("notch south", abs(notch.bottom - y), x))
        edge, _, along = min(distances, key=lambda entry: entry[1])
        return edge, along

    edges = {}
    for name, x, y in pins:
        edge, along = edge_of(x, y)
        edges.setdefault(edge, []).append((along, name))
    bar = um(2.5)
    gap = um(0.8)
    interface_layers = {}
    for edge, entries in edges.items():
        entries.sort()
        runs = []
        for along, name in entries:
            interface, colour = interface_of(name)
            if runs and runs[-1][0] == interface:
                runs[-1][3] = along
            else:
                runs.append([interface, colour, along, along])
        for interface, colour, start, end in runs:
            # a label longer than its bar goes one row further out
            row = 0 if text_width(interface) < end - start else 1
            if interface not in interface_layers:
                interface_layers[interface] = add_layer(colour, colour)
            layer = interface_layers[interface]
            start, end = start - um(0.3), end + um(0.3)
            middle = (start + end) // 2
            if edge == "west":
                canvas.shapes(layer).insert(pya.Box(die.left - gap - bar, start, die.left - gap, end))
                label(interface, die.left - gap - bar - um(1.5 + 5 * row), middle, anchor="right", rotate=True)
            elif edge == "east":
                canvas.shapes(layer).insert(pya.Box(die.right + gap, start, die.right + gap + bar, end))
                label(interface, die.right + gap + bar + um(1.5 + 5 * row), middle, anchor="left", rotate=True)
            elif edge == "notch west":
                canvas.shapes(layer).insert(pya.Box(notch.left + gap, start, notch.left + gap + bar, end))
                label(interface, notch.left + gap + bar + um(1.5 + 5 * row), middle, anchor="left", rotate=True)
            elif edge == "south":
                canvas.shapes(layer).insert(pya.Box(start, die.bottom - gap - bar, end, die.bottom - gap))
                label(interface, middle, die.bottom - gap - bar - um(4 + 5 * row))
            elif edge == "north":
                canvas.shapes(layer).insert(pya.Box(start, die.top + gap, end, die.top + gap + bar))
                label(interface, middle, die.top + gap + bar + um(4 + 5 * row))
            elif edge == "notch south":
                canvas.shapes(layer).insert(pya.Box(start, notch.bottom + gap, end, notch.bottom + gap + bar))
                label(interface, end + um(2), notch.bottom + gap + bar // 2, anchor="left")

    # edge names
    large = um(4.5)
    label("west edge", die.left - um(22), die.center().y, rotate=True, size=large)
    label("south edge", die.center().x, die.bottom - um(22), size=large)
    label("east edge of the south arm", die.right + um(22), notch.bottom // 2, rotate=True, size=large)
    label("north edge", notch.left // 2, die.top + um(16), size=large)

    label(f"generated by scripts/layout_picture.py from {os.path.basename(def_path)}", die.left - um(26), die.bottom - um(28),
          anchor="left", size=um(2.4))
    canvas.shapes(add_layer(0x202020, 0x202020)).insert(texts)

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
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = um(30)
    view.zoom_box(pya.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin).to_dtype(dbu))
    view.save_image(png_path, size, size)


if mode == "readme":
    readme_picture()
elif mode == "full":
    full_picture()
else:
    raise RuntimeError(f"unknown mode {mode}")
