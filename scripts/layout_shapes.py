import re
from pathlib import Path

DBU = 1000


def to_dbu(text):
    return round(float(text) * DBU)


def microns(value):
    return f"{value / DBU:.3f}"


def rect_text(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def lef_rect(words, where):
    if len(words) != 5 or words[0] != "RECT":
        raise ValueError(f"{where}: expected RECT x1 y1 x2 y2, got {' '.join(words)}")
    x1, y1, x2, y2 = (to_dbu(value) for value in words[1:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def statements(text):
    text = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", text)
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";") if part.split()]


class Technology:
    def __init__(self, path):
        text = Path(path).read_text()
        self.layers = {}
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            self.layers[name] = {"type": kind.group(1) if kind else None, "body": body}
        self.vias = {}
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            shapes = []
            layer = None
            for words in statements(body):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    shapes.append((layer, lef_rect(words, f"via {name}")))
                else:
                    raise ValueError(f"via {name}: unparsed statement {' '.join(words)}")
            self.vias[name] = shapes

    def is_cut(self, layer):
        return self.layers.get(layer, {}).get("type") == "CUT"

    def width(self, layer):
        found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", self.layers[layer]["body"], re.M)
        if not found:
            raise ValueError(f"layer {layer} has no WIDTH in the technology")
        return to_dbu(found.group(1))

    # the largest spacing that the layer's plain and table rules ask for
    def spacing(self, layer):
        if layer not in self.layers:
            raise ValueError(f"layer {layer} is not in the technology")
        values = []
        for words in statements(self.layers[layer]["body"]):
            if words[0] == "SPACING":
                values.append(to_dbu(words[1]))
            elif words[0] == "SPACINGTABLE":
                rows = " ".join(words).split("WIDTH")[1:]
                for row in rows:
                    numbers = row.split()
                    values.extend(to_dbu(value) for value in numbers[1:])
        if not values:
            raise ValueError(f"layer {layer} has no spacing rule in the technology")
        return max(values)


class Macro:
    def __init__(self, path, name):
        text = Path(path).read_text()
        found = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
        if not found:
            raise ValueError(f"no macro {name} in {path}")
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = []
        pin = None
        layer = None
        section = None
        for number, line in enumerate(found.group(1).splitlines(), 1):
            words = line.replace(";", " ").split()
            where = f"{path}, macro line {number}"
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "PIN" and section is None:
                pin = words[1]
                self.pins[pin] = {"use": None, "direction": None, "shapes": []}
                section = "pin"
            elif keyword == "END" and section == "port":
                section = "pin"
            elif keyword == "END" and section == "pin" and words[1:] == [pin]:
                section = None
                pin = None
            elif keyword == "END" and section == "obs":
                section = None
            elif keyword == "PORT" and section == "pin":
                section = "port"
                layer = None
            elif keyword == "OBS" and section is None:
                section = "obs"
                layer = None
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("port", "obs") and layer:
                rect = lef_rect(words, where)
                if section == "port":
                    self.pins[pin]["shapes"].append((layer, rect))
                else:
                    self.obstructions.append((layer, rect))
            elif keyword in ("USE", "DIRECTION") and section == "pin":
                self.pins[pin][keyword.lower()] = words[1]
            elif keyword == "SIZE" and section is None:
                self.size = (to_dbu(words[1]), to_dbu(words[3]))
            elif keyword == "ORIGIN" and section is None:
                if to_dbu(words[1]) or to_dbu(words[2]):
                    raise ValueError(f"{where}: ORIGIN {words[1]} {words[2]} is not handled")
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and section is None:
                pass
            elif keyword in ("SHAPE",) and section == "pin":
                pass
            elif keyword.startswith("ANTENNA") and section == "pin":
                pass
            else:
                raise ValueError(f"{where}: unparsed line '{line.strip()}'")
        if self.size is None:
            raise ValueError(f"macro {name} in {path} has no SIZE")
        if section is not None:
            raise ValueError(f"macro {name} in {path} ends inside a {section}")

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] in ("POWER", "GROUND")}


