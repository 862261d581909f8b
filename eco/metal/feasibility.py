"""Feasibility map of a metal-only change, before any routing: the nets that the change creates
or alters, each with its driver, its pins' half-perimeter and an estimate of its load against the
driver's limit at the slow corner; the spare groups nearest each start cell that the change
touches; and the spares used and left in each group. Exit 1 where an estimate passes a limit,
2 on an input that cannot be read.

usage: feasibility.py START.def SPARE_MAP CHANGE.tcl LIBERTY OUT
"""

import re
import sys
from collections import Counter, defaultdict

from def_nets import DefError, read

WIRE_FF_PER_UM = 0.2
NEAREST = 3


def read_liberty(path):
    """Input pin capacitance and output limit of every cell, in fF."""
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():]
            stop = re.search(r'\n\s*pin\s*\(', chunk)
            if stop:
                chunk = chunk[:stop.start()]
            head = re.split(r'\n\s*(?:timing|internal_power)\s*\(', chunk)[0]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            capacitance = re.search(r'\n\s*capacitance\s*:\s*([0-9.eE+-]+)', head)
            limit = re.search(r'max_capacitance\s*:\s*([0-9.eE+-]+)', chunk)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  float(capacitance.group(1)) * 1000 if capacitance else 0.0,
                                  float(limit.group(1)) * 1000 if limit else None)
        cells[match.group(1)] = pins
    return cells


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip())
        sys.exit(2)
    start_path, spare_path, change_path, liberty_path, out_path = sys.argv[1:]
    try:
        start = read(start_path)
        library = read_liberty(liberty_path)
        spares = {}
        with open(spare_path) as stream:
            header = stream.readline().split()
            if header[:5] != ["group", "cell", "master", "x_um", "y_um"]:
                raise DefError(f"{spare_path}: unexpected header {' '.join(header)}")
            for line in stream:
                group, cell, master, x, y = line.split()[:5]
                spares[cell] = (group, master, float(x), float(y))
        steps = []
        with open(change_path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] != "connect" or len(words) != 4:
                    raise DefError(f"{change_path}:{number}: unreadable step: {line.strip()}")
                steps.append(tuple(words[1:]))
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        sys.exit(2)

    units = start.units
    where = {cell: (place[0] / units, place[1] / units) for cell, place in start.places.items()}
    pins = {name: set(net.pins) for name, net in start.nets.items()}
    net_of = {}
    for name, members in pins.items():
        for member in members:
            net_of[member] = name
    touched = {}
    start_cells = set()
    for cell, pin, net in steps:
        if cell not in start.masters:
            print(f"FAIL the change names cell {cell}, which the start lacks")
            sys.exit(2)
        if not cell.startswith("spare_"):
            start_cells.add(cell)
        old = net_of.get((cell, pin))
        if old is not None:
            pins[old].discard((cell, pin))
            touched.setdefault(old, "start")
        pins.setdefault(net, set()).add((cell, pin))
        net_of[(cell, pin)] = net
        touched.setdefault(net, "start" if net in start.nets else "created")

    failures = []
    lines = ["net\tkind\tdriver\tmaster\tpins\thalf_perimeter_um\tload_fF\tlimit_fF"]
    for name in sorted(touched):
        members = sorted(pins[name])
        xs = [where[cell][0] for cell, pin in members if cell in where]
        ys = [where[cell][1] for cell, pin in members if cell in where]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0
        driver, master, limit = "-", "-", None
        load = length * WIRE_FF_PER_UM
        for cell, pin in members:
            cell_pins = library.get(start.masters.get(cell, ""), {})
            direction, capacitance, pin_limit = cell_pins.get(pin, ("input", 0.0, None))
            if direction == "output":
                driver, master, limit = f"{cell}/{pin}", start.masters[cell], pin_limit
            else:
                load += capacitance
        if name.startswith("spare_") and name.endswith(("_lo", "_hi")):
            limit = None
        over = limit is not None and load > limit
        if over:
            failures.append(f"{name}: about {load:.0f} fF on {driver} ({master}), limit {limit:.0f} fF")
        lines.append(f"{name}\t{touched[name]}\t{driver}\t{master.replace('sky130_fd_sc_hd__', '')}\t{len(members)}"
                     f"\t{length:.0f}\t{load:.0f}\t{'-' if limit is None else f'{limit:.0f}'}{' OVER' if over else ''}")

    lines.append("")
    lines.append("start cell\tx_um\ty_um\tnearest groups (um along and across the rows)")
    groups = defaultdict(list)
    for cell, (group, master, x, y) in spares.items():
        groups[group].append((x, y))
    centres = {group: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for group, places in groups.items()}
    for cell in sorted(start_cells):
        x, y = where[cell]
        near = sorted((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centres.items())[:NEAREST]
        lines.append(f"{cell}\t{x:.0f}\t{y:.0f}\t" + ", ".join(f"{group} {distance:.0f}" for distance, group in near))

    lines.append("")
    lines.append("group\tused\tleft")
    used = {cell for cell, pin, net in steps if cell in spares}
    for group in sorted(groups):
        kinds_used = Counter(re.sub(r"\d$", "", cell.split("_")[-1]) for cell in used if spares[cell][0] == group)
        kinds_left = Counter(re.sub(r"\d$", "", cell.split("_")[-1]) for cell in spares
                             if spares[cell][0] == group and cell not in used)
        if kinds_used:
            lines.append(f"{group}\t{' '.join(f'{k} {v}' for k, v in sorted(kinds_used.items()))}"
                         f"\t{' '.join(f'{k} {v}' for k, v in sorted(kinds_left.items()))}")
    lines.append(f"spares used {len(used)} in {len({spares[cell][0] for cell in used})} groups, "
                 f"{len(spares) - len(used)} left")
    lines += [f"FAIL {failure}" for failure in failures]
    text = "\n".join(lines)
    print(text)
    with open(out_path, "w") as stream:
        stream.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
