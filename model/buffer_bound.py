#!/usr/bin/env python3
"""Largest occupancy of the map's update buffer at LANES = 2, over every sequence of map reads the slot rules allow."""

import argparse
import sys
from collections import deque

# A cycle is free (N), a DRD read (R), a firmware read with a change (C) or a firmware read without one (K).
# Insert of a new row at the end of cycle c: a read of cycle c - 6 (decision or clear rewrite), a change of a
# firmware read of cycle c - 5, or the clear rewrite of a firmware read of cycle c - 6 that changed nothing.
# A free cycle writes one entry if the buffer holds any. Every insert is taken to be a new row.
DEPTH = 6
ENTRIES = 5


def kinds(history, phase, one_parity):
    allowed = ["N"]
    if phase == 0 or (not one_parity and history[-1] != "R"):
        allowed.append("R")
    # a firmware read needs a free cycle after a cycle that read nothing
    if history[-1] == "N":
        allowed += ["C", "K"]
    return allowed


def explore(one_parity):
    start = (("N",) * DEPTH, 0, 0)
    seen = {start}
    queue = deque([start])
    peak = 0
    while queue:
        history, phase, held = queue.popleft()
        for kind in kinds(history, phase, one_parity):
            older = history[0]
            newer = history[1]
            written = 1 if kind == "N" and held > 0 else 0
            inserted = (1 if older in ("R", "K") else 0) + (1 if newer == "C" else 0)
            after = held - written + inserted
            peak = max(peak, after)
            if after > ENTRIES:
                return peak, len(seen)
            state = (history[1:] + (kind,), 1 - phase, after)
            if state not in seen:
                seen.add(state)
                queue.append(state)
    return peak, len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--any-parity", action="store_true",
                        help="let DRD read in cycles of both parities, only never two in a row")
    args = parser.parse_args()

    peak, states = explore(one_parity=not args.any_parity)
    if peak > 2:
        print(f"buffer_bound: FAILED, {peak} entries reached, more than the bound of 2 ({states} states)")
        return 1
    print(f"buffer_bound: passed, at most {peak} entries, so the four general entries are never all taken "
          f"({states} states)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
