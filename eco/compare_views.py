"""The ECO's abstract and clock latency against Release 1.1's views.

Every pin of the abstract must have the same direction, use and port shapes, and the size must
be equal; antenna figures are printed where they differ, since they follow the routes inside.
The mean clock latency of the link registers and of the fabric clock's registers must stay
within LIMIT_NS at both corners. Exits 1 on any miss.

usage: compare_views.py RELEASE_VIEWS ECO_VIEWS
"""

import re
import sys

LIMIT_NS = 0.005


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (.*) ;", text, re.M).group(1)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shape = [line.strip() for line in body.splitlines() if not line.strip().startswith("ANTENNA")]
        antenna = [line.strip() for line in body.splitlines() if line.strip().startswith("ANTENNA")]
        pins[name] = (shape, antenna)
    obstructions = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    return size, pins, obstructions.group(1) if obstructions else ""


def read_latency(path):
    rows = {}
    for line in open(path).readlines()[1:]:
        words = line.split()
        if len(words) == 8 and words[5] != "-":
            rows[tuple(words[:4])] = tuple(float(value) for value in words[5:8])
    return rows


def main():
    release, eco = sys.argv[1:3]
    failures = 0
    old_size, old_pins, old_obs = read_abstract(f"{release}/htb.lef")
    new_size, new_pins, new_obs = read_abstract(f"{eco}/htb.lef")
    if old_size != new_size:
        print(f"FAIL abstract size {new_size}, Release 1.1 {old_size}")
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

    old_latency = read_latency(f"{release}/htb_clock_latency.rpt")
    new_latency = read_latency(f"{eco}/htb_clock_latency.rpt")
    print("clock latency, mean (min, max) in ns: Release 1.1 -> ECO")
    for key in sorted(old_latency):
        if key not in new_latency:
            print(f"FAIL no latency for {' '.join(key)}")
            failures += 1
            continue
        old = old_latency[key]
        new = new_latency[key]
        moved = new[1] - old[1]
        bound = key[2] == "hclk" and key[3] == "registers" or key[3] == "links"
        verdict = ""
        if bound and abs(moved) > LIMIT_NS:
            verdict = f"  FAIL over {LIMIT_NS * 1000:.0f} ps"
            failures += 1
        print(f"  {' '.join(key):34} {old[1]:.3f} ({old[0]:.3f}, {old[2]:.3f}) -> {new[1]:.3f} ({new[0]:.3f}, {new[2]:.3f})"
              f"  {moved * 1000:+.1f} ps{verdict}")
    if failures:
        print(f"eco-views: {failures} misses")
        sys.exit(1)
    print("eco-views: abstract pins and port register latency as in Release 1.1")


if __name__ == "__main__":
    main()
