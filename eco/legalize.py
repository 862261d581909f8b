"""Places new cells on free sites where no held wire meets them.

A place is taken only where the cell's obstructions and signal pins on li1 and met1 keep the
layer's spacing from every held shape on that layer, and where each signal pin keeps at least one
point on a met1 track at which a contact to met1 fits and its met1 pad keeps the spacing from
held met1 and from the cell's own met1. Held wires are never
moved, so a cell that broke either rule could not be mended later.

usage: legalize.py DUMP OUT
DUMP lines (database units):
  site WIDTH HEIGHT
  row ORIGIN_X Y SITES ORIENT
  block X0 X1 Y0 Y1                    a placed cell that stays
  held LAYER X0 Y0 X1 Y1               a held shape on li1 or met1
  master NAME WIDTH HEIGHT TIE
  shape MASTER KIND LAYER X0 Y0 X1 Y1  KIND: obs, or the signal pin's name
  cell NAME MASTER X Y                 in the order of placement, at its wanted origin
OUT lines: NAME X Y ORIENT
"""

import sys
from collections import defaultdict

SPACING = {"li1": 170, "met1": 140}
CUT_HALF = 85
PAD_HALF = (145, 115)
BUCKET = 2000
MET1_OFFSET, MET1_PITCH = 170, 340
MET2_OFFSET, MET2_PITCH = 230, 460
MAX_ROWS = 400


