import argparse
import re
import sys


class Unreadable(Exception):
    pass


def words(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        for word in re.findall(r'"[^"]*"|[^\s;#]+|;|#', line):
            if word == "#":
                break
            yield word, number


def tech_routing_layers(path):
    layers = []
    layer = None
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for line in lines:
        line = line.split("#", 1)[0].strip()
        opened = re.fullmatch(r"LAYER\s+(\S+)", line)
        if opened and layer is None:
            layer = opened.group(1)
        elif layer and re.fullmatch(rf"END\s+{re.escape(layer)}", line):
            layer = None
        elif layer and re.fullmatch(r"TYPE\s+ROUTING\s*;", line):
            layers.append(layer)
    if not layers:
        raise Unreadable(f"{path} has no routing layers")
    return layers


def number(word, line, scale):
    try:
        value = float(word) * scale
    except ValueError:
        raise Unreadable(f"line {line}: cannot read '{word}' as a coordinate")
    if abs(value - round(value)) > 1e-6:
        raise Unreadable(f"line {line}: {word} is off the {1 / scale:g} um grid")
    return round(value)


class Tokens:
    def __init__(self, path):
        self.stream = words(path)
        self.line = 0

    def next(self, last=False):
        for word, self.line in self.stream:
            return word
        if last:
            return None
        raise Unreadable(f"the file ends inside a statement after line {self.line}")

    def statement(self, first):
        found = [first]
        while found[-1] != ";":
            found.append(self.next())
        return found[:-1]

    def skip_to(self, *ending):
        window = []
        while window != list(ending):
            window = (window + [self.next()])[-len(ending):]


def read_geometry(tokens, shapes, where):
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return
        line = tokens.line
        statement = tokens.statement(word)
        if word == "LAYER":
            layer = statement[1]
        elif word in ("WIDTH", "CLASS"):
            pass
        elif word == "RECT":
            values = statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise Unreadable(f"line {line}: cannot read RECT in {where}")
            if layer is None:
                raise Unreadable(f"line {line}: a RECT before its LAYER in {where}")
            x0, y0, x1, y1 = (number(value, line, tokens.scale) for value in values)
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise Unreadable(f"line {line}: cannot read {word} geometry in {where}")


def read_macro(path, name):
    tokens = Tokens(path)
    tokens.scale = 1000
    macros = {}
    while (word := tokens.next(last=True)) is not None:
        if word == "UNITS":
            while (word := tokens.next()) != "END":
                statement = tokens.statement(word)
                if statement[:2] == ["DATABASE", "MICRONS"]:
                    tokens.scale = int(float(statement[2]))
            tokens.next()
        elif word == "PROPERTYDEFINITIONS":
            tokens.skip_to("END", "PROPERTYDEFINITIONS")
        elif word == "END":
            if tokens.next() == "LIBRARY":
                break
        elif word == "MACRO":
            macro = {"name": tokens.next(), "size": None, "origin": (0, 0), "pins": {}, "obs": {}}
            read_body(tokens, macro)
            macros[macro["name"]] = macro
        else:
            tokens.statement(word)
    if not macros:
        raise Unreadable(f"{path} has no MACRO")
    if name is None:
        if len(macros) != 1:
            raise Unreadable(f"{path} has {len(macros)} macros, name one with --macro")
        name = next(iter(macros))
    if name not in macros:
        raise Unreadable(f"{path} has no MACRO {name}")
    macro = macros[name]
    if macro["size"] is None:
        raise Unreadable(f"macro {name} has no SIZE")
    return macro, tokens.scale


def read_body(tokens, macro):
    scale = tokens.scale
    while True:
        word = tokens.next()
        line = tokens.line
        if word == "END":
            ending = tokens.next()
            if ending != macro["name"]:
                raise Unreadable(f"line {line}: END {ending} in macro {macro['name']}")
            return
        if word == "PIN":
            pin = tokens.next()
            while True:
                word = tokens.next()
                if word == "END":
                    ending = tokens.next()
                    if ending != pin:
                        raise Unreadable(f"line {tokens.line}: END {ending} in pin {pin}")
                    break
                if word == "PORT":
                    read_geometry(tokens, macro["pins"], f"pin {pin}")
                else:
                    tokens.statement(word)
        elif word == "OBS":
            read_geometry(tokens, macro["obs"], "OBS")
        elif word == "DENSITY":
            tokens.skip_to("END")
        else:
            statement = tokens.statement(word)
            if word == "SIZE":
                if len(statement) != 4 or statement[2] != "BY":
                    raise Unreadable(f"line {line}: cannot read SIZE")
                macro["size"] = (number(statement[1], line, scale), number(statement[3], line, scale))
            elif word == "ORIGIN":
                macro["origin"] = (number(statement[1], line, scale), number(statement[2], line, scale))


# open rectangles of the outline in slabs between the shapes' edges, then joined into areas
def open_areas(outline, rects):
    x0, y0, x1, y1 = outline
    rects = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    rects = [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]
    ys = sorted({y0, y1} | {rect[1] for rect in rects} | {rect[3] for rect in rects})
    starts = sorted(rects, key=lambda rect: rect[1])
    active = []
    next_start = 0
    gaps = []
    for low, high in zip(ys, ys[1:]):
        active = [rect for rect in active if rect[3] > low]
        while next_start < len(starts) and starts[next_start][1] <= low:
            if starts[next_start][3] > low:
                active.append(starts[next_start])
            next_start += 1
        x = x0
        slab = []
        for a, _, c, _ in sorted(active):
            if a > x:
                slab.append((x, low, a, high))
            x = max(x, c)
        if x < x1:
            slab.append((x, low, x1, high))
        gaps.append(slab)

    parent = {}

    def root(gap):
        while parent[gap] != gap:
            parent[gap] = parent[parent[gap]]
            gap = parent[gap]
        return gap

    for slab in gaps:
        for gap in slab:
            parent[gap] = gap
    for below, above in zip(gaps, gaps[1:]):
        for gap in above:
            for other in below:
                if other[3] == gap[1] and other[0] < gap[2] and gap[0] < other[2]:
                    parent[root(other)] = root(gap)
    areas = {}
    for slab in gaps:
        for gap in slab:
            areas.setdefault(root(gap), []).append(gap)
    found = []
    for members in areas.values():
        box = (min(g[0] for g in members), min(g[1] for g in members), max(g[2] for g in members), max(g[3] for g in members))
        size = sum((g[2] - g[0]) * (g[3] - g[1]) for g in members)
        found.append((box[1], box[0], box, size))
    return [(box, size) for _, _, box, size in sorted(found)]


def main():
    parser = argparse.ArgumentParser(prog="check_lef")
    parser.add_argument("lef")
    parser.add_argument("--tech")
    parser.add_argument("--layers")
    parser.add_argument("--macro")
    args = parser.parse_args()

    try:
        if args.layers:
            layers = args.layers.replace(",", " ").split()
        elif args.tech:
            layers = tech_routing_layers(args.tech)
        else:
            raise Unreadable("give --tech or --layers")
        macro, scale = read_macro(args.lef, args.macro)
    except Unreadable as error:
        print(f"check_lef: {error}", file=sys.stderr)
        return 2

    width, height = macro["size"]
    ox, oy = macro["origin"]
    outline = (-ox, -oy, width - ox, height - oy)
    unit = scale * scale

    def um(value):
        return f"{value / scale:.3f}"

    failed = []
    for layer in layers:
        rects = macro["obs"].get(layer, []) + macro["pins"].get(layer, [])
        areas = open_areas(outline, rects)
        if not areas:
            continue
        box, size = areas[0]
        total = sum(size for _, size in areas)
        print(f"check_lef: {layer} open from ({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])}) um, "
              f"{size / unit:.3f} um2 there, {total / unit:.3f} um2 in {len(areas)} area{'s' if len(areas) > 1 else ''} on the layer")
        failed.append(layer)
    name = macro["name"]
    if failed:
        print(f"check_lef: FAIL, {name} leaves its outline open on {' '.join(failed)}")
        return 1
    pins = sum(len(macro["pins"].get(layer, [])) for layer in layers)
    print(f"check_lef: PASS, {name} blocks its {width / scale:g} by {height / scale:g} um outline on "
          f"{' '.join(layers)}, with {pins} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
