"""Give the filled layout the supply nets of the layout before fill.

Fill connects each fill cell's supply pins, after which the DEF writer lists every cell's supply
pins in SPECIALNETS in place of the start's wildcard connections. The wildcards connect the same
pins, so the section before fill is taken over once its wiring is found equal.

usage: keep_supplies.py FILLED.def BEFORE.def OUT.def
"""

import re
import sys


def split(path):
    with open(path) as layout:
        text = layout.read()
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS\n", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    return text[:start + 1], text[start + 1:end + len("\nEND SPECIALNETS\n")], text[end + len("\nEND SPECIALNETS\n"):]


def wiring(section):
    """The section with the connections taken out of the head of each net."""
    kept = []
    head = None
    for line in section.splitlines():
        stripped = line.strip()
        if stripped.startswith("- ") or (head is not None and stripped.startswith("(")):
            head = (head or "") + " " + stripped
            continue
        if head is not None:
            kept.append(" ".join(re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).split()))
            head = None
        kept.append(" ".join(stripped.split()))
    return kept


def main():
    filled, before, out = sys.argv[1:4]
    head, section, tail = split(filled)
    _, reference, _ = split(before)
    if wiring(section) != wiring(reference):
        raise SystemExit("the supply nets' wiring differs between the filled layout and the one before fill")
    with open(out, "w") as layout:
        layout.write(head + reference + tail)
    print(f"supply nets of {before} kept in {out}")


if __name__ == "__main__":
    main()
