"""A metal-only change against its start: every cell of the start, fill included, in the same
place with the same master and no other cell; no li1 wire on a changed net, whose li1 may only
be its pin landings; nothing on via4 or met5 changed. The masks that the changed nets touch are
listed. Exit 1 on a broken rule, 2 on an input that cannot be read.

usage: check_layout.py START.def FINAL.def REPORTS OUT LEF...
"""

import os
import sys
from collections import Counter

from check_sites import listing, read_lef
from def_nets import DefError, Wiring, read, segments, shapes

SHOWN = 10
UNCHANGED_LAYERS = ("via4", "met5")


def first(items):
    items = sorted(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return " ".join(str(item) for item in items[:SHOWN]) + more


def main():
    if len(sys.argv) < 6:
        print(__doc__.strip())
        sys.exit(2)
    start_path, final_path, reports, out = sys.argv[1:5]
    lefs = sys.argv[5:]
    try:
        changed = listing(f"{reports}/changed_nets.txt", False)
        start = read(start_path)
        final = read(final_path)
        tech, masters = read_lef(lefs, start.units)
        vias = dict(tech.vias)
        vias.update(start.vias)
        vias.update(final.vias)
        wiring = Wiring(tech.widths, tech.order, vias, start.rules)
        before = {name: Counter(shapes(start.nets[name].routes, wiring)) for name in changed if name in start.nets}
        after = {name: Counter(shapes(final.nets[name].routes, wiring)) for name in changed if name in final.nets}
        li1 = {name: [wire for wire in segments(final.nets[name].routes) if wire[0] == "li1"] for name in after}
    except (OSError, KeyError, ValueError, DefError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        sys.exit(2)
    failures = []

    # cells, fill and taps included
    added = set(final.masters) - set(start.masters)
    removed = set(start.masters) - set(final.masters)
    resized = {name for name in set(start.masters) & set(final.masters) if start.masters[name] != final.masters[name]}
    moved = {name for name in set(start.places) & set(final.places) - resized if start.places[name] != final.places[name]}
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {label}: {first(names)}")

    # the changed nets' shapes by layer, and their wires on li1
    unknown = [name for name in changed if name not in final.nets]
    if unknown:
        failures.append(f"{len(unknown)} changed nets are missing from the final DEF: {first(unknown)}")
    masks = Counter()
    gone = Counter()
    for name in changed:
        new = after.get(name, Counter()) - before.get(name, Counter())
        old = before.get(name, Counter()) - after.get(name, Counter())
        for shape, count in new.items():
            masks[shape[0]] += count
        for shape, count in old.items():
            gone[shape[0]] += count
    wired = {name: wires for name, wires in li1.items() if wires}
    if wired:
        failures.append(f"{len(wired)} changed nets have li1 wires: {first(wired)}")
    touched = sorted(set(masks) | set(gone), key=lambda layer: (tech.order.get(layer, 99), layer))
    for layer in UNCHANGED_LAYERS:
        if layer in touched:
            failures.append(f"shapes on {layer} changed: {masks[layer]} added, {gone[layer]} removed")

    os.makedirs(out, exist_ok=True)
    with open(f"{out}/masks.tsv", "w") as stream:
        stream.write("layer\tshapes_added\tshapes_removed\n")
        for layer in touched:
            stream.write(f"{layer}\t{masks[layer]}\t{gone[layer]}\n")
    lines = [f"cells of the start {len(start.masters):,}, in the final layout {len(final.masters):,}",
             f"changed nets {len(changed)}",
             "layers touched by the changed nets: " + " ".join(touched)]
    lines += [f"  {layer:<6} {masks[layer]:>6} shapes added {gone[layer]:>6} removed" for layer in touched]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"metal-only change: {'FAILED' if failures else 'base layers and cells as in the start'}")
    text = "\n".join(lines)
    print(text)
    with open(f"{out}/summary.txt", "w") as stream:
        stream.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
