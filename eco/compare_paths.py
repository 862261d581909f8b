"""The 20 worst setup paths at the slow corner and hold paths at the fast corner, before and
after the ECO, each with its slack in both layouts.

A path moved by more than LIMIT_NS is listed with what it shares with the patch: a cell of the
patch on the path, a start cell on the path whose output the patch loads, a net on the path that
the ECO changed (routed differently, created), or a net on the path that runs beside wires of a
changed net. The rest are reported as unexplained and the script exits 1.

usage: compare_paths.py BEFORE_DIR AFTER_DIR PATCH_CELLS LOADED_CELLS ROUTES_DIR FINAL.def OUT
"""

import sys
from collections import defaultdict

from def_nets import plain, read, segments

LIMIT_NS = 0.020
SHOWN = 20
NAMED = 3

# A neighbour is a changed net with new or removed wires parallel to a wire of the path's net
# for at least MIN_RUN_UM in all, on the same layer within NEAR_PITCHES track pitches centre to
# centre, or on the layer above or below within half that layer's pitch (over or under it).
# Crossings are left out, because one crossing couples far too little to move a path by 20 ps.
NEAR_PITCHES = 2
MIN_RUN_UM = 1.0
BUCKET = 20000


def read_paths(path):
    rows = {}
    for line in open(path):
        slack, start, end, cells, nets = line.rstrip("\n").split("\t")
        rows[end] = (float(slack), start, cells.split(), nets.split())
    return rows


