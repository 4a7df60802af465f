import argparse
import re

import numpy
import klayout.db as db
import klayout.lay as lay

# unit groups, matched on the instance name's first level, or its second under u_traversal
UNITS = [
    ("ingress, descriptor queue", 0x2ca02c, ["u_ingress", "u_desc_queue"]),
    ("job setup", 0xff7f0e, ["u_job_setup"]),
    ("scheduler, slot ring", 0xd62728, ["u_traversal.u_scheduler", "u_slot_ring"]),
    ("loop datapath", 0x1f77b4, ["u_traversal.u_loop"]),
    ("test lanes", 0x9467bd, ["u_traversal.u_lanes"]),
    ("traversal, no sub-unit name", 0xd8c49a, ["u_traversal"]),
    ("leaf queue, egress", 0xe377c2, ["u_leaf_queue", "u_egress"]),
    ("registers, core reset", 0xbcbd22, ["u_config", "u_sync_core"]),
    ("pass-through, fabric reset", 0x17becf, ["u_map", "u_sync_fabric"]),
]
UNNAMED = ("buffers without a unit", 0x8c8c8c)
CLOCKS = {"clk_core": ("clk_core trunk, M5 to M7", 0x000000), "clk_fabric": ("clk_fabric trunk, M5 to M7", 0xc00000)}
MACRO_NAMES = [
    (r"^u_desc_queue\.", "descriptor\nqueue"),
    (r"u_job_table\.u_ram_lo\.", "job table\nlow"),
    (r"u_job_table\.u_ram_hi\.", "job table\nhigh"),
    (r"u_leaf_queue\.", "leaf\nqueue"),
    (r"u_frame_stack\.", "frame stack"),
]
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
TRUNK_LAYERS = {"M5", "M6", "M7"}
WIDTH = 640
# the viewer's font at the picture's resolution, in pixels
CHARACTER = (7.5, 12)


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(name)
    return sizes, blocks


def read_def(path):
    die = None
    dbu = 1000
    components = []
    connections = {}
    wires = {}
    section = None
    net = None
    statement = ""
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / dbu for value in numbers[:4]]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue

            # one component statement up to its semicolon
            if section == "components":
                statement += line
                if ";" not in line:
                    continue
                found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
                statement = ""
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
                continue

            # pins of every net and wires of the clock nets
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                connections[net] = []
            if net is None:
                continue
            routing = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW) (\S+)", stripped)
            if not routing:
                connections[net].extend((inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped))
                if "+ USE CLOCK" in stripped:
                    wires[net] = []
                continue
            if net not in wires or routing.group(1) not in TRUNK_LAYERS or "RECT" in stripped:
                continue
            points = []
            for x, y in point.findall(stripped):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu))
            for start, end in zip(points, points[1:]):
                wires[net].append((routing.group(1), start, end))
    return die, components, connections, wires


# clock nets that drive tree cells only, traced from each clock port as the project's rule check does
def trunk_nets(connections, masters, blocks):
    outputs = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst in masters and TREE_CELL.match(masters[inst]) and pin in ("Y", "GCLK"):
                outputs[inst] = net
    trunks = {}
    for clock in CLOCKS:
        pending = [clock]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net not in connections:
                continue
            seen.add(net)
            registers = 0
            children = []
            for inst, pin in connections[net]:
                if inst == "PIN" or inst not in masters:
                    continue
                master = masters[inst]
                if TREE_CELL.match(master) and master not in blocks:
                    if pin in ("A", "CLK") and inst in outputs:
                        children.append(outputs[inst])
                else:
                    registers += 1
            if not registers and children:
                trunks[net] = clock
            pending.extend(children)
    return trunks


def unit_of(name):
    parts = name.split(".")
    keys = [parts[0]]
    if parts[0] == "u_traversal" and len(parts) > 2 and parts[1].startswith("u_"):
        keys.insert(0, ".".join(parts[:2]))
    for key in keys:
        for index, (_, _, prefixes) in enumerate(UNITS):
            if key in prefixes:
                return index
    return len(UNITS)


def rgb(colour):
    return numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255]) / 255.0


def blur(values, radius):
    kernel = numpy.exp(-0.5 * (numpy.arange(-3 * radius, 3 * radius + 1) / radius) ** 2)
    kernel /= kernel.sum()
    for axis in (-1, -2):
        values = numpy.apply_along_axis(lambda line: numpy.convolve(line, kernel, mode="same"), axis, values)
    return values


def cell_image(die, cells, step):
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    area = numpy.zeros((len(UNITS) + 1, rows, columns))
    for unit, x, y, cell_area in cells:
        column = min(int((x - die[0]) / step), columns - 1)
        row = min(int((y - die[1]) / step), rows - 1)
        area[unit, row, column] += cell_area
    area = blur(area, 1.0)
    total = area.sum(axis=0)
    colours = numpy.array([rgb(colour) for _, colour, _ in UNITS] + [rgb(UNNAMED[1])])
    mixed = numpy.einsum("urc,uk->rck", area, colours) / numpy.maximum(total, 1e-9)[:, :, None]
    cover = numpy.clip(total / (step * step) / 0.35, 0, 1)[:, :, None]
    return columns, rows, 1 - cover * (1 - mixed)


