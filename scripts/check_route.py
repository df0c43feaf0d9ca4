#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL {path}: missing")
    with open(path) as handle:
        return handle.read()


def figure(text, pattern, path):
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"FAIL {path}: no line matches '{pattern}'")
    return float(match.group(1))


def pending_keys(path, level):
    keys = set()
    for line in read(path).splitlines():
        key = line.split(maxsplit=1)[0] if line.strip() else ""
        if key.startswith(level + ":"):
            keys.add(key[len(level) + 1:])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--reports", help="report folder (default build/LEVEL/reports)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    reports = args.reports or f"build/{args.level}/reports"
    listed = pending_keys(args.pending, args.level)

    # The last detailed route: after antenna repair, else the ECO's, else the first.
    for name in ("route_drc_antenna.rpt", "route_drc_eco.rpt", "route_drc.rpt"):
        drc_path = os.path.join(reports, name)
        if os.path.exists(drc_path):
            break
    drc = len(re.findall(r"violation type:", read(drc_path)))

    routing_path = os.path.join(reports, "final_routing.txt")
    unrouted = int(figure(read(routing_path), r"^unrouted nets (\d+)", routing_path))

    slow_path = os.path.join(reports, "final_slow_timing.txt")
    fast_path = os.path.join(reports, "final_fast_timing.txt")
    setup = figure(read(slow_path), r"worst slack max (\S+)", slow_path)
    hold = figure(read(fast_path), r"worst slack min (\S+)", fast_path)

    checks = [
        ("drc", drc == 0, f"{drc} router violations ({drc_path})", "routing"),
        ("unrouted", unrouted == 0, f"{unrouted} unrouted nets", "routing"),
        ("setup", setup >= 0, f"worst setup slack {setup:.3f} ns at the slow corner", "slack"),
        ("hold", hold >= 0, f"worst hold slack {hold:.3f} ns at the fast corner", "slack"),
    ]
    failed = 0
    for name, ok, detail, key in checks:
        if ok:
            print(f"PASS {args.level} {name}: {detail}")
        elif key in listed:
            print(f"LISTED {args.level} {name}: {detail} (signoff/pending lists {args.level}:{key})")
        else:
            print(f"FAIL {args.level} {name}: {detail}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
