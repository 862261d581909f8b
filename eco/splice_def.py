"""Splice the changed nets' wiring from the routing session into the patched layout.

The patched DEF holds every cell and every held wire; the routed DEF, written by the routing
session, holds the same cells and any diodes that it added, and wiring only on the nets that it
routed: the changed nets of every round and the released nets. The result is the patched DEF
with those nets' entries and the diodes taken over. Any other difference between the two is an
error.

usage: splice_def.py PATCHED.def ROUTED.def CHANGED_NETS RELEASED_NETS OUT.def ROUTED_NETS_OUT
"""

import re
import sys


def sections(path):
    """The file as a list of pieces: plain lines, and (name, header, entries, footer) sections."""
    pieces = []
    with open(path) as layout:
        lines = layout.readlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS) (\d+) ;$", line.rstrip("\n"))
        if not match:
            pieces.append(line)
            index += 1
            continue
        name = match.group(1)
        entries = []
        index += 1
        current = None
        while not lines[index].startswith(f"END {name}"):
            text = lines[index]
            if current is None:
                if not text.lstrip().startswith("- "):
                    raise SystemExit(f"{path}: unparsed line in {name}: {text.rstrip()}")
                current = [text]
            else:
                current.append(text)
            if text.rstrip().endswith(";"):
                entries.append("".join(current))
                current = None
            index += 1
        if current is not None:
            raise SystemExit(f"{path}: unterminated entry in {name}")
        if len(entries) != int(match.group(2)):
            raise SystemExit(f"{path}: {name} declares {match.group(2)} entries and holds {len(entries)}")
        pieces.append((name, entries, lines[index]))
        index += 1
    return pieces


def entry_name(entry):
    return entry.split()[1]


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routed(entry):
    return "+ ROUTED" in entry or "+ FIXED" in entry or "+ COVER" in entry


def main():
    patched_path, routed_path, changed_path, released_path, out_path, list_path = sys.argv[1:7]
    movable = set()
    for path in (changed_path, released_path):
        with open(path) as listing:
            movable.update(line.split()[0] for line in listing if line.strip())
    patched = sections(patched_path)
    after = {piece[0]: piece for piece in sections(routed_path) if isinstance(piece, tuple)}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in after:
            raise SystemExit(f"{routed_path}: no {name} section")

    old_components = {entry_name(entry): entry for piece in patched if isinstance(piece, tuple) and piece[0] == "COMPONENTS" for entry in piece[1]}
    new_components = {entry_name(entry): entry for entry in after["COMPONENTS"][1]}
    changed = [name for name in old_components if new_components.get(name) != old_components[name]]
    if changed:
        raise SystemExit(f"the routing session changed or removed {len(changed)} components: {changed[:5]}")
    added = [name for name in new_components if name not in old_components]
    for name in added:
        if "sky130_fd_sc_hd__diode_" not in new_components[name]:
            raise SystemExit(f"the routing session added {name}, which is not a diode")

    new_nets = {entry_name(entry): entry for entry in after["NETS"][1]}
    taken = []
    out = []
    for piece in patched:
        if not isinstance(piece, tuple):
            out.append(piece)
            continue
        name, entries, footer = piece
        if name == "COMPONENTS":
            entries = entries + [new_components[added_name] for added_name in added]
        elif name == "NETS":
            spliced = []
            for entry in entries:
                net = entry_name(entry)
                if net not in new_nets:
                    raise SystemExit(f"net {net} is missing from the routed DEF")
                replacement = new_nets[net]
                if routed(replacement):
                    if routed(entry) and net.replace("\\", "") not in movable:
                        raise SystemExit(f"net {net} is routed in both DEFs")
                    spliced.append(replacement)
                    taken.append(net)
                else:
                    if connections(entry) != connections(replacement):
                        raise SystemExit(f"net {net} changed its pins in the routing session but was not routed there")
                    spliced.append(entry)
            extra = set(new_nets) - {entry_name(entry) for entry in entries}
            if extra:
                raise SystemExit(f"the routing session created nets: {sorted(extra)[:5]}")
            entries = spliced
        elif name == "SPECIALNETS":
            if entries != after["SPECIALNETS"][1]:
                raise SystemExit("the routing session changed the special nets")
        out.append(f"{name} {len(entries)} ;\n")
        out.extend(entries)
        out.append(footer)
    with open(out_path, "w") as layout:
        layout.writelines(out)
    with open(list_path, "w") as listing:
        listing.writelines(f"{net}\n" for net in taken)
    print(f"spliced {len(taken)} routed nets and {len(added)} diodes into {out_path}")


if __name__ == "__main__":
    main()
