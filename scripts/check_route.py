#!/usr/bin/env python3
"""Holds the routed block to zero router violations and no negative slack, unless signoff/pending lists the miss."""
import re
import sys
from pathlib import Path

# Own keys in signoff/pending
KEYS = {"drc": "route_drc", "setup": "route_setup", "hold": "route_hold"}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_route.py ROUTE_LOG PENDING")
    log = Path(sys.argv[1])
    if not log.exists():
        print(f"ROUTE FAIL: cannot read {log}")
        return 1
    text = log.read_text(errors="replace")

    # Figures of the last router pass and the final timing
    violations = re.findall(r"Number of violations = (\d+)\.", text)
    setup = re.findall(r"^worst slack max (\S+)", text, re.M)
    hold = re.findall(r"^worst slack min (\S+)", text, re.M)
    if not violations or not setup or not hold:
        print(f"ROUTE FAIL: {log} lacks the router's violation count or the final slack")
        return 1
    try:
        figures = {"drc": int(violations[-1]), "setup": float(setup[-1]), "hold": float(hold[-1])}
    except ValueError:
        print(f"ROUTE FAIL: unparsed figure in {log}")
        return 1

    listed = pending_keys(Path(sys.argv[2]))
    misses = []
    if figures["drc"] > 0:
        misses.append(("drc", f"{figures['drc']} router violations"))
    if figures["setup"] < 0:
        misses.append(("setup", f"setup WNS {figures['setup']} ps"))
    if figures["hold"] < 0:
        misses.append(("hold", f"hold WNS {figures['hold']} ps"))
    open_misses = [text for kind, text in misses if KEYS[kind] not in listed]
    summary = f"{figures['drc']} router violations, setup WNS {figures['setup']} ps, hold WNS {figures['hold']} ps"
    if open_misses:
        print(f"ROUTE FAIL: {summary}; not in pending: {', '.join(open_misses)}")
        return 1
    print(f"ROUTE PASS: {summary}" + (f" ({len(misses)} listed in pending)" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
