#!/usr/bin/env python3
"""Largest occupancy of the map's update buffer over every sequence of slots the rules allow, at LANES = 2 or 4."""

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


# LANES = 4. Every edge is an issue slot. An entry accepted at edge a waits in the issue queue (two entries) and
# issues at a + 1 or a + 2, a command never in the slot three after a tag-writing command (W), while a bubble (B)
# may take that slot. A command (C or W) reads the map at DRD (t + 3) and inserts a new row at t + 8. Every other
# slot leaves the map port free at t + 3: a waiting firmware command reads there if its entry is free, with a change
# (into the firmware entry) or without one (a clear rewrite), and otherwise one entry is written, the firmware entry
# first. Both firmware inserts come at t + 8 of the slot whose port they took.
GENERAL = 11
HOT_ROW_EDGES = 200

# slot codes after the port: command bit and what the slot inserts at t + 8
COMMAND = 4
NO_INSERT, NEW_ROW, FIRMWARE_CHANGE, FIRMWARE_REWRITE = 0, 1, 2, 3


def finds_slot(queue, blocked, bubble):
    """Whether a new entry accepted at the next edge issues two or three slots after this edge."""
    block = list(blocked) + [False] * 6
    slot = 1
    for entry in queue:
        while entry != "B" and block[slot - 1]:
            slot += 1
        if entry == "W":
            block[slot + 2] = True
        slot += 1
    slot = max(slot, 2)
    while not bubble and block[slot - 1]:
        slot += 1
    return slot <= 3


class FourLanes:
    def __init__(self, general=GENERAL, reserve=True, rewrite_entry="none"):
        self.general = general
        self.reserve = reserve
        self.rewrite_entry = rewrite_entry

    def start(self):
        # reads pending at the port (slots e-2..e), slots after it (e-7..e-3), queue, blocked slots e+1..e+3,
        # free general entries, firmware entry held, firmware command waiting, cmd_ready held low
        return ((False,) * 3, (0,) * 5, (), (False,) * 3, self.general, False, False, False)

    def in_flight(self, state):
        reads, after, queue = state[0], state[1], state[2]
        return sum(entry != "B" for entry in queue) + sum(reads) + sum(code >= COMMAND for code in after)

    def ready(self, state):
        queue, blocked, free, hold = state[2], state[3], state[4], state[7]
        room = free >= self.in_flight(state) + 1
        slot = finds_slot(queue, blocked, False)
        if not self.reserve:
            return slot, room
        return slot and room and not (hold and queue), room

    def steps(self, state):
        """Every successor of a state: (accepted, firmware event, next state, what went wrong or None)."""
        reads, after, queue, blocked, free, firmware_held, waiting, hold = state
        ready, room = self.ready(state)
        accepts = [None] + (["C", "W"] if ready else []) + (["B"] if finds_slot(queue, blocked, True) else [])

        if queue and (queue[0] == "B" or not blocked[0]):
            issued, rest = queue[0], queue[1:]
        else:
            issued, rest = None, queue
        next_blocked = blocked[1:] + (issued == "W",)
        next_reads = reads[1:] + (issued in ("C", "W"),)

        # map port of the slot issued three edges back
        ports = []
        if reads[0]:
            ports.append(("", COMMAND | NEW_ROW, free, firmware_held, waiting))
        elif waiting and not firmware_held:
            ports.append(("+", FIRMWARE_CHANGE, free, firmware_held, False))
            ports.append(("0", FIRMWARE_REWRITE, free, firmware_held, False))
        elif firmware_held:
            ports.append(("", NO_INSERT, free, False, waiting))
        else:
            ports.append(("", NO_INSERT, min(free + 1, self.general), firmware_held, waiting))

        for port, code, free_port, held_port, waiting_port in ports:
            # insert of the slot issued eight edges back
            insert = after[0] & 3
            free_next, held_next, fault = free_port, held_port, None
            if insert == NEW_ROW:
                if free_next == 0:
                    fault = "update dropped"
                else:
                    free_next -= 1
            elif insert == FIRMWARE_REWRITE and self.rewrite_entry == "general":
                # left out when no general entry is free
                free_next = max(free_next - 1, 0)
            elif insert == FIRMWARE_REWRITE and self.rewrite_entry == "none":
                # the built rule: a firmware read's clear rewrite is left out
                pass
            elif insert in (FIRMWARE_CHANGE, FIRMWARE_REWRITE):
                if held_next:
                    fault = "firmware entry taken"
                held_next = True
            next_after = after[1:] + (code,)
            busy = any((c & 3) in (FIRMWARE_CHANGE, FIRMWARE_REWRITE) for c in next_after)
            arrivals = [waiting_port] if waiting_port or busy else [False, True]
            for accepted in accepts:
                next_queue = rest + ((accepted,) if accepted else ())
                next_hold = self.reserve and (hold or not room) and bool(next_queue)
                for arrival in arrivals:
                    event = port + ("f" if arrival and not waiting_port else "")
                    yield accepted or "-", event, (next_reads, next_after, next_queue, next_blocked, free_next,
                                                    held_next, arrival, next_hold), fault

    def explore(self):
        """Breadth first over every reachable state. Returns the figures and the shortest faulty trace, if any."""
        start = self.start()
        parent = {start: None}
        queue = deque([start])
        peak = peak_total = 0
        below = None
        while queue:
            state = queue.popleft()
            for accepted, event, after, fault in self.steps(state):
                if fault:
                    return {"fault": fault, "trace": self.trace(parent, state, accepted + event), "states": len(parent),
                            "peak": peak, "peak_total": peak_total, "below": below}
                if after in parent:
                    continue
                parent[after] = (state, accepted + event)
                queue.append(after)
                held = self.general - after[4]
                peak = max(peak, held)
                peak_total = max(peak_total, held + after[5])
                if below is None and after[4] < self.in_flight(after):
                    below = self.trace(parent, after, None)
        return {"fault": None, "trace": None, "states": len(parent), "peak": peak, "peak_total": peak_total,
                "below": below}

    @staticmethod
    def trace(parent, state, last):
        edges = [] if last is None else [last]
        while parent[state] is not None:
            state, label = parent[state]
            edges.append(label)
        return " ".join(reversed(edges))

    def hot_row(self):
        """Commands offered at every edge, each a read that changes one row. Returns the edges with cmd_ready low."""
        reads = deque([False] * 3)
        inserts = deque([False] * 5)
        queue = []
        free, hold, buffered = self.general, False, False
        low = []
        for edge in range(1, HOT_ROW_EDGES + 1):
            in_flight = len(queue) + sum(reads) + sum(inserts)
            room = free >= in_flight + 1
            ready = room and not (hold and queue) if self.reserve else True
            if not ready:
                low.append(edge)
            issued = queue.pop(0) if queue else None
            port_read = reads.popleft()
            reads.append(issued is not None)
            if not port_read and buffered:
                free, buffered = free + 1, False
            if inserts.popleft() and not buffered:
                free, buffered = free - 1, True
            inserts.append(port_read)
            if ready:
                queue.append("C")
            hold = self.reserve and (hold or not room) and bool(queue)
        return low


