#!/usr/bin/env python3
import re
import sys

WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"


def netlist_hits(path):
    with open(path) as handle:
        text = handle.read()
    return [m.start() for m in re.finditer(re.escape(WITHDRAWN), text)]


def gds_hits(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.each_cell() if WITHDRAWN in cell.name]


def main(arguments):
    if not arguments:
        print("usage: check_withdrawn_macro.py NETLIST.v [...] LAYOUT.gds [...]")
        return 2

    failed = False
    for path in arguments:
        try:
            if path.endswith(".gds") or path.endswith(".gds.gz"):
                hits = gds_hits(path)
                kind = "cell"
            else:
                hits = netlist_hits(path)
                kind = "reference"
        except (OSError, RuntimeError) as error:
            print(f"FAIL {path}: cannot be read ({error})")
            failed = True
            continue

        if hits:
            print(f"FAIL {path}: {len(hits)} {kind}(s) of {WITHDRAWN}")
            failed = True
        else:
            print(f"ok   {path}: no {kind} of {WITHDRAWN}")

    print("withdrawn macro check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