def label(cell, layer, words, x, y, centred=True, backing=None, step=1.0):
    if backing is not None:
        lines = words.split("\n")
        half_width = (max(len(line) for line in lines) * CHARACTER[0] + 6) * step / 2
        half_height = (len(lines) * CHARACTER[1] + 2) * step / 2
        cell.shapes(backing).insert(db.DBox(x - half_width, y - half_height, x + half_width, y + half_height))
    text = db.DText(words, x, y)
    if centred:
        text.halign = db.DText.HAlignCenter
        text.valign = db.DText.VAlignCenter
    else:
        text.valign = db.DText.VAlignCenter
    cell.shapes(layer).insert(text)


def main():
    parser = argparse.ArgumentParser(description="layout picture of the routed block: macros, cells by unit, clock trunks")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("png_path", metavar="PNG")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, standard cell and macro LEF files")
    arguments = parser.parse_args()

    sizes, blocks = read_lef(arguments.lef)
    die, components, connections, wires = read_def(arguments.def_path)
    masters = {name: master for name, master, _, _, _ in components}
    missing = sorted({master for master in masters.values() if master not in sizes})
    if missing:
        raise SystemExit("no LEF size for " + ", ".join(missing[:5]))

    # cells and macros in microns
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            macros.append((name, db.DBox(x, y, x + width, y + height)))
        elif not PHYSICAL_ONLY.match(master) and not name.startswith("PHY_EDGE"):
            cells.append((unit_of(name), x + width / 2, y + height / 2, width * height))
    if not cells or not macros:
        raise SystemExit("no placed cells or macros in " + arguments.def_path)
    trunks = trunk_nets(connections, masters, blocks)
    if not trunks:
        raise SystemExit("no clock net above the leaf level in " + arguments.def_path)

    # picture in microns, one pixel a step
    die_box = db.DBox(*die)
    step = die_box.width() / (WIDTH - 24)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ["outline", "macro"] + list(CLOCKS) + [f"unit{unit}" for unit in range(len(UNITS) + 1)] + ["backing", "text"]
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(names)}
    top.shapes(layers["outline"]).insert(die_box)
    for _, box in macros:
        top.shapes(layers["macro"]).insert(box)
    for net, clock in trunks.items():
        for _, start, end in wires.get(net, []):
            top.shapes(layers[clock]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], step, step / 2, step / 2))

    # one label a macro group
    groups = {}
    for name, box in macros:
        for pattern, words in MACRO_NAMES:
            if re.search(pattern, name):
                groups[words] = groups.get(words, db.DBox()) + box
                break
    for words, box in groups.items():
        label(top, layers["text"], words, box.center().x, box.center().y, backing=layers["backing"], step=step)

    # legend under the block, scale bar above it
    entries = [(words, f"unit{unit}") for unit, (words, _, _) in enumerate(UNITS)]
    entries += [(UNNAMED[0], f"unit{len(UNITS)}"), ("SRAM macro", "macro")]
    entries += [(words, clock) for clock, (words, _) in CLOCKS.items()]
    columns = 2
    row_height = 15 * step
    swatch = 16 * step
    for number, (words, layer) in enumerate(entries):
        x = die_box.left + (number % columns) * die_box.width() / columns
        y = die_box.bottom - (number // columns + 1.2) * row_height
        if layer in CLOCKS:
            top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + swatch, y)], 1.5 * step))
        else:
            top.shapes(layers[layer]).insert(db.DBox(x, y - 4 * step, x + swatch, y + 4 * step))
        label(top, layers["text"], words, x + swatch + 6 * step, y, centred=False)
    legend_bottom = die_box.bottom - ((len(entries) + columns - 1) // columns + 0.8) * row_height
    bar_y = die_box.top + 10 * step
    top.shapes(layers["text"]).insert(db.DBox(die_box.right - 50, bar_y - step, die_box.right, bar_y + step))
    label(top, layers["text"], "50 um", die_box.right - 50 - 30 * step, bar_y, centred=False)
    label(top, layers["text"], "north up", die_box.left, bar_y, centred=False)
    view_box = db.DBox(die_box.left - 12 * step, legend_bottom, die_box.right + 12 * step, bar_y + 10 * step)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.add_missing_layers()
    styles = {"outline": (0x404040, 0x404040, 1), "macro": (0xdcdcdc, 0x404040, 0), "text": (0x000000, 0x000000, 0),
              "backing": (0xffffff, 0xffffff, 0)}
    for clock, (_, colour) in CLOCKS.items():
        styles[clock] = (colour, colour, 0)
    for unit, (_, colour, _) in enumerate(UNITS + [(None, UNNAMED[1], None)]):
        styles[f"unit{unit}"] = (colour, colour, 0)
    by_number = {layout.get_info(layer).layer: name for name, layer in layers.items()}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.fill_color, node.frame_color, node.dither_pattern = styles[by_number[node.source_layer]]
        node.text_color = 0x000000
        iterator.next()

    # cells as an image behind the shapes
    columns, rows, pixels = cell_image(die, cells, step)
    channels = [pixels[:, :, channel].flatten().tolist() for channel in range(3)]
    view.insert_image(lay.Image(columns, rows, db.DCplxTrans(step, 0, False, die[0], die[1]), *channels))

    height = int(round(WIDTH * view_box.height() / view_box.width()))
    view.save_image_with_options(arguments.png_path, WIDTH, height, 0, 3, 0.3, view_box, False)
    counts = numpy.bincount([unit for unit, _, _, _ in cells], minlength=len(UNITS) + 1)
    print(f"wrote {arguments.png_path}: {WIDTH} x {height} px, {len(cells)} cells ({counts[-1]} without a unit), "
          f"{len(macros)} macros, {len(trunks)} clock nets above the leaf level")


if __name__ == "__main__":
    main()
