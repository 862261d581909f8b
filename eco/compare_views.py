"""The ECO's abstract and clock arrivals against the views of the release before it (by default
Release 1.1's).

Every pin of the abstract must have the same direction, use and port shapes, and the size must
be equal; antenna figures are printed where they differ, since they follow the routes inside.
Clock arrivals are matched by register name in func at both corners. On the link registers of
both layouts, and on every register that both clock from clk or from hclk, the mean may move by
MEAN_LIMIT_NS and each register by EACH_LIMIT_NS. Exits 1 on any miss and on an input that is
missing or cannot be read.

usage: compare_views.py RELEASE_VIEWS ECO_VIEWS [RELEASE_NAME ECO_NAME]
"""

import re
import sys

OLD = "Release 1.1"
NEW = "the ECO"

MEAN_LIMIT_NS = 0.005
EACH_LIMIT_NS = 0.010
MODE = "func"
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
ARRIVAL_HEADER = ["mode", "corner", "clock", "sink", "kind", "arrival_ns"]
KINDS = ("register", "link", "macro")
WORST_SHOWN = 5


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")


def read_abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE (.*) ;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shape = [line.strip() for line in body.splitlines() if not line.strip().startswith("ANTENNA")]
        antenna = [line.strip() for line in body.splitlines() if line.strip().startswith("ANTENNA")]
        pins[name] = (shape, antenna)
    if not pins:
        raise Unreadable(f"{path} has no PIN")
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    return size.group(1), pins, obstructions.group(1) if obstructions else ""


def read_latency(path):
    counts = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 8 or not words[4].isdigit():
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        counts[tuple(words[:4])] = int(words[4])
    if not counts:
        raise Unreadable(f"{path} holds no row")
    return counts


