import re

import pya

colors = {
    "die": 0x000000,
    "core": 0x808080,
    "macro": 0x3060c0,
    "halo": 0xa0b0d0,
    "region": 0x000000,
    "cell": 0xb0b0b0,
    "tap": 0x505050,
    "map": 0x202020,
    "spine": 0xf0a0a0,
    "setup": 0xf0a020,
    "output": 0x9060c0,
    "ingress": 0x30a030,
    "buffer": 0x804080,
}
lane_colors = [0x000080, 0x1f77b4, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
overflow_colors = [0xffd000, 0xff8000, 0xff0000]
outlines = {"die", "core", "region", "halo"}


def read_shapes(path):
    shapes = []
    with open(path) as data:
        for line in data:
            kind, x1, y1, x2, y2 = line.split()[:5]
            shapes.append((kind, float(x1), float(y1), float(x2), float(y2)))
    return shapes


def read_overflow(path):
    cells = []
    overflow = 0
    with open(path) as report:
        for line in report:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                x1, y1, x2, y2 = (float(value) for value in found.groups())
                cells.append((overflow, x1, y1, x2, y2))
    return cells


def color_of(kind):
    if kind.startswith("lane"):
        return lane_colors[int(kind[4:]) % len(lane_colors)]
    if kind.startswith("overflow"):
        return overflow_colors[min(int(kind[8:]), len(overflow_colors)) - 1]
    return colors[kind]


def draw(shapes, legend, path):
    view = pya.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("voxelizer")
    view.select_cell(top.cell_index(), index)
    layers = {}
    order = []
    for kind, x1, y1, x2, y2 in shapes:
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            order.append(kind)
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))
    die = [shape for shape in shapes if shape[0] == "die"][0]
    height = die[4] - die[2]
    text_layer = layout.layer(1000, 0, "text")
    for row, kind in enumerate(legend):
        y = die[4] - (row + 1) * height / 24
        box = pya.DBox(die[3] + 4, y, die[3] + 8, y + height / 40)
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            order.append(kind)
        top.shapes(layers[kind]).insert(box)
        top.shapes(text_layer).insert(pya.DText(kind, die[3] + 10, y))
    view.add_missing_layers()
    kinds = {layout.get_info(index).layer: kind for kind, index in layers.items()}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = kinds.get(properties.source_layer, "text")
        if name == "text":
            properties.frame_color = 0x000000
        else:
            properties.fill_color = color_of(name)
            properties.frame_color = color_of(name)
            properties.dither_pattern = 1 if name in outlines else 0
            properties.width = 2 if name in outlines else 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", str(height / 40))
    view.max_hier()
    view.zoom_box(pya.DBox(die[1] - 2, die[2] - 2, die[3] + 60, die[4] + 2))
    view.save_image(path, 1600, int(1600 * (height + 4) / (die[3] - die[1] + 62)))


shapes = read_shapes(input_file)
legend = sorted({shape[0] for shape in shapes if shape[0] not in outlines and shape[0] != "tap"})
draw(shapes, legend, placement_image)

frame = {"die", "core", "macro", "halo"}
background = [shape for shape in shapes if shape[0] in frame]
background += [("cell",) + shape[1:] for shape in shapes if shape[0] not in frame and shape[0] != "region"]
congested = [("overflow%d" % min(value, 3), x1, y1, x2, y2) for value, x1, y1, x2, y2 in read_overflow(congestion_file)]
draw(background + congested, ["macro", "cell", "overflow1", "overflow2", "overflow3"], congestion_image)
