import re


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []  # (layer, rect) in database units


class Macro:
    def __init__(self):
        self.name = None
        self.units = None
        self.size = None  # width, height in database units
        self.pins = {}
        self.obstructions = []  # (layer, rect)
        self.lines = []
        self.obs_lines = None  # first and last line index of the OBS section

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in ("POWER", "GROUND")]

    def supply_pins(self):
        return [pin for pin in self.pins.values() if pin.use in ("POWER", "GROUND")]


RECT = re.compile(r"^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$")


def _rect(line, units, where):
    match = RECT.match(line)
    if not match:
        raise LefError(f"{where}: cannot read '{line}'")
    x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups())
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Both readers take one statement a line, as OpenROAD and the kit write it, and raise on any line
# they do not know, so that a check never passes on a file it has not read.
def read_macro(path):
    macro = Macro()
    with open(path) as file:
        macro.lines = file.read().split("\n")
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(macro.lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if line == "UNITS":
                state = "units"
            elif words[0] == "MACRO" and len(words) == 2 and macro.name is None:
                macro.name = words[1]
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            else:
                raise LefError(f"{where}: cannot read '{line}'")
        elif state == "units":
            match = re.match(r"^DATABASE MICRONS (\d+) ;$", line)
            if match:
                macro.units = int(match.group(1))
            elif line == "END UNITS":
                state = "top"
            else:
                raise LefError(f"{where}: cannot read '{line}'")
        elif state == "macro":
            if macro.units is None:
                raise LefError(f"{where}: MACRO before UNITS")
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            match = re.match(r"^SIZE (\S+) BY (\S+) ;$", line)
            if match:
                macro.size = tuple(round(float(value) * macro.units) for value in match.groups())
            elif words[0] == "PIN" and len(words) == 2:
                pin = Pin(words[1])
                if pin.name in macro.pins:
                    raise LefError(f"{where}: pin {pin.name} twice")
                macro.pins[pin.name] = pin
                state = "pin"
            elif line == "OBS":
                if macro.obs_lines is not None:
                    raise LefError(f"{where}: a second OBS section")
                macro.obs_lines = [number - 1, None]
                layer = None
                state = "obs"
            elif line == f"END {macro.name}":
                state = "top"
            else:
                raise LefError(f"{where}: cannot read '{line}'")
        elif state == "pin":
            match = re.match(r"^(DIRECTION|USE|SHAPE) (\S+) ;$", line)
            if match:
                setattr(pin, match.group(1).lower(), match.group(2))
            elif line == "PORT":
                layer = None
                state = "port"
            elif line == f"END {pin.name}":
                state = "macro"
            else:
                raise LefError(f"{where}: cannot read '{line}'")
        elif state in ("port", "obs"):
            match = re.match(r"^LAYER (\S+) ;$", line)
            if match:
                layer = match.group(1)
            elif line == "END":
                if state == "port":
                    state = "pin"
                else:
                    macro.obs_lines[1] = number - 1
                    state = "macro"
            elif layer is None:
                raise LefError(f"{where}: a shape before its LAYER")
            else:
                rect = _rect(line, macro.units, where)
                if state == "port":
                    pin.shapes.append((layer, rect))
                else:
                    macro.obstructions.append((layer, rect))
        else:
            raise LefError(f"{where}: text after END LIBRARY")
    if state != "done" or macro.name is None or macro.size is None:
        raise LefError(f"{path}: ends before END LIBRARY")
    return macro


# Layers in order, with TYPE and the plain minimum SPACING in microns
def read_layers(path):
    layers = []
    current = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "spacing": None}
            elif current is not None and words == ["END", current["name"]]:
                layers.append(current)
                current = None
            elif current is not None and words[0] == "TYPE" and len(words) == 3:
                current["type"] = words[1]
            elif current is not None and words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
                if current["spacing"] is None:
                    current["spacing"] = float(words[1])
    if not layers:
        raise LefError(f"{path}: no LAYER")
    return layers


# Common area, not only an edge
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# outer less the holes, cut in slabs along x or along y, whichever leaves the larger single
# rectangle, so that one rectangle spans the block and the rest fill around the holes
def subtract(outer, holes):
    def slabs(outer, holes):
        x0, y0, x1, y1 = outer
        cuts = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2]) if x0 < x < x1})
        pieces = []
        for left, right in zip(cuts, cuts[1:]):
            free = [(y0, y1)]
            for hole in holes:
                if hole[0] <= left and hole[2] >= right:
                    free = [part for low, high in free
                            for part in ((low, min(high, hole[1])), (max(low, hole[3]), high))
                            if part[1] > part[0]]
            pieces.append((left, right, free))
        merged = []
        for left, right, free in pieces:
            if merged and merged[-1][2] == free and merged[-1][1] == left:
                merged[-1][1] = right
            else:
                merged.append([left, right, free])
        return [(left, low, right, high) for left, right, free in merged for low, high in free]

    along_x = slabs(outer, holes)
    swap = lambda rect: (rect[1], rect[0], rect[3], rect[2])
    along_y = [swap(rect) for rect in slabs(swap(outer), [swap(hole) for hole in holes])]
    largest = lambda rects: max([(r[2] - r[0]) * (r[3] - r[1]) for r in rects] + [0])
    return max((along_x, along_y), key=lambda rects: (largest(rects), -len(rects)))
