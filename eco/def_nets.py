"""Nets and special nets of a routed DEF, by name without the DEF's escapes, and the wire
segments of a net's routes."""

import hashlib

PROPERTIES = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NONDEFAULTRULE", "SOURCE", "WEIGHT",
              "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY",
              "PROPERTY", "FIXEDBUMP"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("pins", "routes")

    def __init__(self, pins, routes):
        self.pins = pins
        self.routes = routes


class Layout:
    def __init__(self, path):
        self.path = path
        self.digest = None
        self.units = None
        self.masters = {}
        self.tracks = {}
        self.layers = []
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
    """Every net and special net of a DEF. A line outside a net statement, a count that differs
    from its section's header and two nets of one name without escapes stop the reading."""
    layout = Layout(path)
    digest = hashlib.sha256()
    section = None
    declared = 0
    statement = []
    start_line = 0
    seen = {"NETS": False, "SPECIALNETS": False}
    with open(path, "rb") as stream:
        for number, raw in enumerate(stream, 1):
            digest.update(raw)
            line = raw.decode()
            stripped = line.strip()
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    layout.masters[plain(words[1])] = words[2]
                elif stripped == "END COMPONENTS":
                    section = None
                continue
            if section is None:
                words = stripped.split()
                if words[:1] == ["COMPONENTS"]:
                    section = "COMPONENTS"
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[:1] == ["TRACKS"] and len(words) == 10:
                    layer = words[8]
                    if layer not in layout.tracks:
                        layout.layers.append(layer)
                    layout.tracks[layer] = min(int(words[6]), layout.tracks.get(layer, int(words[6])))
                elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                    if seen[section]:
                        raise DefError(f"{path}:{number}: a second {section} section")
                    seen[section] = True
                    declared = int(words[1])
                    nets = layout.nets if section == "NETS" else layout.special
                continue
            if stripped == f"END {section}":
                if statement:
                    raise DefError(f"{path}:{start_line}: net statement without its end")
                if len(nets) != declared:
                    raise DefError(f"{path}: {section} declares {declared} nets and holds {len(nets)}")
                section = None
                continue
            if not statement:
                if not stripped.startswith("- "):
                    raise DefError(f"{path}:{number}: unreadable line in {section}: {stripped[:80]}")
                start_line = number
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                if section == "NETS":
                    name, pins, routes = split_net(path, start_line, text)
                else:
                    name, pins, routes = plain(text.split()[1]), None, " ".join(text.split())
                if name in nets:
                    raise DefError(f"{path}:{start_line}: net {name} twice in {section}")
                nets[name] = Net(pins, routes)
                statement = []
    if section is not None:
        raise DefError(f"{path}: the {section} section has no end")
    for section, found in seen.items():
        if not found:
            raise DefError(f"{path}: no {section} section")
    layout.digest = digest.hexdigest()
    return layout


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
