"""The routes of the start's nets before and after the ECO, against the nets that the ECO stage
lists as changed or released. Exit 1 on a broken rule, 2 on an input that cannot be read.

usage: compare_routes.py START.def FINAL.def REPORTS SIGNOFF_REPORT OUT LEF...
"""

import json
import os
import sys
import tomllib
from collections import Counter

from def_nets import DefError, plain, read, segments

CHANGED_KINDS = ("read", "endpoint", "swept", "repair", "tap", "cut", "tie")
SHOWN = 10


def listing(path, reasons):
    """Name and rest of each line of one of the stage's lists, names without escapes. A kind is
    one word, a reason may have several."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2 or (not reasons and len(words) != 2):
                raise DefError(f"{path}:{number}: unreadable line: {line.strip()}")
            name = plain(words[0])
            if name in found:
                raise DefError(f"{path}:{number}: {name} listed twice")
            found[name] = " ".join(words[1:])
    return found


def outputs(lefs):
    """The output pins of each master."""
    found = {}
    for path in lefs:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    found.setdefault(master, set())
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin and words[1] == "OUTPUT":
                    found[master].add(pin)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return found


def first(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return " ".join(names[:SHOWN]) + more


def signoff_figure(path, final):
    """nets_rerouted of the frozen check, and whether that run judged this final DEF."""
    if not os.path.exists(path):
        return "not available (no sign-off report)"
    try:
        with open(path) as stream:
            report = json.load(stream)
        value = report["checks"]["frozen"]["figures"]["nets_rerouted"]["value"]
    except (OSError, ValueError, KeyError, TypeError):
        return f"not available (no frozen check in {path})"
    judged = final.digest in report.get("inputs", {}).values()
    return f"{value:,}" + ("" if judged else f" (of another final DEF, {path})")


def main():
    if len(sys.argv) < 7:
        print(__doc__.strip())
        sys.exit(2)
    start_path, final_path, reports, signoff_path, out = sys.argv[1:6]
    lefs = sys.argv[6:]
    try:
        changed = listing(f"{reports}/changed_nets.txt", False)
        released = listing(f"{reports}/released_nets.txt", True)
        with open(f"{reports}/swept.toml", "rb") as stream:
            swept = set(plain(name) for name in tomllib.load(stream)["frozen"]["except"])
        start = read(start_path)
        final = read(final_path)
        directions = outputs(lefs)
    except (OSError, KeyError, ValueError, DefError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        sys.exit(2)
    failures = []

    # the stage's lists against the start
    unknown = [f"{name} {kind}" for name, kind in changed.items() if kind not in CHANGED_KINDS + ("created",)]
    if unknown:
        failures.append(f"{len(unknown)} lines of changed_nets.txt have an unknown kind: {first(unknown)}")
    old = [name for name, kind in changed.items() if kind == "created" and name in start.nets]
    if old:
        failures.append(f"{len(old)} nets listed as created are start nets: {first(old)}")
    new = [name for name, kind in changed.items() if kind in CHANGED_KINDS and name not in start.nets]
    new += [name for name in released if name not in start.nets]
    if new:
        failures.append(f"{len(new)} nets listed as changed start nets or released are not start nets: {first(new)}")
    listed = {name: kind for name, kind in changed.items() if name in start.nets}
    for name in released:
        listed.setdefault(name, "released")

    # routes of every start net
    kept = [name for name in start.nets if name in final.nets]
    routed = {name for name in kept if start.nets[name].routes != final.nets[name].routes}
    rewired = {name for name in kept if start.nets[name].pins != final.nets[name].pins}
    created = [name for name in final.nets if name not in start.nets]
    removed = [name for name in start.nets if name not in final.nets]

    unlisted = routed - set(listed)
    if unlisted:
        failures.append(f"{len(unlisted)} start nets are routed differently and not listed: {first(unlisted)}")
    missing = set(listed) & set(removed)
    if missing:
        failures.append(f"{len(missing)} listed start nets are missing from the final NETS: {first(missing)}")
    # A released net that the router happened to route as before is held in effect, and is counted
    # apart; a changed net must differ.
    held = set(listed) - routed - missing
    returned = {name for name in held if listed[name] == "released"}
    held -= returned
    if held:
        failures.append(f"{len(held)} listed start nets are not routed differently: {first(held)}")
    if rewired - set(listed):
        failures.append(f"{len(rewired - set(listed))} start nets whose pins changed are not listed: "
                        f"{first(rewired - set(listed))}")

    # A removed net is accepted only where the swept cells held its driver or every load, and
    # never on a port.
    unexplained = []
    unknown = set()
    for name in removed:
        drivers, loads = [], []
        pins = start.nets[name].pins
        if any(cell == "PIN" for cell, pin in pins):
            unexplained.append(name)
            continue
        for cell, pin in pins:
            master = start.masters.get(cell)
            if master not in directions:
                unknown.add(f"{cell}:{master}")
            elif pin in directions[master]:
                drivers.append(cell)
            else:
                loads.append(cell)
        if not (any(cell in swept for cell in drivers) or (loads and all(cell in swept for cell in loads))):
            unexplained.append(name)
    if unknown:
        failures.append(f"{len(unknown)} cells on removed nets have no master in the LEF files: {first(unknown)}")
    if unexplained:
        failures.append(f"{len(unexplained)} start nets are missing from the final NETS, and no "
                        f"swept cell held their driver or every load: {first(unexplained)}")

    # special nets are held in full
    special = sorted(set(start.special) | set(final.special))
    special_changes = [name for name in special
                       if start.special.get(name) is None or final.special.get(name) is None
                       or start.special[name].routes != final.special[name].routes]
    if special_changes:
        added = [name for name in special_changes if name not in start.special]
        gone = [name for name in special_changes if name not in final.special]
        other = [name for name in special_changes if name not in added and name not in gone]
        parts = [f"{len(names)} {label} ({first(names)})" for names, label in
                 ((added, "added"), (gone, "removed"), (other, "changed")) if names]
        failures.append(f"SPECIALNETS changed: {', '.join(parts)}")

    # the lists, and the wires that changed, for the record and the path comparison
    os.makedirs(out, exist_ok=True)
    kinds = {name: listed.get(name, "unlisted") for name in routed}
    with open(f"{out}/routed.txt", "w") as stream:
        stream.writelines(f"{name} {kinds[name]}\n" for name in sorted(routed))
    with open(f"{out}/created.txt", "w") as stream:
        stream.writelines(f"{name}\n" for name in sorted(created))
    with open(f"{out}/removed.txt", "w") as stream:
        stream.writelines(f"{name}\n" for name in sorted(removed))
    with open(f"{out}/wires.tsv", "w") as stream:
        for name in sorted(routed) + sorted(created) + sorted(removed):
            before = Counter(segments(start.nets[name].routes)) if name in start.nets else Counter()
            after = Counter(segments(final.nets[name].routes)) if name in final.nets else Counter()
            kind = kinds.get(name, "created" if name in final.nets else "removed")
            for state, wires in (("new", after - before), ("gone", before - after)):
                for layer, x0, y0, x1, y1 in sorted(wires.elements()):
                    stream.write(f"{name}\t{kind}\t{state}\t{layer}\t{x0}\t{y0}\t{x1}\t{y1}\n")

    by_kind = Counter(kinds.values())
    rows = [("start nets", len(start.nets)),
            ("held, routes equal", len(kept) - len(routed)),
            ("routed differently", len(routed))]
    rows += [(f"  {kind}", by_kind[kind]) for kind in CHANGED_KINDS + ("released",)]
    if by_kind["unlisted"]:
        rows.append(("  in no list", by_kind["unlisted"]))
    rows.append(("released, routed as before", len(returned)))
    rows += [("  pins changed, of these", len(rewired & routed)),
             ("created", len(created)),
             ("  listed as created", sum(1 for name in created if changed.get(name) == "created")),
             ("removed", len(removed)),
             ("routed differently, created or removed", len(routed) + len(created) + len(removed))]
    lines = [f"{label:<40} {value:>8,}" for label, value in rows]
    lines.append(f"{'nets_rerouted of the frozen check':<40} {signoff_figure(signoff_path, final):>8}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"routes of the start nets: {'FAILED' if failures else 'as listed'}")
    text = "\n".join(lines)
    print(text)
    with open(f"{out}/summary.txt", "w") as stream:
        stream.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