def read_arrivals(path):
    """Arrivals by (mode, corner, clock), each a dict of sink name to (kind, ns)."""
    sessions = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ARRIVAL_HEADER:
        raise Unreadable(f"{path} does not start with the header {' '.join(ARRIVAL_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            mode, corner, clock, sink, kind, arrival = fields
            arrival = float(arrival)
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        if kind not in KINDS:
            raise Unreadable(f"{path}:{number}: unknown kind '{kind}'")
        sinks = sessions.setdefault((mode, corner, clock), {})
        if sink in sinks:
            raise Unreadable(f"{path}:{number}: {sink} is listed twice in {mode} {corner} {clock}")
        sinks[sink] = (kind, arrival)
    return sessions


def check_counts(views, counts, sessions):
    """Misses where the arrival file and the latency report of one folder count different sinks."""
    misses = 0
    members = {"registers": ("register", "link"), "links": ("link",), "macros": ("macro",)}
    for key, count in sorted(counts.items()):
        mode, corner, clock, sinks = key
        listed = sum(1 for kind, _ in sessions.get((mode, corner, clock), {}).values() if kind in members[sinks])
        if listed != count:
            print(f"FAIL {views}/htb_clock_arrivals.tsv has {listed} {sinks} in {' '.join(key[:3])}, "
                  f"htb_clock_latency.rpt counts {count}")
            misses += 1
    for key in sorted(set(sessions) - {key[:3] for key in counts}):
        print(f"FAIL {views}/htb_clock_arrivals.tsv has {' '.join(key)}, which htb_clock_latency.rpt lacks")
        misses += 1
    return misses


def mean(values):
    return sum(values) / len(values)


def judge(label, names, old, new, judged=True):
    """Prints the move of one group of sinks and returns its misses."""
    if not names:
        print(f"  {label:28} none in both")
        return 0
    moves = sorted(((new[name][1] - old[name][1], name) for name in names), key=lambda item: -abs(item[0]))
    moved = mean([move for move, _ in moves])
    over = [name for move, name in moves if abs(move) > EACH_LIMIT_NS]
    verdict = ""
    misses = 0
    if judged and abs(moved) > MEAN_LIMIT_NS:
        verdict += f"  FAIL mean over {MEAN_LIMIT_NS * 1000:.0f} ps"
        misses += 1
    if judged and over:
        verdict += f"  FAIL {len(over)} over {EACH_LIMIT_NS * 1000:.0f} ps"
        misses += 1
    if not judged:
        verdict = "  (not judged)"
    print(f"  {label:28} {len(names):6d}  {mean([old[name][1] for name in names]):.4f} -> "
          f"{mean([new[name][1] for name in names]):.4f}  mean {moved * 1000:+.1f} ps, "
          f"worst {moves[0][0] * 1000:+.1f} ps{verdict}")
    if judged:
        for move, name in moves[:WORST_SHOWN]:
            print(f"      {move * 1000:+7.1f} ps  {old[name][1]:.4f} -> {new[name][1]:.4f}  {name}")
    return misses


def compare_arrivals(old_sessions, new_sessions):
    misses = 0
    print(f"clock arrival in {MODE}, matched by register, count and mean in ns: {OLD} -> {NEW}")
    for corner in CORNERS:
        for clock in ("clk", "hclk"):
            key = (MODE, corner, clock)
            if key not in old_sessions or key not in new_sessions:
                print(f"FAIL no arrivals for {' '.join(key)} in {OLD if key not in old_sessions else NEW}")
                misses += 1
                continue
            old = old_sessions[key]
            new = new_sessions[key]
            registers = {side: {name for name, (kind, _) in sinks.items() if kind != "macro"}
                         for side, sinks in (("old", old), ("new", new))}
            links = {side: {name for name, (kind, _) in sinks.items() if kind == "link"}
                     for side, sinks in (("old", old), ("new", new))}
            macros = {name for name, (kind, _) in old.items() if kind == "macro"} \
                & {name for name, (kind, _) in new.items() if kind == "macro"}
            common = registers["old"] & registers["new"]
            print(f"  {corner} {clock}: {len(common)} registers in both, "
                  f"{len(registers['old'] - registers['new'])} only in {OLD}, "
                  f"{len(registers['new'] - registers['old'])} only in {NEW}")
            for name in sorted(registers["old"] ^ registers["new"])[:WORST_SHOWN]:
                print(f"      only in {OLD if name in registers['old'] else NEW}: {name}")
            if links["old"] or links["new"]:
                common_links = links["old"] & links["new"]
                print(f"  {corner} {clock}: {len(common_links)} link registers in both, "
                      f"{len(links['old'] - links['new'])} only in {OLD}, "
                      f"{len(links['new'] - links['old'])} only in {NEW}")
                for name in sorted(links["old"] ^ links["new"])[:WORST_SHOWN]:
                    print(f"      link only in {OLD if name in links['old'] else NEW}: {name}")
                misses += judge(f"{corner} {clock} links", sorted(common_links), old, new)
            misses += judge(f"{corner} {clock} registers", sorted(common), old, new)
            if macros:
                judge(f"{corner} {clock} macro pins", sorted(macros), old, new, judged=False)
            if links["old"] and links["new"]:
                old_mean = mean([old[name][1] for name in links["old"]])
                new_mean = mean([new[name][1] for name in links["new"]])
                print(f"  {corner} {clock} links of each layout, not judged: {len(links['old'])} at {old_mean:.4f} -> "
                      f"{len(links['new'])} at {new_mean:.4f}  {(new_mean - old_mean) * 1000:+.1f} ps")
    return misses


def main():
    global OLD, NEW
    if len(sys.argv) not in (3, 5):
        print(__doc__.strip().splitlines()[-1])
        sys.exit(1)
    release, eco = sys.argv[1:3]
    if len(sys.argv) == 5:
        OLD, NEW = sys.argv[3:5]
    failures = 0
    try:
        old_size, old_pins, old_obs = read_abstract(f"{release}/htb.lef")
        new_size, new_pins, new_obs = read_abstract(f"{eco}/htb.lef")
        old_counts = read_latency(f"{release}/htb_clock_latency.rpt")
        new_counts = read_latency(f"{eco}/htb_clock_latency.rpt")
        old_sessions = read_arrivals(f"{release}/htb_clock_arrivals.tsv")
        new_sessions = read_arrivals(f"{eco}/htb_clock_arrivals.tsv")
    except Unreadable as error:
        print(f"FAIL {error}")
        print("eco-views: an input is missing or cannot be read")
        sys.exit(1)

    if old_size != new_size:
        print(f"FAIL abstract size {new_size}, {OLD} {old_size}")
        failures += 1
    if set(old_pins) != set(new_pins):
        print(f"FAIL pins present in one abstract only: {sorted(set(old_pins) ^ set(new_pins))[:10]}")
        failures += 1
    shapes = sum(1 for name in old_pins if name in new_pins and old_pins[name][0] != new_pins[name][0])
    antennas = sum(1 for name in old_pins if name in new_pins and old_pins[name][1] != new_pins[name][1])
    if shapes:
        print(f"FAIL {shapes} pins differ in direction, use or shape")
        failures += 1
    print(f"abstract: size {new_size}, {len(new_pins)} pins, {len(new_pins) - shapes} with equal direction, use and "
          f"shapes; antenna figures differ on {antennas} pins; obstructions {'equal' if old_obs == new_obs else 'differ'}")

    failures += check_counts(release, old_counts, old_sessions)
    failures += check_counts(eco, new_counts, new_sessions)
    failures += compare_arrivals(old_sessions, new_sessions)
    if failures:
        print(f"eco-views: {failures} {'miss' if failures == 1 else 'misses'}")
        sys.exit(1)
    print(f"eco-views: abstract pins and register clock arrivals as in {OLD}")


if __name__ == "__main__":
    main()
