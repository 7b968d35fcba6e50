import argparse
import re
import sys


AREA_NAMES = {"keepout": "keep-out", "path": "monitor path"}


# The keep-out file: areas opened on their layers, and supply pin shapes,
# each cut out of its own layer and the cut layer below
class Openings:
    def __init__(self, path):
        self.areas, self.pins = {}, []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] not in (["area"], ["pin"]):
                    continue
                try:
                    box = tuple(float(word) for word in words[2:6])
                except ValueError:
                    sys.exit(f"views: cannot read {line.strip()} in {path}")
                if len(box) != 4 or len(words) < 7:
                    sys.exit(f"views: cannot read {line.strip()} in {path}")
                if words[0] == "area":
                    self.areas[words[1]] = (box, words[6:])
                else:
                    self.pins.append((words[1], box, words[6:]))
        if "keepout" not in self.areas or "path" not in self.areas:
            sys.exit(f"views: {path} gives no keep-out or no monitor path")
        if not self.pins:
            sys.exit(f"views: {path} gives no supply pin shapes over the keep-out")


class Abstract:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().splitlines()
        self.path = path
        text = "\n".join(self.lines[:200])
        units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
        if not units or not size:
            sys.exit(f"views: {path} gives no UNITS or no SIZE")
        self.dbu = int(units.group(1))
        self.digits = len(str(self.dbu)) - 1
        self.width, self.height = float(size.group(1)), float(size.group(2))

        # The macro's obstructions, as lines from OBS to its END
        starts = [index for index, line in enumerate(self.lines) if line.strip() == "OBS"]
        if len(starts) != 1:
            sys.exit(f"views: {path} has {len(starts)} OBS sections, one expected")
        self.obs_start = starts[0]
        self.obs_end = next((index for index in range(self.obs_start + 1, len(self.lines))
                             if self.lines[index].strip() == "END"), None)
        if self.obs_end is None:
            sys.exit(f"views: the OBS section of {path} has no END")

    def units(self, value):
        return round(float(value) * self.dbu)

    def text(self, value):
        return f"{value:.{self.digits}f}".rstrip("0").rstrip(".")

    def rectangle(self, box):
        return f"RECT  {' '.join(self.text(value) for value in box)} ;"

    def obstruction_layers(self):
        layers = {}
        layer = None
        for line in self.lines[self.obs_start + 1:self.obs_end]:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.setdefault(layer, [])
            elif layer is None:
                sys.exit(f"views: {self.path} has an obstruction before its first LAYER: {line.strip()}")
            else:
                layers[layer].append(line)
        return layers

    def obstruction_boxes(self, layer):
        boxes = []
        for line in self.obstruction_layers().get(layer, []):
            words = line.replace(";", " ").split()
            if words[:1] != ["RECT"] or len(words) != 5:
                sys.exit(f"views: cannot read {line.strip()} on {layer} in {self.path}")
            boxes.append(tuple(self.units(word) for word in words[1:]))
        return boxes

    def write(self, path, replaced, pins=()):
        # A layer replaced by no rectangle is left out. Pin shapes join the
        # last PORT of their pin.
        lines = []
        pin = None
        for index, line in enumerate(self.lines[:self.obs_start + 1]):
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            port_end = (words == ["END"] and pin is not None
                        and self.lines[index + 1].split()[:2] == ["END", pin])
            if port_end:
                layers = {}
                for name, layer, box in pins:
                    if name == pin:
                        layers.setdefault(layer, []).append(box)
                for layer, boxes in layers.items():
                    lines += [f"      LAYER {layer} ;"] + [f"        {self.rectangle(box)}" for box in boxes]
            lines.append(line)
        written = self.obstruction_layers()
        for layer in list(written) + [layer for layer in replaced if layer not in written]:
            body = written.get(layer, [])
            if layer in replaced:
                body = [f"     {self.rectangle(box)}" for box in replaced[layer]]
            if body:
                lines += [f"    LAYER {layer} ;"] + body
        lines += self.lines[self.obs_end:]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def subtract(boxes, hole):
    left, bottom, right, top = hole
    pieces = []
    for x0, y0, x1, y1 in boxes:
        if left >= x1 or right <= x0 or bottom >= y1 or top <= y0:
            pieces.append((x0, y0, x1, y1))
            continue
        low, high = max(y0, bottom), min(y1, top)
        pieces += [(x0, y0, x1, low), (x0, high, x1, y1), (x0, low, max(x0, left), high), (min(x1, right), low, x1, high)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def open_keepout(options):
    openings = Openings(options.keepout)
    abstract = Abstract(options.abstract)
    written = abstract.obstruction_layers()
    width, height = abstract.units(abstract.width), abstract.units(abstract.height)
    for name, (box, _) in openings.areas.items():
        left, bottom, right, top = box
        if not (0 <= left < right <= abstract.width and 0 <= bottom < top <= abstract.height):
            sys.exit(f"views: {name} {box} lies outside the block of {abstract.width} x {abstract.height} um")

    # M1 to M4 are blocked over the die less the keep-out and the path
    replaced = {}
    for name, (box, layers) in openings.areas.items():
        for layer in layers:
            if layer not in written:
                sys.exit(f"views: {options.abstract} has no obstruction on {layer} to open")
            hole = tuple(abstract.units(value) for value in box)
            replaced[layer] = subtract(replaced.get(layer, [(0, 0, width, height)]), hole)
    for layer in sorted(replaced) + [openings.pins[0][2][0]]:
        print(f"views: {layer} obstruction as written: {'; '.join(line.strip().rstrip(' ;') for line in written.get(layer, []))}")

    # The supply stripes over the keep-out are cut out of the obstruction
    # as written on their own layer and the cut layer below
    pins = []
    for net, box, layers in openings.pins:
        hole = tuple(abstract.units(value) for value in box)
        pins.append((net, layers[0], box))
        if layers[0] not in written:
            sys.exit(f"views: {options.abstract} has no obstruction on {layers[0]} around the {net} stripes")
        for layer in layers:
            if layer in written:
                replaced[layer] = subtract(replaced.get(layer, abstract.obstruction_boxes(layer)), hole)
    replaced = {layer: [tuple(value / abstract.dbu for value in box) for box in boxes] for layer, boxes in replaced.items()}

    abstract.write(options.out, replaced, pins)
    for name, (box, layers) in openings.areas.items():
        print(f"views: {options.out} leaves the {AREA_NAMES.get(name, name)} open on {', '.join(layers)}")
    for layer in sorted(replaced):
        print(f"views: {layer} blocked by {len(replaced[layer])} rectangles")
    counts = {net: sum(1 for pin in pins if pin[0] == net) for net in sorted({pin[0] for pin in pins})}
    print(f"views: supply pin shapes over the keep-out: {', '.join(f'{net} {count}' for net, count in counts.items())}")
    for cut in sorted({layer for _, _, layers in openings.pins for layer in layers[1:]}):
        print(f"views: {cut} " + ("opened under them" if cut in written else "carries no obstruction in the abstract"))


def drawn_shapes(options):
    openings = Openings(options.keepout)
    abstract = Abstract(options.abstract)
    layers = sorted({layer for _, area_layers in openings.areas.values() for layer in area_layers})
    counted = {layer: 0 for layer in layers}
    inside = {name: [] for name in openings.areas}
    section = None
    layer = None
    for line in abstract.lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            section = words[1] if words[0] == "PIN" else "obstruction"
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section and layer in counted:
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            try:
                points = [abstract.units(value) for value in values]
            except ValueError:
                sys.exit(f"views: cannot read {line.strip()} in {options.abstract}")
            if len(points) < 4 or len(points) % 2:
                sys.exit(f"views: cannot read {line.strip()} in {options.abstract}")
            xs, ys = points[0::2], points[1::2]
            counted[layer] += 1
            for name, (box, area_layers) in openings.areas.items():
                left, bottom, right, top = (abstract.units(value) for value in box)
                if layer in area_layers and min(xs) < right and max(xs) > left and min(ys) < top and max(ys) > bottom:
                    inside[name].append(f"{section} {layer} {' '.join(values)}")
    total = sum(counted.values())
    if not total:
        sys.exit(f"views: {options.abstract} holds no shape on {', '.join(layers)}")
    print(f"views: {options.abstract}: {total} drawn shapes on {', '.join(layers)}, "
          + ", ".join(f"{len(shapes)} inside the {AREA_NAMES.get(name, name)}" for name, shapes in inside.items()))
    failed = False
    for name, shapes in inside.items():
        if shapes:
            for shape in shapes[:20]:
                print(f"views: inside the {AREA_NAMES.get(name, name)}: {shape}")
            print(f"views: the block draws {len(shapes)} shapes on {', '.join(openings.areas[name][1])} "
                  f"inside the {AREA_NAMES.get(name, name)}")
            failed = True
    if failed:
        sys.exit("views: the block draws shapes where the monitor needs the layers")


def full_die(options):
    abstract = Abstract(options.abstract)
    abstract.write(options.out, {options.layer: [(0, 0, abstract.width, abstract.height)]})
    print(f"bad_input: {options.out} is {options.abstract} with {options.layer} blocked over the whole die")


def drop_layer(options):
    abstract = Abstract(options.abstract)
    if options.layer not in abstract.obstruction_layers():
        sys.exit(f"bad_input: {options.abstract} has no obstruction on {options.layer}")
    abstract.write(options.out, {options.layer: []})
    print(f"bad_input: {options.out} is {options.abstract} without its {options.layer} obstruction")


def block_area(options):
    openings = Openings(options.keepout)
    if options.area not in openings.areas:
        sys.exit(f"bad_input: {options.keepout} has no area {options.area}")
    abstract = Abstract(options.abstract)
    box = openings.areas[options.area][0]
    boxes = [tuple(value / abstract.dbu for value in rectangle) for rectangle in abstract.obstruction_boxes(options.layer)]
    abstract.write(options.out, {options.layer: boxes + [box]})
    print(f"bad_input: {options.out} is {options.abstract} with {options.layer} blocked over the {options.area} {box}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("open")
command.add_argument("abstract")
command.add_argument("keepout")
command.add_argument("out")
command.set_defaults(run=open_keepout)
command = commands.add_parser("shapes")
command.add_argument("abstract")
command.add_argument("keepout")
command.set_defaults(run=drawn_shapes)
command = commands.add_parser("full-die")
command.add_argument("abstract")
command.add_argument("layer")
command.add_argument("out")
command.set_defaults(run=full_die)
command = commands.add_parser("drop")
command.add_argument("abstract")
command.add_argument("layer")
command.add_argument("out")
command.set_defaults(run=drop_layer)
command = commands.add_parser("block")
command.add_argument("abstract")
command.add_argument("keepout")
command.add_argument("area")
command.add_argument("layer")
command.add_argument("out")
command.set_defaults(run=block_area)
options = parser.parse_args()
options.run(options)
