"""Pick the round whose layout the ECO keeps.

Each round's repair moves some of the changed nets' wires again, so slack does not rise round by
round. The round kept is the one that meets every margin with the most setup slack, or, where
none does, the one with the most setup slack.

usage: best_round.py REPORTS
"""

import glob
import sys


def main():
    rounds = []
    for path in glob.glob(f"{sys.argv[1]}/round_*.txt"):
        words = open(path).read().split()
        if len(words) != 4:
            raise SystemExit(f"{path}: unparsed")
        number, setup, hold, misses = int(words[0]), float(words[1]), float(words[2]), int(words[3])
        met = setup >= 0.0 and hold >= 0.05 and misses == 0
        rounds.append((met, setup, -number, number, hold, misses))
    if not rounds:
        raise SystemExit(f"no rounds in {sys.argv[1]}")
    for met, setup, _, number, hold, misses in sorted(rounds, key=lambda entry: entry[3]):
        print(f"round {number}: setup {setup:+.3f} ns, hold {hold:+.3f} ns, {misses} slew and load misses"
              f"{', margins met' if met else ''}", file=sys.stderr)
    best = max(rounds)
    print(best[3])


if __name__ == "__main__":
    main()
