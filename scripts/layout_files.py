"""Layout file readers for the project's own checks."""

import gzip
import re
from dataclasses import dataclass, field


@dataclass
class Rect:
    layer: str
    x0: float
    y0: float
    x1: float
    y1: float

    @property
    def cx(self):
        return (self.x0 + self.x1) / 2

    @property
    def cy(self):
        return (self.y0 + self.y1) / 2


@dataclass
class Macro:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    rect: Rect = None


@dataclass
class Layout:
    design: str = ""
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)


def _open(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_lef(paths, macros=None):
    """Macros of LEF files: size, class, pin shapes and obstructions."""
    macros = {} if macros is None else macros
    for path in paths:
        macro = pin = None
        in_obs = False
        layer = ""
        with _open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif key == "CLASS" and pin is None and not in_obs:
                    macro.cls = words[1]
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "OBS":
                    in_obs = True
                elif key == "END" and in_obs:
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = [float(v) for v in words[1:5] if v != "MASK"]
                    rect = Rect(layer, *values[-4:])
                    if in_obs:
                        macro.obstructions.append(rect)
                    elif pin is not None:
                        macro.pins[pin].append(rect)
    return macros


def _statements(text):
    """DEF statements as word lists, each with the section it stands in."""
    section = ""
    words = []
    for line in text:
        for word in line.split():
            if word == ";":
                if words:
                    yield section, words
                words = []
                continue
            if not words and word == "END":
                words = ["END"]
                continue
            if words == ["END"]:
                section = ""
                words = []
                continue
            if word.endswith(";") and word != ";":
                words.append(word[:-1])
                yield section, words
                words = []
                continue
            words.append(word)
            if len(words) == 1 and word in (
                "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
                "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
            ):
                section = word
        # A section header line ends with ';', handled above


def _points(words, start):
    """Coordinates of '( x y )' groups from index start, '*' repeating the last."""
    points = []
    last = (0, 0)
    index = start
    while index < len(words) and words[index] == "(":
        x, y = words[index + 1], words[index + 2]
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
        index += 4
    return points, index


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, blockages, special wires, nets, regions and groups of a DEF file."""
    layout = Layout()
    with _open(path) as text:
        for section, words in _statements(text):
            head = words[0]
            if section in ("", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS") or head in (
                "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
            ):
                if head == "DESIGN":
                    layout.design = words[1]
                elif head == "UNITS":
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    points, _ = _points(words, 1)
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    u = layout.units
                    layout.die = (min(xs) / u, min(ys) / u, max(xs) / u, max(ys) / u)
                elif head == "ROW":
                    u = layout.units
                    layout.rows.append((words[2], int(words[3]) / u, int(words[4]) / u,
                                        int(words[7]) * int(words[11]) / u))
                continue
            if head != "-":
                continue
            u = layout.units
            if section == "COMPONENTS":
                name, master = unescape(words[1]), words[2]
                status, x, y, orient = "", 0, 0, "N"
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        status = word
                        x, y = int(words[index + 2]), int(words[index + 3])
                        orient = words[index + 5]
                layout.components[name] = Component(name, master, status, x / u, y / u, orient)
            elif section == "PINS":
                name = unescape(words[1])
                pin = Pin(name, _after(words, "DIRECTION"), _after(words, "USE", "SIGNAL"))
                if "LAYER" in words:
                    index = words.index("LAYER")
                    pin.layer = words[index + 1]
                    shape, _ = _points(words, index + 2)
                for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if key in words:
                        index = words.index(key)
                        pin.x, pin.y = int(words[index + 2]) / u, int(words[index + 3]) / u
                        if pin.layer:
                            (ax, ay), (bx, by) = shape[0], shape[1]
                            orient = words[index + 5]
                            if orient in ("E", "W", "FE", "FW"):
                                ax, ay, bx, by = ay, ax, by, bx
                            pin.rect = Rect(pin.layer, pin.x + min(ax, bx) / u, pin.y + min(ay, by) / u,
                                            pin.x + max(ax, bx) / u, pin.y + max(ay, by) / u)
                layout.pins[name] = pin
            elif section == "BLOCKAGES":
                kind = "LAYER" if words[1] == "LAYER" else "PLACEMENT"
                layer = words[2] if kind == "LAYER" else ""
                index = words.index("RECT") if "RECT" in words else None
                if index is not None:
                    points, _ = _points(words, index + 1)
                    (x0, y0), (x1, y1) = points
                    layout.blockages.append(Rect(layer or "PLACEMENT", x0 / u, y0 / u, x1 / u, y1 / u))
            elif section == "SPECIALNETS":
                name = unescape(words[1])
                layout.special[name] = _special_wires(words, u)
            elif section == "NETS":
                name = unescape(words[1])
                members = []
                index = 2
                while index < len(words) and words[index] == "(":
                    members.append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                layout.nets[name] = members
            elif section == "REGIONS":
                points, _ = _points(words, 2)
                layout.regions[unescape(words[1])] = [
                    Rect("REGION", a[0] / u, a[1] / u, b[0] / u, b[1] / u) for a, b in zip(points[::2], points[1::2])]
            elif section == "GROUPS":
                end = words.index("+") if "+" in words else len(words)
                region = words[words.index("REGION") + 1] if "REGION" in words else ""
                layout.groups[unescape(words[1])] = (region, [unescape(word) for word in words[2:end]])
    return layout


def _after(words, key, default=""):
    return words[words.index(key) + 1] if key in words else default


def _special_wires(words, units):
    """Rectangles of the wires (not vias) of one special net."""
    rects = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            layer, width = words[index + 1], int(words[index + 2])
            probe = index + 3
            while probe < len(words) and words[probe] != "(" and words[probe] not in ("NEW", "+"):
                probe += 1
            while probe < len(words) and words[probe] == "+" and words[probe + 1] in ("SHAPE", "MASK", "STYLE"):
                probe += 3
            if probe < len(words) and words[probe] == "(":
                points, after = _points(words, probe)
                half = width / 2
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if ay == by:
                        rects.append(Rect(layer, min(ax, bx) / units, (ay - half) / units,
                                          max(ax, bx) / units, (ay + half) / units))
                    else:
                        rects.append(Rect(layer, (ax - half) / units, min(ay, by) / units,
                                          (ax + half) / units, max(ay, by) / units))
                index = after
                continue
        index += 1
    return rects


def read_settings(path):
    """Variables set in a make include: 'export NAME = VALUE' or 'NAME := VALUE'."""
    settings = {}
    with open(path) as text:
        for line in re.sub(r"\\\n", " ", text.read()).splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def vt_of(master):
    """Threshold flavour of an ASAP7 cell, from its name's suffix."""
    for suffix, flavour in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if master.endswith(suffix):
            return flavour
    return ""


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
