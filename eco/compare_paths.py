"""The 20 worst setup paths at the slow corner and hold paths at the fast corner, before and
after the ECO, each with its slack in both layouts.

A path moved by more than LIMIT_NS is listed with what it shares with the patch: a cell of the
patch on the path, a start cell on the path whose output the patch loads, or a start net on the
path whose route differs from the start's, routed again by the ECO or moved by the router. The rest are reported as unexplained and the script exits 1.

usage: compare_paths.py BEFORE_DIR AFTER_DIR PATCH_CELLS LOADED_CELLS REROUTED_NETS OUT
"""

import sys

LIMIT_NS = 0.020
SHOWN = 20


def read(path):
    rows = {}
    for line in open(path):
        slack, start, end, cells, nets = line.rstrip("\n").split("\t")
        rows[end] = (float(slack), start, cells.split(), nets.split())
    return rows


def main():
    before_dir, after_dir, cells_path, loaded_path, rerouted_path, out_path = sys.argv[1:7]
    patch = set()
    for line in open(cells_path):
        kind, name = line.split()[:2]
        if kind == "added":
            patch.add(name.replace("\\", ""))
    loaded = set(line.strip().replace("\\", "") for line in open(loaded_path) if line.strip())
    rerouted = set(line.strip().replace("\\", "") for line in open(rerouted_path) if line.strip())
    lines = []
    unexplained = 0
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        before = read(f"{before_dir}/paths_{corner}.tsv")
        after = read(f"{after_dir}/paths_{corner}.tsv")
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
            cells = set(c.replace("\\", "") for c in (new or old)[2])
            cause = ""
            if old and new:
                moved = new[0] - old[0]
                moved_text = f"{moved:+7.3f}"
                if abs(moved) > LIMIT_NS:
                    if cells & patch:
                        cause = "patch cell on the path"
                    elif (set(c.replace("\\", "") for c in old[2]) | cells) & loaded:
                        cause = "the patch loads a start cell on the path"
                    elif set(n.replace("\\", "") for n in old[3] + new[3]) & rerouted:
                        cause = "a start net on the path was routed again or moved"
                    else:
                        cause = "UNEXPLAINED"
                        unexplained += 1
            else:
                moved_text = "      ?"
                cause = "patch cell on the path" if cells & patch else "outside the other list"
            lines.append(f"{old_text} {new_text} {moved_text}  {end}  ({start})  {cause}".rstrip())
        lines.append("")
    lines.append(f"paths outside the patch moved by more than {LIMIT_NS * 1000:.0f} ps without a cause found: {unexplained}")
    text = "\n".join(lines)
    print(text)
    open(out_path, "w").write(text + "\n")
    sys.exit(1 if unexplained else 0)


if __name__ == "__main__":
    main()
