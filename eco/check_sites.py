"""The new cells of the ECO's final layout against the wires that the ECO held, read from the
start's DEF, and against the rows and the other cells. Exit 1 on a broken rule, 2 on an input that
cannot be read.

usage: check_sites.py START.def FINAL.def REPORTS TECH.lef CELLS.lef [LEF...]
"""

import sys
from bisect import bisect_left
from collections import defaultdict

from def_nets import DefError, Wiring, orient_rect, plain, read, shapes

# A shape breaks the spacing when it comes nearer than this in both x and y, so corners count as
# square, as the stage's placement counts them.
SPACING = {"li1": 170, "met1": 140}
CUT_HALF = 85
PAD_HALF = (145, 115)
CHANGED_KINDS = ("created", "read", "endpoint", "swept", "repair")
TIE = "sky130_fd_sc_hd__conb_1"
SIGNAL_USES = ("SIGNAL", "CLOCK")
BIN = 10000
REACH = 1000


class LefError(Exception):
    pass


class Master:
    __slots__ = ("name", "kind", "width", "height", "pins", "obstructions")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}
        self.obstructions = []


class Tech:
    def __init__(self):
        self.widths = {}
        self.order = {}
        self.vias = {}
        self.sites = {}


def lef_lines(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def rect(path, number, words, units):
    """RECT [MASK n] x0 y0 x1 y1 ; in database units."""
    values = words[3:] if words[1:2] == ["MASK"] else words[1:]
    if len(values) != 5 or values[4] != ";":
        raise LefError(f"{path}:{number}: unreadable rectangle: {' '.join(words)}")
    x0, y0, x1, y1 = (round(float(value) * units) for value in values[:4])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_lef(paths, units):
    """Routing layers, sites and vias of the technology, and every master's size, class, pins and
    obstructions. A line that is not understood inside a via, a port or an obstruction stops the
    reading, as does a statement without its end."""
    tech = Tech()
    masters = {}
    for path in paths:
        block = []
        master = pin = None
        layer = None
        shapes_to = None
        for number, words in lef_lines(path):
            keyword = words[0]
            where = block[-1] if block else None

            # geometry of a via, a pin's port or an obstruction
            if where in ("VIA", "PORT", "OBS"):
                if keyword == "END":
                    if where == "VIA" and words[1:] != [via_name]:
                        raise LefError(f"{path}:{number}: unexpected {' '.join(words)} in via {via_name}")
                    block.pop()
                    if where == "OBS" and len(words) > 1:
                        raise LefError(f"{path}:{number}: unexpected {' '.join(words)}")
                elif keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None:
                        raise LefError(f"{path}:{number}: a rectangle before its layer")
                    shapes_to.append((layer, *rect(path, number, words, units)))
                elif keyword in ("RESISTANCE", "CLASS") and words[-1] == ";":
                    pass
                else:
                    raise LefError(f"{path}:{number}: unparsed line in {where}: {' '.join(words)}")
                continue

            if where == "PIN":
                if keyword == "PORT" and len(words) == 1:
                    block.append("PORT")
                    layer = None
                    shapes_to = master.pins[pin][1]
                elif keyword == "END" and words[1:] == [pin]:
                    block.pop()
                elif keyword == "USE" and len(words) == 3:
                    master.pins[pin][0] = words[1]
                elif words[-1] != ";":
                    raise LefError(f"{path}:{number}: unparsed line in pin {pin}: {' '.join(words)}")
                continue

            if where == "MACRO":
                if keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    master.pins.setdefault(pin, ["SIGNAL", []])
                    block.append("PIN")
                elif keyword == "OBS" and len(words) == 1:
                    block.append("OBS")
                    layer = None
                    shapes_to = master.obstructions
                elif keyword == "END" and words[1:] == [master.name]:
                    block.pop()
                    if master.width is None:
                        raise LefError(f"{path}: macro {master.name} has no size")
                    masters[master.name] = master
                elif keyword == "CLASS":
                    master.kind = " ".join(words[1:-1])
                elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    master.width = round(float(words[1]) * units)
                    master.height = round(float(words[3]) * units)
                elif keyword == "ORIGIN" and len(words) == 4:
                    if float(words[1]) != 0 or float(words[2]) != 0:
                        raise LefError(f"{path}:{number}: macro {master.name} has its origin off its corner")
                elif words[-1] != ";":
                    raise LefError(f"{path}:{number}: unparsed line in macro {master.name}: {' '.join(words)}")
                continue

            if where in ("LAYER", "SITE", "SKIP"):
                if keyword == "END" and words[1:] == [block_name]:
                    block.pop()
                elif where == "LAYER" and keyword == "TYPE" and words[1] == "ROUTING":
                    tech.order[block_name] = len(tech.order)
                elif where == "LAYER" and keyword == "WIDTH" and len(words) == 3 and block_name not in tech.widths:
                    tech.widths[block_name] = round(float(words[1]) * units)
                elif where == "SITE" and keyword == "SIZE" and len(words) == 5:
                    tech.sites[block_name] = (round(float(words[1]) * units), round(float(words[3]) * units))
                continue

            # statements of the library
            if keyword == "MACRO" and len(words) == 2:
                master = Master(words[1])
                block.append("MACRO")
            elif keyword == "VIA" and len(words) in (2, 3):
                via_name = words[1]
                tech.vias[via_name] = []
                shapes_to = tech.vias[via_name]
                layer = None
                block.append("VIA")
            elif keyword in ("LAYER", "SITE") and len(words) == 2:
                block_name = words[1]
                block.append(keyword)
            elif keyword in ("VIARULE", "NONDEFAULTRULE") and len(words) in (2, 3):
                block_name = words[1]
                block.append("SKIP")
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                block_name = keyword
                block.append("SKIP")
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                break
            elif words[-1] != ";":
                raise LefError(f"{path}:{number}: unparsed line: {' '.join(words)}")
        if block:
            raise LefError(f"{path}: {block[-1].lower()} without its end")
    for layer in tech.order:
        if layer not in tech.widths:
            raise LefError(f"routing layer {layer} has no width")
    return tech, masters


def listing(path, one_word):
    """Name and rest of each line of one of the stage's lists. A kind is one word, and a reason,
    which may be left out, may have several."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if one_word and (len(words) != 2 or words[1] not in CHANGED_KINDS):
                raise DefError(f"{path}:{number}: unreadable line: {line.strip()}")
            name = plain(words[0])
            if name in found:
                raise DefError(f"{path}:{number}: {name} listed twice")
            found[name] = " ".join(words[1:])
    return found


def overlaps(a, b, gap):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def um(*values):
    return " ".join(f"{value / 1000:.3f}" for value in values)


def outline(master, x, y, orient):
    turned = orient_rect((0, 0, master.width, master.height), orient)
    return (x, y, x + turned[2] - turned[0], y + turned[3] - turned[1])


def placed(master, x, y, orient):
    """The box and shapes (pin or None, use, layer, rect) of a master placed at (x, y)."""
    turned = orient_rect((0, 0, master.width, master.height), orient)
    dx, dy = x - turned[0], y - turned[1]

    def move(box):
        box = orient_rect(box, orient)
        return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)

    found = []
    for pin, (use, rects) in master.pins.items():
        for layer, *box in rects:
            found.append((pin, use, layer, move(box)))
    for layer, *box in master.obstructions:
        found.append((None, None, layer, move(box)))
    return move((0, 0, master.width, master.height)), found


class Inputs:
    pass


def load(start_path, final_path, reports, lefs):
    inputs = Inputs()
    inputs.changed = listing(f"{reports}/changed_nets.txt", True)
    inputs.released = listing(f"{reports}/released_nets.txt", False)
    inputs.start = read(start_path)
    inputs.final = read(final_path)
    if inputs.start.units != 1000 or inputs.final.units != 1000:
        raise DefError("the DEFs must give 1000 database units a micron")
    tech, inputs.masters = read_lef(lefs, 1000)
    inputs.tech = tech
    unsized = sorted({row.site for row in inputs.final.rows if row.site not in tech.sites})
    if unsized:
        raise DefError(f"{final_path}: row sites missing from the LEF files: {' '.join(unsized)}")
    vias = dict(tech.vias)
    vias.update(inputs.start.vias)
    inputs.wiring = Wiring(tech.widths, tech.order, vias, inputs.start.rules)
    for grid in (("met1", "Y"), ("met2", "X")):
        if grid not in inputs.final.grids:
            raise DefError(f"{final_path}: no {grid[0]} tracks in {grid[1]}")
    inputs.met1_track = inputs.final.grids[("met1", "Y")]
    inputs.met2_track = inputs.final.grids[("met2", "X")]
    if not inputs.final.rows:
        raise DefError(f"{final_path}: no rows")

    unknown = sorted({master for master in inputs.final.masters.values() if master not in inputs.masters})
    if unknown:
        raise DefError(f"{final_path}: masters missing from the LEF files: {' '.join(unknown[:10])}")

    # Start nets that the final layout no longer has lost their wires with their swept cells.
    inputs.removed = [name for name in inputs.start.nets if name not in inputs.final.nets]
    inputs.held = sorted(name for name in inputs.start.nets if name not in inputs.changed
                         and name not in inputs.released and name in inputs.final.nets)
    inputs.new = sorted(name for name, master in inputs.final.masters.items()
                        if name not in inputs.start.masters and inputs.masters[master].kind != "CORE SPACER")
    return inputs


def gather(inputs, boxes):
    """Held shapes on li1 and met1 within reach of each box, as (layer, rect, net), and the count
    of held nets with such shapes and of their shapes on each layer."""
    bins = defaultdict(list)
    for index, box in enumerate(boxes):
        for bx in range((box[0] - REACH) // BIN, (box[2] + REACH) // BIN + 1):
            for by in range((box[1] - REACH) // BIN, (box[3] + REACH) // BIN + 1):
                bins[(bx, by)].append(index)
    near = [[] for _ in boxes]
    wired = 0
    counts = {"li1": 0, "met1": 0}
    for name in inputs.held:
        found = shapes(inputs.start.nets[name].routes, inputs.wiring, SPACING)
        if found:
            wired += 1
        for layer, *box in found:
            counts[layer] += 1
            seen = set()
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    for index in bins.get((bx, by), ()):
                        if index in seen:
                            continue
                        seen.add(index)
                        if overlaps(box, boxes[index], REACH):
                            near[index].append((layer, tuple(box), name))
    return near, wired, counts


def contact_points(rects, inputs):
    """Points of a pin's li1 rectangles where a contact fits, on a met1 track and on a met2 track
    or the rectangle's middle."""
    y_start, y_step = inputs.met1_track
    x_start, x_step = inputs.met2_track
    for x0, y0, x1, y1 in rects:
        left, right, bottom, top = x0 + CUT_HALF, x1 - CUT_HALF, y0 + CUT_HALF, y1 - CUT_HALF
        if left > right or bottom > top:
            continue
        xs = {(left + right) // 2}
        xs.update(range(x_start - (x_start - left) // x_step * x_step, right + 1, x_step))
        for y in range(y_start - (y_start - bottom) // y_step * y_step, top + 1, y_step):
            for x in sorted(xs):
                yield x, y


def clearance(cell, master, geometry, near, inputs):
    """Failures of the spacing and contact rules of one placed cell."""
    failures = []

    # spacing of obstructions and signal pins from held shapes, the nearest pair of each net
    closest = {}
    for pin, use, layer, box in geometry:
        if layer not in SPACING or (pin is not None and use not in SIGNAL_USES):
            continue
        for held_layer, held_box, net in near:
            if held_layer != layer or not overlaps(box, held_box, SPACING[layer]):
                continue
            gap = max(held_box[0] - box[2], box[0] - held_box[2], held_box[1] - box[3], box[1] - held_box[3])
            key = (pin or "obstruction", layer, net)
            if key not in closest or gap < closest[key][0]:
                closest[key] = (gap, box, held_box)
    for (shape, layer, net), (gap, box, held_box) in sorted(closest.items()):
        what = f"pin {shape}" if shape != "obstruction" else "obstruction"
        distance = "overlaps" if gap < 0 else f"is {gap / 1000:.3f} um from"
        failures.append(f"spacing: cell {cell} ({master}) {what} on {layer} at ({um(*box)}) {distance} "
                        f"held net {net} on {layer} at ({um(*held_box)}), under {SPACING[layer] / 1000:.2f} um")

    # a contact to met1 on some track point of each pin that has no met1 of its own
    held_met1 = [(box, net) for layer, box, net in near if layer == "met1"]
    pins = defaultdict(list)
    own_met1 = {}
    for pin, use, layer, box in geometry:
        if pin is not None and use not in SIGNAL_USES:
            continue
        if layer == "met1":
            own_met1.setdefault(pin, []).append(box)
        elif layer == "li1" and pin is not None:
            pins[pin].append(box)
    for pin, rects in sorted(pins.items()):
        if pin in own_met1:
            continue
        own = [box for other, boxes in own_met1.items() if other != pin for box in boxes]
        blockers = set()
        points = 0
        reached = False
        for x, y in contact_points(rects, inputs):
            points += 1
            pad = (x - PAD_HALF[0], y - PAD_HALF[1], x + PAD_HALF[0], y + PAD_HALF[1])
            hits = {net for box, net in held_met1 if overlaps(pad, box, SPACING["met1"])}
            if any(overlaps(pad, box, SPACING["met1"]) for box in own):
                hits.add(None)
            if not hits:
                reached = True
                break
            blockers |= hits
        if reached:
            continue
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        if not points:
            failures.append(f"contact: cell {cell} ({master}) pin {pin} at ({um(*box)}) has no point on the "
                            f"tracks where a contact fits")
            continue
        named = [f"held net {net} on met1" for net in sorted(net for net in blockers if net is not None)]
        if None in blockers:
            named.append("the cell's own met1")
        failures.append(f"contact: cell {cell} ({master}) pin {pin} at ({um(*box)}) has no contact point "
                        f"of {points} clear of {', '.join(named)}")
    return failures


def main():
    if len(sys.argv) < 6:
        print(__doc__.strip())
        sys.exit(2)
    start_path, final_path, reports = sys.argv[1:4]
    try:
        inputs = load(start_path, final_path, reports, sys.argv[4:])
    except (OSError, ValueError, DefError, LefError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        sys.exit(2)
    final = inputs.final
    failures = []
    failed = defaultdict(int)

    # the new cells as placed
    cells = []
    for name in inputs.new:
        master = inputs.masters[final.masters[name]]
        if name not in final.places:
            failures.append(f"place: cell {name} ({master.name}) is not placed")
            failed["place"] += 1
            continue
        box, geometry = placed(master, *final.places[name])
        cells.append((name, master, box, geometry))
    try:
        near, wired, counts = gather(inputs, [box for name, master, box, geometry in cells])
    except (DefError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the held wiring of {start_path}: {error}")
        sys.exit(2)
    for (name, master, box, geometry), held in zip(cells, near):
        for failure in clearance(name, master.name, geometry, held, inputs):
            failures.append(failure)
            failed[failure.split(":")[0]] += 1

    # rows, overlaps and the tie cells' free sites, against every cell but fill
    rows = defaultdict(list)
    for row in final.rows:
        rows[row.y].append(row)
    height = min(inputs.tech.sites[row.site][1] for row in final.rows)
    occupied = defaultdict(list)
    tall = []
    for name, (x, y, orient) in final.places.items():
        master = inputs.masters[final.masters[name]]
        if master.kind == "CORE SPACER":
            continue
        box = outline(master, x, y, orient)
        if box[3] - box[1] > height:
            tall.append((box, name))
        else:
            for band in range(box[1] // height, (box[3] - 1) // height + 1):
                occupied[band].append((box[0], box[2], box[1], box[3], name))
    for band in occupied.values():
        band.sort()
    widest = max(item[1] - item[0] for band in occupied.values() for item in band)

    def beside(box, name):
        found = {other for other_box, other in tall if other != name and overlaps(box, other_box, 0)}
        for band in range(box[1] // height, (box[3] - 1) // height + 1):
            entries = occupied.get(band, [])
            for x0, x1, y0, y1, other in entries[bisect_left(entries, (box[0] - widest,)):]:
                if x0 >= box[2]:
                    break
                if other != name and overlaps(box, (x0, y0, x1, y1), 0):
                    found.add(other)
        return sorted(found)

    new = set(inputs.new)
    for name, master, box, geometry in cells:
        x, y, orient = final.places[name]
        row = next((row for row in rows.get(box[1], []) if row.x <= box[0] and box[2] <= row.x + row.sites * row.step
                    and (box[0] - row.x) % row.step == 0), None)
        if row is None:
            failures.append(f"site: cell {name} ({master.name}) at ({um(x, y)}) is on no row site")
            failed["site"] += 1
        elif row.orient != orient:
            failures.append(f"site: cell {name} ({master.name}) at ({um(x, y)}) is {orient} on row {row.name}, "
                            f"which is {row.orient}")
            failed["site"] += 1
        for other in beside(box, name):
            if other in new and other < name:
                continue
            kind = "new" if other in new else "start"
            failures.append(f"overlap: cell {name} ({master.name}) at ({um(x, y)}) overlaps {kind} cell {other}")
            failed["overlap"] += 1
        if master.name == TIE and row is not None:
            for side, site in (("left", (box[0] - row.step, box[1], box[0], box[3])),
                               ("right", (box[2], box[1], box[2] + row.step, box[3]))):
                if site[0] < row.x or site[2] > row.x + row.sites * row.step:
                    failures.append(f"tie: cell {name} at ({um(x, y)}) has no {side} site, at the row's end")
                    failed["tie"] += 1
                elif beside(site, name):
                    failures.append(f"tie: cell {name} at ({um(x, y)}) has {' '.join(beside(site, name))} on its "
                                    f"{side} site")
                    failed["tie"] += 1

    # report
    for failure in failures:
        print(f"FAIL {failure}")
    spares = sum(1 for name in inputs.new if name.startswith("spare_"))
    listed = sum(1 for name in inputs.start.nets if name in inputs.changed or name in inputs.released)
    rows_out = [("new cells checked", len(cells)),
                ("  spare cells", spares),
                ("  tie cells", sum(1 for name, master, box, geometry in cells if master.name == TIE)),
                ("  diodes", sum(1 for name, master, box, geometry in cells if "diode" in master.name)),
                ("start nets", len(inputs.start.nets)),
                ("  changed or released", listed),
                ("  removed with swept cells", len(inputs.removed)),
                ("  held", len(inputs.held)),
                ("  held, with wires on li1 or met1", wired),
                ("held shapes on li1", counts["li1"]),
                ("held shapes on met1", counts["met1"]),
                ("held shapes near new cells", sum(len(held) for held in near))]
    rows_out += [(f"{kind} failures", failed[kind]) for kind in ("place", "spacing", "contact", "site", "overlap", "tie")]
    for label, value in rows_out:
        print(f"{label:<40} {value:>9,}")
    print(f"new cells clear of the held wires and on free sites: {'FAILED' if failures else 'yes'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