def via_shapes_from_rule(words, where):
    fields = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ValueError(f"{where}: unparsed via field '{word}'")
        key = words[index + 1]
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}
        if key not in counts:
            raise ValueError(f"{where}: via field {key} is not handled")
        fields[key] = words[index + 2:index + 2 + counts[key]]
        index += 2 + counts[key]
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise ValueError(f"{where}: via without {key}")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    bottom, cut, top = fields["LAYERS"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [(bottom, (-width // 2 - bottom_x, -height // 2 - bottom_y, width - width // 2 + bottom_x, height - height // 2 + bottom_y)),
              (top, (-width // 2 - top_x, -height // 2 - top_y, width - width // 2 + top_x, height - height // 2 + top_y))]
    for row in range(rows):
        for column in range(columns):
            x = -width // 2 + column * (cut_x + space_x)
            y = -height // 2 + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


def via_shapes_from_rects(words, where):
    shapes = []
    index = 0
    while index < len(words):
        if words[index:index + 2] != ["+", "RECT"] or words[index + 3] != "(" or words[index + 6] != ")" \
                or words[index + 7] != "(" or words[index + 10] != ")":
            raise ValueError(f"{where}: unparsed via field at '{' '.join(words[index:index + 4])}'")
        x1, y1 = int(words[index + 4]), int(words[index + 5])
        x2, y2 = int(words[index + 8]), int(words[index + 9])
        shapes.append((words[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        index += 11
    return shapes


class Design:
    ROUTE_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ SHIELD", "NEW")

    def __init__(self, path, technology, layers=None, nets=None):
        self.path = path
        self.technology = technology
        self.layers = set(layers) if layers else None
        self.nets = set(nets) if nets else None
        self.units = None
        self.components = {}
        self.vias = {}
        self.shapes = []
        self.via_placements = []
        self.statements = {"SPECIALNETS": 0, "NETS": 0}
        self.wire_widths = {}
        self._read()

    def _wanted(self, net, layer):
        return (self.nets is None or net in self.nets) and (self.layers is None or layer in self.layers)

    def _via(self, name, where):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.vias:
            return self.technology.vias[name]
        raise ValueError(f"{where}: via {name} is defined neither in the DEF nor in the technology")

    def _regular_width(self, layer):
        if layer not in self.wire_widths:
            self.wire_widths[layer] = self.technology.width(layer)
        return self.wire_widths[layer]

    def _read(self):
        section = None
        net = None
        pending = ""
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                where = f"{self.path}:{number}"
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                        if self.units != DBU:
                            raise ValueError(f"{where}: {self.units} units a micron, {DBU} expected")
                    elif re.match(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS|NONDEFAULTRULES)\s+\d+\s*;", stripped):
                        section = stripped.split()[0]
                    continue
                if stripped == f"END {section}":
                    if pending:
                        raise ValueError(f"{where}: {section} ends inside a statement")
                    section = None
                    continue
                if section == "NONDEFAULTRULES":
                    found = re.match(r"^\+ LAYER (\S+) WIDTH (\d+)", stripped)
                    if found:
                        layer, width = found.group(1), int(found.group(2))
                        self.wire_widths[layer] = max(width, self._regular_width(layer))
                    continue
                if section in ("VIAS", "COMPONENTS"):
                    pending = f"{pending} {stripped}".strip()
                    if not pending.endswith(";"):
                        continue
                    words = pending[:-1].split()
                    pending = ""
                    if words[0] != "-":
                        raise ValueError(f"{where}: unparsed {section} entry")
                    if section == "VIAS":
                        if "VIARULE" in words:
                            self.vias[words[1]] = via_shapes_from_rule(words[2:], where)
                        else:
                            self.vias[words[1]] = via_shapes_from_rects(words[2:], where)
                    else:
                        found = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                        if found:
                            self.components[words[1]] = {"master": words[2], "status": found.group(1),
                                                         "x": int(found.group(2)), "y": int(found.group(3)),
                                                         "orient": found.group(4)}
                        else:
                            self.components[words[1]] = {"master": words[2], "status": None}
                    continue
                if stripped.startswith("- "):
                    if "+ ROUTED" in stripped or "+ FIXED" in stripped:
                        raise ValueError(f"{where}: routing on the line of the net's name is not handled")
                    net = stripped.split()[1]
                elif stripped.startswith(self.ROUTE_STARTS):
                    self._route(section, net, stripped.rstrip(";").split(), where)
                    self.statements[section] += 1
                elif stripped.startswith(("+ RECT", "+ POLYGON", "+ VIA")):
                    raise ValueError(f"{where}: special shapes outside a route are not handled")

    def _points(self, words, where):
        points = []
        index = 0
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"{where}: unparsed point {' '.join(words[index:end + 1])}")
            x = points[-1][0] if values[0] == "*" and points else int(values[0])
            y = points[-1][1] if values[1] == "*" and points else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            points.append((x, y, extension))
            index = end + 1
        return points, index

    def _add(self, net, layer, rect, kind):
        if self._wanted(net, layer):
            self.shapes.append({"net": net, "layer": layer, "rect": rect, "kind": kind})

    def _route(self, section, net, words, where):
        index = 2 if words[0] == "+" else 1
        layer = words[index]
        index += 1
        special = section == "SPECIALNETS"
        width = None
        if special:
            width = int(words[index])
            index += 1
            while index < len(words) and words[index] == "+":
                if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    raise ValueError(f"{where}: special wiring option {words[index + 1]} is not handled")
        else:
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if words[index] == "TAPER" else 2
            width = self._regular_width(layer)
        if index >= len(words) or words[index] != "(":
            raise ValueError(f"{where}: no route points in '{' '.join(words)}'")
        points, used = self._points(words[index:], where)
        index += used
        half = width // 2
        for start, end in zip(points, points[1:]):
            if start[0] != end[0] and start[1] != end[1]:
                raise ValueError(f"{where}: diagonal wire")
            if special:
                along = 0
            else:
                along = max(half, start[2] or 0, end[2] or 0)
            if start[0] == end[0]:
                rect = (start[0] - half, min(start[1], end[1]) - along, start[0] + half, max(start[1], end[1]) + along)
            else:
                rect = (min(start[0], end[0]) - along, start[1] - half, max(start[0], end[0]) + along, start[1] + half)
            self._add(net, layer, rect, "wire")
        x, y = points[-1][0], points[-1][1]
        while index < len(words):
            word = words[index]
            if word == "RECT" and words[index + 1] == "(":
                values = [int(value) for value in words[index + 2:index + 6]]
                self._add(net, layer, (x + values[0], y + values[1], x + values[2], y + values[3]), "patch")
                index += 7
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                raise ValueError(f"{where}: virtual wiring is not handled")
            elif re.match(r"^[A-Za-z_][\w\[\]\.]*$", word):
                if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index + 1] != "N":
                        raise ValueError(f"{where}: via orientation {words[index + 1]} is not handled")
                    index += 1
                if index + 1 < len(words) and words[index + 1] == "DO":
                    raise ValueError(f"{where}: via arrays are not handled")
                placed = [(via_layer, shift(rect, x, y)) for via_layer, rect in self._via(word, where)]
                if any(self._wanted(net, via_layer) for via_layer, _ in placed):
                    self.via_placements.append({"net": net, "name": word, "at": (x, y), "shapes": placed})
                index += 1
            else:
                raise ValueError(f"{where}: unparsed word '{word}' in a route")