def four_lanes(args):
    model = FourLanes(args.general, reserve=not args.no_reservation, rewrite_entry=args.rewrite_entry)
    result = model.explore()
    low = model.hot_row()
    below = result["below"]
    if result["fault"]:
        print(f"buffer_bound LANES = 4: FAILED, {result['fault']} with {args.general} general entries after "
              f"{len(result['trace'].split())} edges ({result['states']} states)")
        print(f"  edges: {result['trace']}")
        return 1
    if low:
        print(f"buffer_bound LANES = 4: FAILED, one changing row at full rate has cmd_ready low at {len(low)} of "
              f"{HOT_ROW_EDGES} edges with {args.general} general entries, first at edge {low[0]} "
              f"({result['states']} states, nothing dropped, at most {result['peak']} held)")
        return 1
    if below and model.reserve:
        print(f"buffer_bound LANES = 4: FAILED, free general entries fell below the commands in flight after "
              f"{len(below.split())} edges ({result['states']} states, nothing dropped): {below}")
        return 1
    print(f"buffer_bound LANES = 4: passed, {args.general} general entries, at most {result['peak']} held "
          f"({result['peak_total']} with the firmware entry), nothing dropped, one changing row at full rate never "
          f"throttled ({result['states']} states)")
    if model.reserve:
        print("  free general entries never below the commands in flight")
    return 0


def bound(args):
    """Smallest number of general entries with nothing dropped and one changing row never throttled."""
    for general in range(1, 32):
        model = FourLanes(general, reserve=not args.no_reservation, rewrite_entry=args.rewrite_entry)
        result = model.explore()
        low = model.hot_row()
        state = "dropped" if result["fault"] else "throttled" if low else "passed"
        print(f"  {general:2d} general entries: {state}, {result['states']} states")
        if state == "passed":
            print(f"buffer_bound LANES = 4: the rule needs {general} general entries")
            return 0
    print("buffer_bound LANES = 4: FAILED, no bound up to 31 general entries")
    return 1



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=2)
    parser.add_argument("--any-parity", action="store_true",
                        help="LANES = 2: let DRD read in cycles of both parities, only never two in a row")
    parser.add_argument("--general", type=int, default=GENERAL, help="LANES = 4: general entries")
    parser.add_argument("--no-reservation", action="store_true",
                        help="LANES = 4: take commands without holding a free entry for each")
    parser.add_argument("--rewrite-entry", choices=("none", "general", "firmware"), default="none",
                        help="LANES = 4: the entry that a firmware read's clear rewrite takes (none: left out)")
    parser.add_argument("--bound", action="store_true", help="LANES = 4: find the smallest number of general entries")
    args = parser.parse_args()

    if args.lanes == 4:
        return bound(args) if args.bound else four_lanes(args)

    peak, states = explore(one_parity=not args.any_parity)
    if peak > 2:
        print(f"buffer_bound: FAILED, {peak} entries reached, more than the bound of 2 ({states} states)")
        return 1
    print(f"buffer_bound: passed, at most {peak} entries, so the four general entries are never all taken "
          f"({states} states)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
