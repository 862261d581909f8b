"""A bad copy of the ECO's final DEF with one new cell moved onto a row site under a held met1 wire
that runs along the only track where one of its pins can take a contact.

usage: bad_sites.py START.def FINAL.def REPORTS OUT_DIR TECH.lef CELLS.lef [LEF...]
OUT_DIR receives moved.def, and expected.txt with the two parts of the failure line that the check
must print: "cell NAME (" and "held net NET on met1".
"""

import sys

from check_sites import SIGNAL_USES, clearance, contact_points, load, outline, overlaps, placed
from def_nets import plain, shapes



def single_track(inputs, rows):
    """New cells, by name, with a signal pin on li1 alone whose contact points all lie on one
    met1 track, each with the orientation, the track's height over the row and the points' span
    in x from the cell's origin."""
    found = []
    for name in inputs.new:
        master = inputs.masters[inputs.final.masters[name]]
        if name not in inputs.final.places:
            continue
        for row in rows:
            box, geometry = placed(master, row.x, row.y, row.orient)
            pins = {}
            for pin, use, layer, rect in geometry:
                if pin is not None and use in SIGNAL_USES:
                    pins.setdefault(pin, []).append((layer, rect))
            for pin, rects in sorted(pins.items()):
                if any(layer != "li1" for layer, rect in rects):
                    continue
                points = list(contact_points([rect for layer, rect in rects], inputs))
                if points and len({y for x, y in points}) == 1:
                    xs = [x - row.x for x, y in points]
                    found.append((name, master, row.orient, points[0][1] - row.y, min(xs), max(xs)))
                    break
    return found


def main():
    start_path, final_path, reports, out = sys.argv[1:5]
    inputs = load(start_path, final_path, reports, sys.argv[5:])
    final = inputs.final
    blocks = [outline(inputs.masters[final.masters[name]], *place)
              for name, place in final.places.items() if inputs.masters[final.masters[name]].kind.startswith("BLOCK")]
    rows = {}
    for row in final.rows:
        rows.setdefault(row.y, []).append(row)
    base = min(rows)
    height = inputs.tech.sites[final.rows[0].site][1]
    samples = list({row.orient: row for row in final.rows}.values())
    cells = single_track(inputs, samples)
    if not cells:
        sys.exit("no new cell with a pin whose contact points lie on one track")

    # a held met1 wire along that track, over the pin's points and clear of the macros
    spot = None
    for net in inputs.held:
        for layer, x0, y0, x1, y1 in shapes(inputs.start.nets[net].routes, inputs.wiring, {"met1"}):
            if x1 - x0 < 3000 or y1 - y0 >= x1 - x0:
                continue
            for row in rows.get(base + (y0 - base) // height * height, []):
                for cell, master, orient, track, first, last in cells:
                    if orient != row.orient or (y0 + y1) // 2 != row.y + track:
                        continue
                    x = row.x + -(-(x0 + 300 - first - row.x) // row.step) * row.step
                    if x + last + 300 > x1 or x < row.x or x + master.width > row.x + row.sites * row.step:
                        continue
                    box, geometry = placed(master, x, row.y, row.orient)
                    if any(overlaps(box, block, 2 * height) for block in blocks):
                        continue
                    near = [("met1", (x0, y0, x1, y1), net)]
                    if any(f"held net {net} on met1" in failure
                           for failure in clearance(cell, master.name, geometry, near, inputs)):
                        spot = (cell, net, (x0, y0, x1, y1), x, row.y, row.orient)
                        break
                if spot:
                    break
            if spot:
                break
        if spot:
            break
    if spot is None:
        sys.exit("no held met1 wire along the track of a new cell's pin")
    cell, net, wire, x, y, orient = spot

    # the copy, with the cell's place changed
    moved = None
    with open(final_path) as source, open(f"{out}/moved.def", "w") as copy:
        section = False
        for line in source:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section and moved is None:
                words = line.split()
                if words[:1] == ["-"] and plain(words[1]) == cell:
                    if words[3:5] not in (["+", "PLACED"], ["+", "FIXED"]) or words[-1] != ";":
                        sys.exit(f"unexpected component line: {line.strip()}")
                    moved = line.strip()
                    line = f"    - {words[1]} {words[2]} + PLACED ( {x} {y} ) {orient} ;\n"
            copy.write(line)
    if moved is None:
        sys.exit(f"{cell} not found in {final_path}")
    print(f"moved {moved}")
    print(f"   to ( {x} {y} ) {orient}, under the met1 wire ({' '.join(map(str, wire))}) of held net {net}")
    with open(f"{out}/expected.txt", "w") as stream:
        stream.write(f"cell {cell} (\nheld net {net} on met1\n")


if __name__ == "__main__":
    main()