class Held:
    def __init__(self, row_base, row_height):
        self.row_base = row_base
        self.row_height = row_height
        self.buckets = {"li1": defaultdict(list), "met1": defaultdict(list)}

    def rows(self, bottom, top):
        first = (bottom - self.row_base) // self.row_height
        last = (top - 1 - self.row_base) // self.row_height
        return range(first, last + 1)

    def add(self, layer, box):
        reach = 400
        x0, y0, x1, y1 = box
        for row in self.rows(y0 - reach, y1 + reach):
            for bucket in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
                self.buckets[layer][(row, bucket)].append(box)

    def near(self, layer, row, x0, x1):
        seen = set()
        for bucket in range(x0 // BUCKET, x1 // BUCKET + 1):
            for box in self.buckets[layer].get((row, bucket), ()):
                if box not in seen:
                    seen.add(box)
                    yield box


def overlaps(a, b, gap):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def transform(rect, orient, height, x, y):
    x0, y0, x1, y1 = rect
    if orient == "MX":
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def accessible(rects, blockers):
    """True if a contact on some point of the pin's li1 rects, on a met1 track and a met2 track
    or the rect's middle, has a met1 pad that keeps the spacing from every blocker."""
    for x0, y0, x1, y1 in rects:
        left, right = x0 + CUT_HALF, x1 - CUT_HALF
        bottom, top = y0 + CUT_HALF, y1 - CUT_HALF
        if left > right or bottom > top:
            continue
        xs = {(left + right) // 2}
        xs.update(range(MET2_OFFSET + -(-(left - MET2_OFFSET) // MET2_PITCH) * MET2_PITCH, right + 1, MET2_PITCH))
        ys = range(MET1_OFFSET + -(-(bottom - MET1_OFFSET) // MET1_PITCH) * MET1_PITCH, top + 1, MET1_PITCH)
        for y in ys:
            for x in sorted(xs):
                pad = (x - PAD_HALF[0], y - PAD_HALF[1], x + PAD_HALF[0], y + PAD_HALF[1])
                if not any(overlaps(pad, blocker, SPACING["met1"]) for blocker in blockers):
                    return True
    return False


def main():
    dump, out = sys.argv[1:3]
    rows = []
    blocks = defaultdict(list)
    held_boxes = []
    masters = {}
    shapes = defaultdict(list)
    cells = []
    with open(dump) as listing:
        for line in listing:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "site":
                site_width, row_height = int(words[1]), int(words[2])
            elif kind == "row":
                rows.append((int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif kind == "block":
                blocks[int(words[3])].append((int(words[1]), int(words[2]), int(words[3]), int(words[4])))
            elif kind == "held":
                held_boxes.append((words[1], tuple(int(value) for value in words[2:6])))
            elif kind == "master":
                masters[words[1]] = (int(words[2]), int(words[3]), words[4] == "1")
            elif kind == "shape":
                shapes[words[1]].append((words[2], words[3], tuple(int(value) for value in words[4:8])))
            elif kind == "cell":
                cells.append((words[1], words[2], int(words[3]), int(words[4])))
            else:
                raise SystemExit(f"{dump}: unparsed line: {line.rstrip()}")
    if not rows:
        raise SystemExit(f"{dump}: no rows")

    row_base = min(row[1] for row in rows)
    held = Held(row_base, row_height)
    for layer, box in held_boxes:
        held.add(layer, box)

    # free intervals of each row, from the cells that stay
    taken = defaultdict(list)
    for y_blocks in blocks.values():
        for x0, x1, y0, y1 in y_blocks:
            for row in held.rows(y0, y1):
                taken[row].append((x0, x1))
    free = defaultdict(list)
    orients = {}
    for origin, y, count, orient in rows:
        index = (y - row_base) // row_height
        orients[index] = orient
        end = origin + count * site_width
        position = origin
        for left, right in sorted(taken[index]) + [(end, end)]:
            start = origin + -(-(max(position, origin) - origin) // site_width) * site_width
            stop = origin + (min(left, end) - origin) // site_width * site_width
            if stop > start:
                free[index].append([start, stop])
            position = max(position, right)
            if position >= end:
                break
    for index in free:
        free[index].sort()

    def fits(master, orient, x, y, row):
        width, height, tie = masters[master]
        geometry = [(kind, layer, transform(rect, orient, height, x, y)) for kind, layer, rect in shapes[master]]
        near = {layer: list(held.near(layer, row, x - 1000, x + width + 1000)) for layer in ("li1", "met1")}
        pins = defaultdict(list)
        own_met1 = []
        met1_pins = set()
        for kind, layer, rect in geometry:
            for box in near.get(layer, ()):
                if overlaps(rect, box, SPACING[layer]):
                    return False
            if kind != "obs" and layer == "li1":
                pins[kind].append(rect)
            if layer == "met1":
                own_met1.append(rect)
                if kind != "obs":
                    met1_pins.add(kind)
        # a pin with its own met1, clear of held met1 as checked above, is reached on met1
        return all(accessible(rects, near["met1"] + own_met1) for pin, rects in pins.items() if pin not in met1_pins)

    placed = []
    for name, master, target_x, target_y in cells:
        width, height, tie = masters[master]
        margin = site_width if tie else 0
        need = width + 2 * margin
        home = (target_y - row_base) // row_height
        best = None
        for ring in range(MAX_ROWS):
            if best is not None and ring * row_height > best[0]:
                break
            for index in sorted({home - ring, home + ring}):
                if index not in free:
                    continue
                y = row_base + index * row_height
                dy = abs(y - target_y)
                if best is not None and dy > best[0]:
                    continue
                candidates = []
                for position, (left, right) in enumerate(free[index]):
                    if right - left < need:
                        continue
                    lowest = left + margin
                    highest = right - need + margin
                    wanted = min(max(target_x, lowest), highest)
                    wanted = lowest + (wanted - lowest) // site_width * site_width
                    candidates.append((abs(wanted - target_x), wanted, lowest, highest, position))
                candidates.sort()
                for distance, wanted, lowest, highest, position in candidates:
                    if best is not None and distance + dy >= best[0]:
                        break
                    steps = max((wanted - lowest) // site_width, (highest - wanted) // site_width) + 1
                    for step in range(steps):
                        done = False
                        for x in ([wanted] if step == 0 else [wanted - step * site_width, wanted + step * site_width]):
                            if x < lowest or x > highest:
                                continue
                            cost = abs(x - target_x) + dy
                            if best is not None and cost >= best[0]:
                                done = True
                                continue
                            if fits(master, orients[index], x, y, index):
                                best = (cost, index, position, x)
                                done = True
                        if done:
                            break
        if best is None:
            raise SystemExit(f"no free site clear of held wires for {name} ({master})")
        cost, index, position, x = best
        left, right = free[index][position]
        pieces = []
        if x - margin > left:
            pieces.append([left, x - margin])
        if right > x - margin + need:
            pieces.append([x - margin + need, right])
        free[index][position:position + 1] = pieces
        placed.append((name, x, row_base + index * row_height, orients[index], cost))

    with open(out, "w") as listing:
        for name, x, y, orient, cost in placed:
            listing.write(f"{name} {x} {y} {orient} {cost}\n")


if __name__ == "__main__":
    main()
