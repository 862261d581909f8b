"""Two bad copies of the ECO's final DEF, on the first held net with a wire: one with a
coordinate of that wire moved, one with the net moved from NETS into SPECIALNETS.

usage: bad_routes.py FINAL.def ROUTES_DIR OUT_DIR
"""

import re
import sys

from def_nets import plain


def main():
    final, routes, out = sys.argv[1:4]
    changed = set()
    for name in ("routed.txt", "created.txt"):
        with open(f"{routes}/{name}") as stream:
            changed.update(line.split()[0] for line in stream if line.strip())
    lines = open(final).readlines()

    # the held net and its statement
    nets = lines.index(next(line for line in lines if line.startswith("NETS ")))
    begin = end = wire = None
    for number in range(nets + 1, len(lines)):
        stripped = lines[number].strip()
        if stripped.startswith("- "):
            begin, wire = number, None
            name = plain(stripped.split()[1])
        if begin is not None and name not in changed and wire is None \
                and re.search(r"^(NEW|\+ ROUTED) \S+ \( \d+ \d+ \) \(", stripped):
            wire = number
        if begin is not None and stripped.endswith(";"):
            if wire is not None:
                end = number
                break
            begin = None
    if end is None:
        sys.exit("no held net with a wire")
    print(f"held net {name}, lines {begin + 1} to {end + 1}")

    # one coordinate of one routing point moved by 140 nm
    moved = list(lines)
    moved[wire] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 140} ", lines[wire], count=1)
    print(f"moved wire: {lines[wire].strip()}  ->  {moved[wire].strip()}")
    with open(f"{out}/moved_wire.def", "w") as stream:
        stream.writelines(moved)

    # the net's statement taken out of NETS and put at the end of SPECIALNETS
    special = lines.index("END SPECIALNETS\n")
    copy = lines[:special] + lines[begin:end + 1] + lines[special:begin] + lines[end + 1:]
    for number, line in enumerate(copy):
        if line.startswith("SPECIALNETS "):
            copy[number] = f"SPECIALNETS {int(line.split()[1]) + 1} ;\n"
        elif line.startswith("NETS "):
            copy[number] = f"NETS {int(line.split()[1]) - 1} ;\n"
            break
    with open(f"{out}/special.def", "w") as stream:
        stream.writelines(copy)


if __name__ == "__main__":
    main()
