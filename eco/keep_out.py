"""Keep-out rings around the held clock wires that carry a non-default rule.

The routing session holds the start's clock nets as special nets, which lose their non-default
rule, so the router would lay new wires beside the trunk at the layer's own spacing. A ring
around each such wire, as wide as the rule's spacing less the layer's, keeps them away. A ring
may not touch any fixed shape (held wires and vias of every special net, the clock net's own
among them), or the router reports a short between two shapes that it cannot move: so every
fixed shape, grown by its layer's spacing, is cut out of the rings.

Input lines (database units):
    spacing LAYER S
    keep LAYER X0 Y0 X1 Y1 MARGIN
    shape LAYER X0 Y0 X1 Y1
Output lines: LAYER X0 Y0 X1 Y1, one rectangle of the rings each, and a last line "end N".
Any other input line, a keep or shape line on a layer without spacing, or no keep line fails.
"""
import sys

import klayout.db as db


def main():
    source, target = sys.argv[1:3]
    spacing = {}
    keep = {}
    fixed = {}
    with open(source) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            kind, layer = words[0], words[1] if len(words) > 1 else None
            if kind == "spacing" and len(words) == 3:
                spacing[layer] = int(words[2])
            elif kind == "keep" and len(words) == 7 and layer in spacing:
                x0, y0, x1, y1, margin = map(int, words[2:])
                keep.setdefault(layer, db.Region()).insert(
                    db.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
            elif kind == "shape" and len(words) == 6 and layer in spacing:
                x0, y0, x1, y1 = map(int, words[2:])
                grow = spacing[layer]
                fixed.setdefault(layer, db.Region()).insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
            else:
                raise SystemExit(f"{source}:{number}: not understood: {line.strip()}")
    if not keep:
        raise SystemExit(f"{source}: no keep-out given")
    count = 0
    with open(target, "w") as out:
        for layer in sorted(keep):
            rings = keep[layer].merged() - fixed.get(layer, db.Region())
            for polygon in rings.each_merged():
                for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    box = piece.bbox()
                    if piece.num_points() != 4 or db.Polygon(box).area() != piece.area():
                        raise SystemExit(f"{layer}: a ring piece is not a rectangle: {piece}")
                    out.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
            print(f"keep-out {layer}: {keep[layer].merged().area() / 1e6:.1f} um2 asked, "
                  f"{rings.area() / 1e6:.1f} um2 left clear of fixed shapes")
        out.write(f"end {count}\n")
    print(f"keep-out: {count} rectangles")


if __name__ == "__main__":
    main()
