#!/usr/bin/env python3
"""Sums the sector load probe's lines (make bench-load) over the logs given.

Counts only eight-bunch windows in which the u array took more than eight writes, that is
windows of the rated load, and fails when a log holds no such window or no search end.
"""
import collections
import re
import sys

LOAD = re.compile(r"^LOAD x (\d+) (\d+) u (\d+) (\d+) v (\d+) (\d+) steps (\d+) holds (\d+) picks (\d+) cycles (\d+)$")
END = re.compile(r"^SEARCH_END (-?\d+) (\d+)$")


def main(paths):
    totals = collections.Counter()
    windows = 0
    holds = 0
    ends = collections.Counter()
    for path in paths:
        seen_load = seen_end = False
        with open(path) as log:
            for line in log:
                line = line.strip()
                match = LOAD.match(line)
                if match:
                    xr, xw, ur, uw, vr, vw, steps, held, picks, cycles = map(int, match.groups())
                    holds += held
                    if uw > 8:
                        seen_load = True
                        windows += 1
                        for key, value in (("xr", xr), ("xw", xw), ("ur", ur), ("uw", uw), ("vr", vr), ("vw", vw),
                                           ("steps", steps), ("picks", picks), ("cycles", cycles)):
                            totals[key] += value
                    continue
                match = END.match(line)
                if match:
                    seen_end = True
                    if int(match.group(2)) > 0:
                        ends[int(match.group(1))] += 1
        if not (seen_load and seen_end):
            print(f"load summary FAIL: {path} holds no window of the rated load or no search end")
            return 1
    cycles = totals["cycles"]
    bunches = cycles / 4
    print(f"windows of the rated load: {windows} ({bunches:.0f} bunches)")
    for plane in "xuv":
        reads, writes = totals[plane + "r"], totals[plane + "w"]
        print(f"{plane} array: {reads / bunches:.2f} reads and {writes / bunches:.2f} writes a bunch, "
              f"{100 * (reads + writes) / cycles:.1f}% of its slots")
    print(f"tester steps in {100 * totals['steps'] / cycles:.1f}% of the cycles, builder picks in "
          f"{100 * totals['picks'] / cycles:.1f}%, tester held by the builder {holds} cycles in all")
    common = max(ends, key=ends.get)
    print(f"searches with pair tests: {sum(ends.values())}, ending {min(ends)} to {max(ends)} core cycles after "
          f"the edge that lets their work on c + 1 start, {common} in most")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
