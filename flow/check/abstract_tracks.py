import argparse
import bisect
import sys
from fractions import Fraction

RESERVED = {"M6": 5, "M7": 3}


class Unparsed(Exception):
    pass


def tokens(path):
    with open(path) as file:
        text = file.read()
    found = []
    position = 0
    line = 1
    while position < len(text):
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char.isspace():
            position += 1
        elif char == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
        elif char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise Unparsed(f"{path}:{line}: string without its closing quote")
            found.append((text[position:end + 1], line))
            line += text.count("\n", position, end)
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            found.append((text[position:end], line))
            position = end
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.index = 0

    def done(self):
        return self.index >= len(self.items)

    def peek(self):
        if self.done():
            raise Unparsed(f"{self.path}: ends inside a statement")
        return self.items[self.index][0]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def fail(self, text):
        line = self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0
        raise Unparsed(f"{self.path}:{line}: {text}")

    def number(self, word):
        try:
            return Fraction(word)
        except ValueError:
            self.fail(f"expected a number, found {word}")

    def block_end(self, name):
        return self.peek() == "END" and self.index + 1 < len(self.items) and self.items[self.index + 1][0] == name


# technology: routing layers with direction, width, minimum spacing and spacing table
def read_tech(path):
    reader = Reader(path)
    layers = {}
    obs_min_spacing = False
    named_blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    keyword_blocks = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"}
    while not reader.done():
        word = reader.take()
        if word == "END" and reader.peek() == "LIBRARY":
            break
        if word in named_blocks:
            name = reader.take()
            statements = []
            while not reader.block_end(name):
                statements.append(reader.statement())
            reader.index += 2
            if word == "LAYER":
                layers[name] = layer_rules(reader, name, statements)
        elif word in keyword_blocks:
            while not reader.block_end(word):
                reader.take()
            reader.index += 2
        else:
            words = [word] + reader.statement()
            if words[:2] == ["USEMINSPACING", "OBS"]:
                obs_min_spacing = words[2] == "ON"
    return layers, obs_min_spacing


def layer_rules(reader, name, statements):
    rules = {"type": None, "direction": None, "width": None, "spacing": [], "table": None}
    for words in statements:
        key = words[0]
        if key == "TYPE":
            rules["type"] = words[1]
        elif key == "DIRECTION":
            rules["direction"] = words[1]
        elif key == "WIDTH" and len(words) == 2:
            rules["width"] = reader.number(words[1])
        elif key == "SPACING" and len(words) == 2:
            rules["spacing"].append(reader.number(words[1]))
        elif key == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
            rest = words[2:]
            lengths = []
            while rest and rest[0] != "WIDTH":
                lengths.append(reader.number(rest.pop(0)))
            rows = []
            while rest:
                if rest.pop(0) != "WIDTH" or len(rest) < len(lengths) + 1:
                    reader.fail(f"spacing table of {name} not understood")
                rows.append((reader.number(rest[0]), [reader.number(word) for word in rest[1:len(lengths) + 1]]))
                rest = rest[len(lengths) + 1:]
            rules["table"] = (lengths, rows)
    return rules


# spacing between a shape and a wire of the track's width, over the given parallel run
def spacing(rules, width, run):
    if rules["table"]:
        lengths, rows = rules["table"]
        row = rows[0][1]
        for limit, values in rows[1:]:
            if width > limit:
                row = values
        column = 0
        for index, length in enumerate(lengths):
            if index == 0 or run > length:
                column = index
        return row[column]
    if rules["spacing"]:
        return min(rules["spacing"])
    raise Unparsed(f"no spacing rule for a layer of width {rules['width']}")


# abstract: size, origin, pin and obstruction rectangles of one macro
def read_abstract(path, macro):
    reader = Reader(path)
    found = None
    while not reader.done():
        word = reader.take()
        if word == "END" and reader.peek() == "LIBRARY":
            reader.take()
            break
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not reader.block_end(word):
                reader.take()
            reader.index += 2
        elif word == "MACRO":
            name = reader.take()
            parsed = read_macro(reader, name)
            if name == macro:
                found = parsed
        else:
            reader.fail(f"unexpected {word}")
    if not reader.done():
        reader.fail("text after END LIBRARY")
    if found is None:
        raise Unparsed(f"{path}: no MACRO {macro}")
    return found


def read_macro(reader, name):
    macro = {"size": None, "origin": (Fraction(0), Fraction(0)), "shapes": []}
    while not reader.block_end(name):
        word = reader.take()
        if word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("SIZE not understood")
            macro["size"] = (reader.number(words[0]), reader.number(words[2]))
        elif word == "ORIGIN":
            words = reader.statement()
            macro["origin"] = (reader.number(words[0]), reader.number(words[1]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "FIXEDMASK", "PROPERTY", "DENSITY"):
            reader.statement()
        elif word == "PIN":
            pin = reader.take()
            use = "SIGNAL"
            while not reader.block_end(pin):
                key = reader.take()
                if key == "PORT":
                    macro["shapes"] += geometry(reader, f"pin {pin}")
                    reader.take()
                else:
                    words = reader.statement()
                    if key == "USE":
                        use = words[0]
            reader.index += 2
            if use not in ("SIGNAL", "CLOCK", "ANALOG", "POWER", "GROUND"):
                reader.fail(f"USE {use} of pin {pin} not understood")
        elif word == "OBS":
            macro["shapes"] += geometry(reader, "OBS")
            reader.take()
        else:
            reader.fail(f"unexpected {word} in MACRO {name}")
    reader.index += 2
    if macro["size"] is None:
        reader.fail(f"MACRO {name} has no SIZE")
    return macro


# rectangles up to the END of a port or the obstructions, each with its layer's spacing statement
def geometry(reader, owner):
    shapes = []
    layer = None
    rule = None
    while reader.peek() != "END":
        key = reader.take()
        words = reader.statement()
        if key == "LAYER":
            layer = words[0]
            rule = None
            rest = [word for word in words[1:] if word != "EXCEPTPGNET"]
            if len(rest) == 2 and rest[0] in ("SPACING", "DESIGNRULEWIDTH"):
                rule = (rest[0], reader.number(rest[1]))
            elif rest:
                reader.fail(f"LAYER {' '.join(words)} not understood")
        elif key in ("RECT", "POLYGON"):
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) < 4 or len(words) % 2 or (key == "RECT" and len(words) != 4):
                reader.fail(f"{key} {' '.join(words)} not understood")
            values = [reader.number(word) for word in words]
            xs, ys = values[0::2], values[1::2]
            shapes.append({"owner": owner, "layer": layer, "rule": rule, "box": (min(xs), min(ys), max(xs), max(ys))})
        elif key in ("CLASS", "WIDTH"):
            continue
        else:
            reader.fail(f"{key} in {owner} not understood")
    return shapes


