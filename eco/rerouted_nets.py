"""Start nets whose routes differ between two DEFs: those that the ECO routed again and those
whose wires the router moved to make room.

usage: rerouted_nets.py START.def FINAL.def OUT
"""

import hashlib
import sys


def routes(path):
    found = {}
    inside = False
    name = None
    digest = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                digest = hashlib.sha1()
            elif name is not None and not stripped.startswith("("):
                digest.update(stripped.encode())
            if name is not None and stripped.endswith(";"):
                found[name] = digest.hexdigest()
                name = None
    return found


def main():
    start, final, out = sys.argv[1:4]
    before = routes(start)
    after = routes(final)
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    with open(out, "w") as listing:
        listing.write("".join(f"{name}\n" for name in changed))
    print(f"{len(changed)} of {len(before)} start nets routed differently, {len(after) - len(before)} more nets in the final layout")


if __name__ == "__main__":
    main()
