# Draws a routed level from its DEF, with the clock tree picked out, to PNG
import struct
import sys
import zlib

import pya

CELLS = pya.LayerInfo(1000, 0, "cells")
MACROS = pya.LayerInfo(1001, 0, "macros")
DIE = pya.LayerInfo(1002, 0, "die")
TRUNK = pya.LayerInfo(1003, 0, "trunk")
OWN_CLOCK = (1100, 1200)
BLOCK_CLOCK = (1300, 1400)
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STRAP_DATATYPE = 40


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def read_tree(path):
    tree = {"die": None, "macros": set(), "fill": set(), "nets": {}, "cells": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "die":
                tree["die"] = pya.Box(*(int(value) for value in fields[1:5]))
            elif fields[0] == "macro":
                tree["macros"].add(fields[1])
            elif fields[0] == "fill":
                tree["fill"].add(fields[1])
            elif fields[0] == "net":
                tree["nets"][fields[2].replace("\\", "")] = (int(fields[1]), set(fields[3:]))
            elif fields[0] == "cell":
                box = pya.Box(*(int(value) for value in fields[4:8]))
                tree["cells"].append((int(fields[1]), box))
    if tree["die"] is None or not tree["cells"]:
        fail(f"{path} has no die area or no clock tree cells")
    return tree


def load(def_path, lef_paths):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_net_names = True
    config.net_property_name = "net"
    config.special_routing_suffix = ".STRAP"
    config.special_routing_datatype = STRAP_DATATYPE
    layout = pya.Layout()
    layout.read(def_path, options)
    return layout


def existing(layout, names):
    infos = []
    for name in names:
        index = layout.find_layer(pya.LayerInfo(name))
        if index is not None:
            infos.append(layout.get_info(index))
    return infos


# Moves every picture object onto a layer of its own: cell outlines without
# fill, macro outlines, and the clock tree's wires and cells by level. At
# the top, the wires that lead to the partitions' clock pins form the trunk.
def prepare(layout, tree, clock_base, trunk_to=None):
    top = layout.top_cell()
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    if outline is None:
        fail("the DEF reader gave no cell outlines")
    macros = layout.layer(MACROS)
    for cell in layout.each_cell():
        if cell.name in tree["fill"]:
            cell.clear(outline)
        elif cell.name in tree["macros"]:
            cell.move(outline, macros)
    layout.move_layer(outline, layout.layer(CELLS))
    top.shapes(layout.layer(DIE)).insert(tree["die"])

    # Leave out the sub-micron Metal5 patches under the TopMetal1 straps.
    # They only land vias and would draw as ladders.
    for info in existing(layout, ["Metal5.STRAP"]):
        shapes = top.shapes(layout.layer(info))
        patches = [shape for shape in shapes.each() if min(shape.bbox().width(), shape.bbox().height()) < 1000]
        for shape in patches:
            shapes.erase(shape)

    wire_base, cell_base = clock_base
    net_of_property = {}
    found = set()
    for info in existing(layout, ROUTING):
        for shape in top.shapes(layout.layer(info)).each():
            property_id = shape.prop_id
            if property_id == 0:
                continue
            if property_id not in net_of_property:
                values = dict(layout.properties(property_id))
                net_of_property[property_id] = str(values.get("net", "")).replace("\\", "")
            net = net_of_property[property_id]
            if net not in tree["nets"]:
                continue
            found.add(net)
            level, reached = tree["nets"][net]
            if trunk_to in reached:
                top.shapes(layout.layer(TRUNK)).insert(shape)
            else:
                top.shapes(layout.layer(pya.LayerInfo(wire_base + level, 0))).insert(shape)
    if not found:
        fail("no wire of a clock net was found in the DEF")
    print(f"layout_picture: {layout.top_cell().name}: wires of {len(found)} of "
          f"{len(tree['nets'])} clock nets, {len(tree['cells'])} tree cells")

    for level, box in tree["cells"]:
        top.shapes(layout.layer(pya.LayerInfo(cell_base + level, 0))).insert(box)
    return max(level for level, box in tree["cells"])


# The top holds each partition as its abstract. That cell gets the
# partition's own picture instead, clock tree included.
def insert_block(layout, block):
    target = layout.cell(block.top_cell().name)
    if target is None:
        fail(f"no instance of {block.top_cell().name} in the top")
    target.clear()
    target.copy_tree(block.top_cell())


def add_layer(view, info, fill, frame=None, dither=0, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def level_colour(level, deepest):
    stops = [(0.0, (60, 90, 255)), (0.35, (0, 220, 230)), (0.6, (80, 230, 60)),
             (0.8, (255, 210, 0)), (1.0, (255, 40, 40))]
    ratio = level / max(deepest, 1)
    for (start, first), (end, second) in zip(stops, stops[1:]):
        if ratio <= end:
            part = (ratio - start) / (end - start)
            red, green, blue = (int(a + (b - a) * part) for a, b in zip(first, second))
            return (red << 16) | (green << 8) | blue
    return 0xff2828


# Later layers draw over earlier ones. The TopMetal straps are drawn as
# outlines, because TopMetal1 covers most of a partition. At the top, the
# partitions' clock wires are dimmed so that the top's own tree stands out.
def style_layout(view, layout, deepest):
    add_layer(view, CELLS, 0x474f5a)
    for info in existing(layout, ROUTING):
        add_layer(view, info, 0x56606c)
    add_layer(view, MACROS, 0x1f3d6b)
    for info in existing(layout, ["Metal5.STRAP"]):
        add_layer(view, info, 0xd07a38)
    for info in existing(layout, ["TopMetal1.STRAP"]):
        add_layer(view, info, 0x2f9187, dither=1)
    for info in existing(layout, ["TopMetal2.STRAP"]):
        add_layer(view, info, 0x5a4f8f, dither=1)
    add_layer(view, MACROS, 0x8ab8ff, dither=1, width=2)
    for level in range(deepest + 1):
        add_layer(view, pya.LayerInfo(BLOCK_CLOCK[0] + level, 0), 0x7a6a38)
    for level in range(deepest + 1):
        add_layer(view, pya.LayerInfo(BLOCK_CLOCK[1] + level, 0), 0xb03c78)
    for level in range(deepest + 1):
        add_layer(view, pya.LayerInfo(OWN_CLOCK[0] + level, 0), 0xffd84d)
    add_layer(view, TRUNK, 0xfff6b0, width=3)
    for level in range(deepest + 1):
        add_layer(view, pya.LayerInfo(OWN_CLOCK[1] + level, 0), 0xff3399)
    add_layer(view, DIE, 0x000000, frame=0xd0d0d0, dither=1)


def style_clock(view, layout, deepest):
    add_layer(view, CELLS, 0x4a4a4a)
    add_layer(view, MACROS, 0x2a2a2a, frame=0x9a9a9a)
    for level in range(deepest + 1):
        add_layer(view, pya.LayerInfo(OWN_CLOCK[0] + level, 0), level_colour(level, deepest))
    for level in range(deepest + 1):
        add_layer(view, pya.LayerInfo(OWN_CLOCK[1] + level, 0), level_colour(level, deepest), width=2)
    add_layer(view, DIE, 0x000000, frame=0xd0d0d0, dither=1)


# KLayout writes true colour. With few colours, as without oversampling, an
# indexed PNG is about half the size. Above 256 colours KLayout's own writer
# is used.
def write_png(path, pixels):
    width = pixels.width()
    height = pixels.height()
    palette = {}
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            colour = pixels.pixel(x, y) & 0xffffff
            index = palette.get(colour)
            if index is None:
                if len(palette) == 256:
                    pixels.write_png(path)
                    return
                index = palette[colour] = len(palette)
            rows.append(index)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    entries = sorted(palette.items(), key=lambda item: item[1])
    table = b"".join(struct.pack(">I", colour)[1:] for colour, index in entries)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", table))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))


# Small images are oversampled, so that outlines and thin wires blend into
# the cells. Large ones are not, which keeps them small.
def render(layout, deepest, style, images):
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#101418")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    if style == "clock":
        style_clock(view, layout, deepest)
    else:
        style_layout(view, layout, deepest)
    view.max_hier()
    box = layout.top_cell().dbbox()
    margin = 0.01 * box.width()
    target = box.enlarged(margin, margin)
    for item in images.split():
        width, path = item.split(":", 1)
        width = int(width)
        height = int(round(width * target.height() / target.width()))
        oversampling = 2 if width < 1000 else 1
        write_png(path, view.get_pixels_with_options(width, height, 0, oversampling, 0, target))
        print(f"layout_picture: wrote {path} ({width} x {height})")


tree = read_tree(argument("clock"))
lefs = argument("lefs").split()
layout = load(argument("def"), lefs)
block = None
if "block_def" in globals():
    block = load(argument("block_def"), lefs)
    block_deepest = prepare(block, read_tree(argument("block_clock")), BLOCK_CLOCK)
deepest = prepare(layout, tree, OWN_CLOCK, block.top_cell().name if block else None)
if block:
    deepest = max(deepest, block_deepest)
    insert_block(layout, block)
render(layout, deepest, argument("style", "layout"), argument("images"))
