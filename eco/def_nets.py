"""Nets and special nets of a routed DEF, by name without the DEF's escapes, its components,
rows, vias and nondefault rules, and the wire segments and shapes of a net's routes."""

import hashlib

PROPERTIES = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NONDEFAULTRULE", "SOURCE", "WEIGHT",
              "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY",
              "PROPERTY", "FIXEDBUMP"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("pins", "routes")

    def __init__(self, pins, routes):
        self.pins = pins
        self.routes = routes


class Row:
    __slots__ = ("name", "site", "x", "y", "orient", "sites", "step")

    def __init__(self, name, site, x, y, orient, sites, step):
        self.name = name
        self.site = site
        self.x = x
        self.y = y
        self.orient = orient
        self.sites = sites
        self.step = step


class Layout:
    def __init__(self, path):
        self.path = path
        self.digest = None
        self.units = None
        self.masters = {}
        self.places = {}
        self.tracks = {}
        self.grids = {}
        self.layers = []
        self.rows = []
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.special = {}


def split_net(path, number, text):
    """Name, pins and routes of one net statement. The routes keep the properties in their order
    and each wiring's paths sorted, so that a net whose wires were written again in another order
    reads as held."""
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{path}:{number}: unreadable net statement")
    name = plain(tokens[1])
    pins = []
    index = 2
    while tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"{path}:{number}: unreadable pin of net {name}")
        pins.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
        index += 4

    # properties and wirings, each a list of paths
    parts = []
    paths = None
    element = None
    for position in range(index, len(tokens) - 1):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1] if position + 1 < len(tokens) - 1 else ""
            if keyword not in PROPERTIES:
                raise DefError(f"{path}:{number}: unknown property '+ {keyword}' in net {name}")
            if keyword in WIRINGS:
                paths = []
                element = None
                parts.append(("+ " + keyword, paths))
            else:
                paths = None
                element = ["+"]
                parts.append((None, element))
        elif token == "NEW" and paths is not None:
            element = []
            paths.append(element)
        elif element is None and paths is not None:
            if token in WIRINGS and not paths:
                continue
            element = [token]
            paths.append(element)
        elif element is None:
            raise DefError(f"{path}:{number}: unexpected '{token}' in net {name}")
        else:
            element.append(token)

    text = []
    for head, body in parts:
        if head is None:
            text.append(" ".join(body))
        else:
            text.append(" ".join([head] + sorted("NEW " + " ".join(path) for path in body)))
    return name, frozenset(pins), " ".join(text)


def read(path):
    """Every net and special net of a DEF, and its components, rows, vias and nondefault rules. A
    line outside a statement, a count that differs from its section's header and two nets of one
    name without escapes stop the reading."""
    layout = Layout(path)
    digest = hashlib.sha256()
    section = None
    declared = 0
    statement = []
    start_line = 0
    seen = {"NETS": False, "SPECIALNETS": False}
    contents = {"COMPONENTS": layout.masters, "VIAS": layout.vias, "NONDEFAULTRULES": layout.rules,
            "NETS": layout.nets, "SPECIALNETS": layout.special}
    with open(path, "rb") as stream:
        for number, raw in enumerate(stream, 1):
            digest.update(raw)
            line = raw.decode()
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:1] in (["COMPONENTS"], ["VIAS"], ["NONDEFAULTRULES"]):
                    section = words[0]
                    declared = int(words[1])
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[:1] == ["ROW"]:
                    layout.rows.append(split_row(path, number, words))
                elif words[:1] == ["TRACKS"] and len(words) == 10:
                    layer = words[8]
                    if layer not in layout.tracks:
                        layout.layers.append(layer)
                    layout.tracks[layer] = min(int(words[6]), layout.tracks.get(layer, int(words[6])))
                    layout.grids[(layer, words[1])] = (int(words[2]), int(words[6]))
                elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                    if seen[section]:
                        raise DefError(f"{path}:{number}: a second {section} section")
                    seen[section] = True
                    declared = int(words[1])
                continue
            if stripped == f"END {section}":
                if statement:
                    raise DefError(f"{path}:{start_line}: statement without its end in {section}")
                if len(contents[section]) != declared:
                    raise DefError(f"{path}: {section} declares {declared} and holds {len(contents[section])}")
                section = None
                continue
            if not statement:
                if not stripped.startswith("- "):
                    raise DefError(f"{path}:{number}: unreadable line in {section}: {stripped[:80]}")
                start_line = number
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                split_component(path, start_line, text, layout)
                continue
            if section == "VIAS":
                name, rects = split_via(path, start_line, text)
                layout.vias[name] = rects
                continue
            if section == "NONDEFAULTRULES":
                name, widths = split_rule(path, start_line, text)
                layout.rules[name] = widths
                continue
            nets = contents[section]
            if section == "NETS":
                name, pins, routes = split_net(path, start_line, text)
            else:
                name, pins, routes = plain(text.split()[1]), None, " ".join(text.split())
            if name in nets:
                raise DefError(f"{path}:{start_line}: net {name} twice in {section}")
            nets[name] = Net(pins, routes)
    if section is not None:
        raise DefError(f"{path}: the {section} section has no end")
    for section, found in seen.items():
        if not found:
            raise DefError(f"{path}: no {section} section")
    layout.digest = digest.hexdigest()
    return layout


