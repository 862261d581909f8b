"""The start nets that a change alters against the nets of the start's worst paths, listed by
eco/metal/worst_paths.tcl for each mode, corner and check. Exit 1 where a changed start net is on
one of them, 2 on an input that cannot be read.

usage: check_worst.py WORST_DIR CHANGED_NETS
"""

import glob
import sys

SCENES = 8
ROWS = 400


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    folder, changed_path = sys.argv[1:]
    worst = {}
    try:
        files = sorted(glob.glob(f"{folder}/*.tsv"))
        if len(files) != SCENES:
            raise ValueError(f"{len(files)} lists of worst paths in {folder}, not {SCENES}")
        for path in files:
            rows = 0
            for line in open(path):
                kind, slack, endpoint, nets = line.rstrip("\n").split("\t")
                if kind not in ("endpoints", "paths"):
                    raise ValueError(f"{path}: unreadable line: {line.strip()}")
                rows += 1
                for net in nets.split():
                    worst[net] = min(worst.get(net, float(slack)), float(slack))
            if rows != ROWS:
                raise ValueError(f"{path}: {rows} paths, not {ROWS}")
        changed = {}
        for line in open(changed_path):
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{changed_path}: unreadable line: {line.strip()}")
            changed[words[0]] = words[1]
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        sys.exit(2)
    start = {name: kind for name, kind in changed.items() if kind != "created"}
    hits = sorted(name for name in start if name in worst)
    print(f"nets on the worst paths of {SCENES} scenes: {len(worst):,}; changed start nets: {len(start)}")
    for name in hits:
        print(f"FAIL changed start net {name} ({start[name]}) is on a worst path, slack {worst[name]:+.4f} ns")
    print(f"changed start nets against the worst paths: {'FAILED' if hits else 'none on them'}")
    sys.exit(1 if hits else 0)


if __name__ == "__main__":
    main()