class Wires:
    """New and removed wires of the changed nets, by layer and bucket."""

    def __init__(self, path, layout):
        self.layout = layout
        self.buckets = defaultdict(list)
        self.kinds = {}
        for line in open(path):
            name, kind, state, layer, *box = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = (int(value) for value in box)
            self.kinds[name] = kind
            wire = (name, x0, y0, x1, y1)
            for column in range(x0 // BUCKET, x1 // BUCKET + 1):
                for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                    self.buckets[layer, column, row].append(wire)

    def beside(self, net, wires):
        """Parallel run in DEF units of each changed net beside the given wires of a net."""
        layers = self.layout.layers
        runs = defaultdict(int)
        for layer, x0, y0, x1, y1 in wires:
            level = layers.index(layer)
            reaches = [(layer, NEAR_PITCHES * self.layout.tracks[layer])]
            reaches += [(other, self.layout.tracks[other] // 2)
                        for other in layers[max(0, level - 1):level + 2] if other != layer]
            horizontal = y0 == y1
            for other, reach in reaches:
                found = set()
                for column in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
                    for row in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                        found.update(self.buckets.get((other, column, row), ()))
                for name, a0, b0, a1, b1 in found:
                    if name == net or (b0 == b1) != horizontal:
                        continue
                    if horizontal:
                        gap, run = abs(b0 - y0), min(a1, x1) - max(a0, x0)
                    else:
                        gap, run = abs(a0 - x0), min(b1, y1) - max(b0, y0)
                    if gap <= reach and run > 0:
                        runs[name] += run
        return runs


class Causes:
    def __init__(self, patch, loaded, changed, layout, wires):
        self.patch = patch
        self.loaded = loaded
        self.changed = changed
        self.layout = layout
        self.wires = wires

    def of(self, old, new):
        """What a moved path shares with the ECO, by kind of cause."""
        causes = {}
        cells = set(plain(cell) for cell in new[2])
        if cells & self.patch:
            causes["patch"] = "patch cell on the path"
        if (set(plain(cell) for cell in old[2]) | cells) & self.loaded:
            causes["loaded"] = "the patch loads a start cell on the path"
        nets = sorted(set(plain(net) for net in old[3] + new[3]))
        on_path = [net for net in nets if net in self.changed]
        if on_path:
            causes["net"] = "changed net on the path: " + ", ".join(
                f"{net} ({self.changed[net]})" for net in on_path[:NAMED])
        runs = defaultdict(int)
        for net in nets:
            if net in self.layout.nets:
                for name, run in self.wires.beside(net, segments(self.layout.nets[net].routes)).items():
                    if name not in nets:
                        runs[name] += run
        units = self.layout.units
        neighbours = sorted((name for name in runs if runs[name] >= MIN_RUN_UM * units), key=lambda name: -runs[name])
        if neighbours:
            causes["neighbour"] = "beside changed wires of " + ", ".join(
                f"{name} ({self.wires.kinds[name]}, {runs[name] / units:.0f} um)" for name in neighbours[:NAMED])
        return causes


def tally(counts, causes):
    counts["moved"] += 1
    for key in causes:
        counts[key] += 1
    if not causes:
        counts["none"] += 1
    elif set(causes) == {"neighbour"}:
        counts["neighbour alone"] += 1


def main():
    before_dir, after_dir, cells_path, loaded_path, routes_dir, final_path, out_path = sys.argv[1:8]
    patch = set()
    for line in open(cells_path):
        kind, name = line.split()[:2]
        if kind == "added":
            patch.add(plain(name))
    loaded = set(plain(line.strip()) for line in open(loaded_path) if line.strip())
    changed = {}
    for line in open(f"{routes_dir}/routed.txt"):
        name, kind = line.split()
        changed[name] = kind
    for line in open(f"{routes_dir}/created.txt"):
        changed[line.strip()] = "created"
    layout = read(final_path)
    causes_of = Causes(patch, loaded, changed, layout, Wires(f"{routes_dir}/wires.tsv", layout)).of

    lines = []
    shown = defaultdict(int)
    every = defaultdict(int)
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        before = read_paths(f"{before_dir}/paths_{corner}.tsv")
        after = read_paths(f"{after_dir}/paths_{corner}.tsv")
        worst_before = sorted(before, key=lambda end: before[end][0])[:SHOWN]
        worst_after = sorted(after, key=lambda end: after[end][0])[:SHOWN]
        lines.append(f"{check} at the {corner} corner, the {SHOWN} worst endpoints before and after, slacks in ns")
        lines.append(f"{'before':>8} {'after':>8} {'moved':>7}  endpoint  (start)  cause")
        for end in dict.fromkeys(worst_before + worst_after):
            old = before.get(end)
            new = after.get(end)
            old_text = f"{old[0]:8.3f}" if old else "   >200th"
            new_text = f"{new[0]:8.3f}" if new else "   >200th"
            start = (new or old)[1]
            cells = set(plain(cell) for cell in (new or old)[2])
            cause = ""
            if old and new:
                moved = new[0] - old[0]
                moved_text = f"{moved:+7.3f}"
                if abs(moved) > LIMIT_NS:
                    causes = causes_of(old, new)
                    tally(shown, causes)
                    cause = "; ".join(causes.values()) or "UNEXPLAINED"
            else:
                moved_text = "      ?"
                cause = "patch cell on the path" if cells & patch else "outside the other list"
            lines.append(f"{old_text} {new_text} {moved_text}  {end}  ({start})  {cause}".rstrip())
        lines.append("")

        # every endpoint of both lists, for the record only
        for end in before.keys() & after.keys():
            if abs(after[end][0] - before[end][0]) > LIMIT_NS:
                tally(every, causes_of(before[end], after[end]))

    limit = f"{LIMIT_NS * 1000:.0f} ps"
    lines.append(f"{'paths in both lists':<44} {'20 worst':>9} {'200 worst':>10}")
    for key, label in (("moved", f"moved by more than {limit}"), ("patch", "with a patch cell on the path"), ("loaded", "through a start cell that the patch loads"),
                       ("net", "with a changed net on the path"), ("neighbour", "beside a changed neighbour wire"),
                       ("neighbour alone", "beside a changed neighbour wire alone"), ("none", "without a cause")):
        lines.append(f"{'  ' + label:<44} {shown[key]:>9} {every[key]:>10}")
    lines.append(f"paths outside the patch moved by more than {limit} without a cause found: {shown['none']}")
    text = "\n".join(lines)
    print(text)
    open(out_path, "w").write(text + "\n")
    sys.exit(1 if shown["none"] else 0)


if __name__ == "__main__":
    main()