def split_row(path, number, words):
    """ROW name site x y orient DO columns BY 1 STEP step 0 ;"""
    try:
        if len(words) != 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[13] != ";":
            raise ValueError
        if int(words[9]) != 1 or int(words[12]) != 0 or words[5] not in ORIENTS:
            raise ValueError
        return Row(words[1], words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11]))
    except ValueError:
        raise DefError(f"{path}:{number}: unreadable row: {' '.join(words)}") from None


def split_component(path, number, text, layout):
    """Master of a component, and its origin and orientation where it is placed."""
    tokens = text.split()
    if len(tokens) < 4 or tokens[-1] != ";":
        raise DefError(f"{path}:{number}: unreadable component")
    name = plain(tokens[1])
    if name in layout.masters:
        raise DefError(f"{path}:{number}: component {name} twice")
    layout.masters[name] = tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                    raise ValueError
                layout.places[name] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            except (ValueError, IndexError):
                raise DefError(f"{path}:{number}: unreadable place of component {name}") from None


def split_via(path, number, text):
    """Name and shapes (layer, x0, y0, x1, y1) of a via of the VIAS section, given by its
    rectangles or by a via rule's parameters."""
    tokens = text.split()
    name = tokens[1]
    parts = {}
    rects = []
    index = 2
    try:
        while tokens[index] == "+":
            keyword = tokens[index + 1]
            if keyword == "RECT":
                layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                values = tokens[index:index + 8]
                if values[0::4] != ["(", "("] or values[3::4] != [")", ")"]:
                    raise ValueError
                x0, y0, x1, y1 = (int(value) for value in values[1:3] + values[5:7])
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 8
            elif keyword in ("VIARULE", "LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                             "OFFSET", "PATTERN"):
                count = {"VIARULE": 1, "LAYERS": 3, "CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                         "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}[keyword]
                parts[keyword] = tokens[index + 2:index + 2 + count]
                index += 2 + count
            else:
                raise ValueError
        if tokens[index] != ";" or index != len(tokens) - 1:
            raise ValueError
        if "VIARULE" not in parts:
            if not rects:
                raise ValueError
            return name, rects
        bottom, cut, top = parts["LAYERS"]
        width, height = (int(value) for value in parts["CUTSIZE"])
        across, up = (int(value) for value in parts["CUTSPACING"])
        enclosure = [int(value) for value in parts["ENCLOSURE"]]
        rows, columns = (int(value) for value in parts.get("ROWCOL", ("1", "1")))
        origin = [int(value) for value in parts.get("ORIGIN", ("0", "0"))]
        offset = [int(value) for value in parts.get("OFFSET", ("0", "0", "0", "0"))]
    except (ValueError, IndexError, KeyError):
        raise DefError(f"{path}:{number}: unreadable via {name}") from None

    # the cut array is centred on the via's origin, and each metal encloses it
    span_x = columns * width + (columns - 1) * across
    span_y = rows * height + (rows - 1) * up
    shapes = [(cut, origin[0] - span_x // 2, origin[1] - span_y // 2,
               origin[0] - span_x // 2 + span_x, origin[1] - span_y // 2 + span_y)]
    for layer, side, shift in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x0 = origin[0] + shift[0] - span_x // 2 - side[0]
        y0 = origin[1] + shift[1] - span_y // 2 - side[1]
        shapes.append((layer, x0, y0, x0 + span_x + 2 * side[0], y0 + span_y + 2 * side[1]))
    return name, shapes


def split_rule(path, number, text):
    """Name of a nondefault rule, and the wire width and extension it gives each layer (None
    where it gives no extension)."""
    tokens = text.split()
    name = tokens[1]
    widths = {}
    index = 2
    try:
        while tokens[index] == "+":
            keyword = tokens[index + 1]
            index += 2
            if keyword == "LAYER":
                layer = tokens[index]
                if tokens[index + 1] != "WIDTH":
                    raise ValueError
                width = int(tokens[index + 2])
                extension = None
                index += 3
                while tokens[index] in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                    if tokens[index] == "WIREEXT":
                        extension = int(tokens[index + 1])
                    index += 2
                widths[layer] = (width, extension)
            elif keyword in ("HARDSPACING",):
                continue
            elif keyword in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                raise ValueError
        if tokens[index] != ";" or index != len(tokens) - 1:
            raise ValueError
    except (ValueError, IndexError):
        raise DefError(f"{path}:{number}: unreadable nondefault rule {name}") from None
    return name, widths


def segments(routes):
    """The wire segments of a net's routes as (layer, x0, y0, x1, y1), in DEF units with x0 <= x1
    and y0 <= y1; vias and patches are left out."""
    found = []
    tokens = routes.split()
    index = 0
    count = len(tokens)
    layer = None
    point = None
    via_seen = False
    while index < count:
        token = tokens[index]
        if token == "+":
            layer = None
            index += 2
        elif token == "NEW":
            layer, point, via_seen = tokens[index + 1], None, False
            index += 2
        elif layer is None or token == ";":
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index += 6
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"unreadable point ( {' '.join(values)} )")
            if point is None and "*" in values:
                raise DefError(f"a first point ( {' '.join(values)} ) with '*'")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                if via_seen:
                    raise DefError("a wire after a via in one route statement")
                if (x, y) != point:
                    found.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
            point = (x, y)
            index = close + 1
        else:
            via_seen = True
            index += 1
    return found


def orient_point(x, y, orient):
    """A point turned about the origin as DEF's orientation turns it."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def orient_rect(rect, orient):
    x0, y0 = orient_point(rect[0], rect[1], orient)
    x1, y1 = orient_point(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Wiring:
    """What the shapes of routes need from the LEF and the DEF: default wire widths and the order
    of the routing layers, the vias of both, and the DEF's nondefault rules."""

    def __init__(self, widths, order, vias, rules):
        self.widths = widths
        self.order = order
        self.vias = vias
        self.rules = rules
        self.ends = {}
        for name, rects in vias.items():
            layers = sorted({rect[0] for rect in rects if rect[0] in order}, key=order.get)
            if len(layers) == 2:
                self.ends[name] = tuple(layers)


def shapes(routes, wiring, layers=None):
    """The shapes of a net's routes as (layer, x0, y0, x1, y1) in DEF units: wires with their
    width and end extensions, the via's rectangles on each layer, and patches; only those on
    `layers` where it is given."""
    tokens = routes.split()
    if "SUBNET" in tokens or "VPIN" in tokens:
        raise DefError("routes with a subnet or a virtual pin")
    rule = {}
    for index, token in enumerate(tokens[:-1]):
        if token == "NONDEFAULTRULE" and tokens[index - 1] == "+":
            if tokens[index + 1] not in wiring.rules:
                raise DefError(f"unknown nondefault rule {tokens[index + 1]}")
            rule = wiring.rules[tokens[index + 1]]

    found = []

    def keep(layer, x0, y0, x1, y1):
        if layers is None or layer in layers:
            found.append((layer, x0, y0, x1, y1))

    def start(name, tapered):
        if name not in wiring.widths:
            raise DefError(f"unknown routing layer {name}")
        width, extension = (wiring.widths[name], None) if tapered or name not in rule else rule[name]
        return name, width, width // 2 if extension is None else extension

    index = 0
    count = len(tokens)
    layer = None
    point = None
    while index < count:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            layer = None
            index += 2
            if keyword in WIRINGS and index < count and tokens[index] not in ("NEW", "+", ";"):
                layer, width, default = start(tokens[index], False)
                point = None
                index += 1
            continue
        if token == "NEW":
            layer, width, default = start(tokens[index + 1], False)
            point = None
            index += 2
            continue
        if layer is None or token == ";":
            index += 1
            continue
        if token in ("TAPER", "TAPERRULE"):
            if token == "TAPERRULE" and tokens[index + 1] not in wiring.rules:
                raise DefError(f"unknown taper rule {tokens[index + 1]}")
            if token == "TAPER":
                layer, width, default = start(layer, True)
                index += 1
            else:
                tapered = wiring.rules[tokens[index + 1]]
                width, extension = tapered.get(layer, (wiring.widths[layer], None))
                default = width // 2 if extension is None else extension
                index += 2
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "RECT":
            values = tokens[index + 1:index + 7]
            if point is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise DefError(f"unreadable patch RECT {' '.join(values)}")
            dx0, dy0, dx1, dy1 = (int(value) for value in values[1:5])
            keep(layer, point[0] + min(dx0, dx1), point[1] + min(dy0, dy1),
                 point[0] + max(dx0, dx1), point[1] + max(dy0, dy1))
            index += 7
            continue
        virtual = token == "VIRTUAL"
        if virtual:
            index += 1
            token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                raise DefError(f"unreadable point ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = default if len(values) == 2 else int(values[2])
            if point is not None and not virtual:
                (px, py, pe), low, high = point, width // 2, width - width // 2
                if py == y and px != x:
                    (left, left_end), (right, right_end) = sorted(((px, pe), (x, extension)))
                    keep(layer, left - left_end, y - low, right + right_end, y + high)
                elif px == x and py != y:
                    (bottom, bottom_end), (top, top_end) = sorted(((py, pe), (y, extension)))
                    keep(layer, x - low, bottom - bottom_end, x + high, top + top_end)
                elif (px, py) == (x, y):
                    reach = max(pe, extension, low)
                    keep(layer, x - reach, y - reach, x + reach, y + reach)
                else:
                    raise DefError(f"a diagonal wire from ( {px} {py} ) to ( {x} {y} )")
            point = (x, y, extension)
            index = close + 1
            continue
        if virtual:
            raise DefError("VIRTUAL without a point")

        # a via at the last point, after which the route goes on from its other layer
        if token not in wiring.vias:
            raise DefError(f"unknown via or keyword {token}")
        if point is None:
            raise DefError(f"via {token} before any point")
        orient = "N"
        if index + 1 < count and tokens[index + 1] in ORIENTS:
            orient = tokens[index + 1]
            index += 1
        for name, x0, y0, x1, y1 in wiring.vias[token]:
            box = orient_rect((x0, y0, x1, y1), orient)
            keep(name, point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])
        if token in wiring.ends:
            bottom, top = wiring.ends[token]
            if layer in (bottom, top):
                layer, width, default = start(top if layer == bottom else bottom, False)
                point = (point[0], point[1], default)
        index += 1
    return found