# block: units, die and track positions from the DEF's header
def read_def(path):
    units = None
    die = None
    tracks = {}
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not statement and words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                break
            if not statement and words[:1] == ["END"]:
                if words[1:2] == ["DESIGN"]:
                    break
                continue
            statement += words
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words[1:] if word not in ("(", ")")]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["TRACKS"]:
                if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or "LAYER" not in words:
                    raise Unparsed(f"{path}: {' '.join(words)} not understood")
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                for layer in words[words.index("LAYER") + 1:]:
                    tracks.setdefault((layer, axis), set()).update(start + step * i for i in range(count))
    if units is None or die is None:
        raise Unparsed(f"{path}: no UNITS or DIEAREA before the components")
    return units, die, tracks


def main():
    parser = argparse.ArgumentParser(description="reserved chip tracks left free by a block abstract")
    parser.add_argument("abstract")
    parser.add_argument("tech")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("--macro", default="voxelizer")
    parser.add_argument("--list", type=int, default=None, help="covered tracks listed per layer, all by default")
    arguments = parser.parse_args()

    try:
        layers, obs_min_spacing = read_tech(arguments.tech)
        macro = read_abstract(arguments.abstract, arguments.macro)
        units, die, tracks = read_def(arguments.def_path)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"MISS input: {error}")
        print("ABSTRACT CHECK FAILED")
        return 1

    misses = 0
    print(f"abstract {arguments.abstract}, MACRO {arguments.macro}, tracks from {arguments.def_path}")
    die_size = (Fraction(die[2] - die[0], units), Fraction(die[3] - die[1], units))
    same = die_size == macro["size"]
    print(f"{'PASS' if same else 'MISS'} size: abstract {float(macro['size'][0])} x {float(macro['size'][1])} um, "
          f"die {float(die_size[0])} x {float(die_size[1])} um")
    misses += not same

    for name, step in RESERVED.items():
        rules = layers.get(name)
        if not rules or rules["type"] != "ROUTING" or rules["direction"] not in ("HORIZONTAL", "VERTICAL") or rules["width"] is None:
            print(f"MISS {name}: no routing layer with direction and width in {arguments.tech}")
            misses += 1
            continue
        horizontal = rules["direction"] == "HORIZONTAL"
        axis_origin = die[1] if horizontal else die[0]
        positions = sorted(tracks.get((name, "Y" if horizontal else "X"), ()))
        if not positions:
            print(f"MISS {name}: no {rules['direction'].lower()} tracks in {arguments.def_path}")
            misses += 1
            continue
        reserved = [Fraction(position - axis_origin, units) for position in positions[::step]]
        length = macro["size"][0] if horizontal else macro["size"][1]
        half = rules["width"] / 2
        covered = {}
        for shape in macro["shapes"]:
            if shape["layer"] != name:
                continue
            x1, y1, x2, y2 = (value + offset for value, offset in zip(shape["box"], macro["origin"] * 2))
            low, high, along_low, along_high = (y1, y2, x1, x2) if horizontal else (x1, x2, y1, y2)
            run = min(along_high, length) - max(along_low, 0)
            if run <= 0:
                continue
            width = min(x2 - x1, y2 - y1)
            rule = shape["rule"]
            if rule and rule[0] == "SPACING":
                gap = rule[1]
            elif shape["owner"] == "OBS" and rule:
                gap = spacing(rules, max(rule[1], rules["width"]), run)
            elif shape["owner"] == "OBS" and obs_min_spacing:
                gap = spacing(rules, rules["width"], run)
            else:
                gap = spacing(rules, max(width, rules["width"]), run)
            first = bisect.bisect_right(reserved, low - half - gap)
            last = bisect.bisect_left(reserved, high + half + gap)
            for position in reserved[first:last]:
                covered.setdefault(position, (shape, gap))
        ok = not covered
        print(f"{'PASS' if ok else 'MISS'} {name}: {len(positions)} tracks, {len(reserved)} reserved, one in {step} "
              f"from {float(reserved[0]):g} um, {len(covered)} covered")
        shown = len(covered) if arguments.list is None else arguments.list
        for position in sorted(covered)[:shown]:
            shape, gap = covered[position]
            box = " ".join(f"{float(value):g}" for value in shape["box"])
            print(f"  {name} track at {'y' if horizontal else 'x'} {float(position):g} um covered by {shape['owner']} "
                  f"{box}, spacing {float(gap):g} um")
        if len(covered) > shown:
            print(f"  and {len(covered) - shown} more {name} tracks")
        misses += not ok

    print("ABSTRACT CHECK " + ("FAILED" if misses else "PASSED"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
