#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(HERE))

from frame_budget import measured_frames, model, read_case  # noqa: E402

PUSH_LINE = re.compile(r"^MONITOR push stripe (\d+) frame (\d+) child (\d+) array (\d) head (\d) resume (\d) "
                       r"window (\d) cached (\d)$")

# First that applies; a leaf in none of them was in the cache with its REF in the window
CLASSES = (
    ("array", "REF with ARRAY set"),
    ("head", "first record of a body, in the HEADER cycle"),
    ("resume", "first record after a pop"),
    ("slot 3", "leaf HEADER in slot 3, its RECT in the next group"),
    ("window", "REF not in the window in the cycle before"),
    ("absent", "child's group not in the cache in the cycle before"),
    ("catchable", "none of the above"),
)


def single_rect_leaf(library, address):
    header = library[address]
    return isinstance(header, model.Header) and header.length == 1 and address + 1 < len(library) \
        and isinstance(library[address + 1], model.Rect)


def classify(push, arrays=True):
    if arrays and push["array"]:
        return "array"
    if push["head"]:
        return "head"
    if push["resume"]:
        return "resume"
    if push["child"] % 4 == 3:
        return "slot 3"
    if not push["window"]:
        return "window"
    if not push["cached"]:
        return "absent"
    return "catchable"


def main():
    parser = argparse.ArgumentParser(description="Class of every REF to a single-rectangle leaf that the walker "
                                                 "pushed, from a log of the monitor built with MONITOR_TRACE.")
    parser.add_argument("log", type=Path, help="log of the conforming run")
    parser.add_argument("--case", type=Path, default=REPO / "tests" / "cases" / "conforming",
                        help="case folder of the run (default tests/cases/conforming)")
    parser.add_argument("--stripe", type=int, default=3, help="stripe (default 3)")
    args = parser.parse_args()

    packets, frame_counts, _, _ = read_case(args.case)
    library = [model.decode(record) for record in packets[args.stripe]]
    measured = set(measured_frames(frame_counts[args.stripe]))
    pushes = []
    for line in args.log.read_text().splitlines():
        if line.startswith("MONITOR push"):
            match = PUSH_LINE.match(line)
            if match is None:
                print(f"unparsed line: {line}")
                return 1
            values = [int(value) for value in match.groups()]
            if values[0] == args.stripe:
                pushes.append(dict(zip(("stripe", "frame", "child", "array", "head", "resume", "window", "cached"),
                                       values)))
    if not pushes:
        print(f"no push lines of stripe {args.stripe} in {args.log}")
        return 1

    leaves = [push for push in pushes if single_rect_leaf(library, push["child"])]
    print(f"stripe {args.stripe}: {len(pushes)} pushes, {len(leaves)} to single-rectangle leaves "
          f"({sum(push['frame'] in measured for push in leaves)} in the measured frames)")

    # The last column leaves the array REFs among the other classes
    print(f"  {'class':<10} {'all':>5} {'measured':>8} {'no array class':>14}  meaning")
    for name, meaning in CLASSES:
        members = [push for push in leaves if classify(push) == name]
        mixed = [push for push in leaves if classify(push, arrays=False) == name]
        print(f"  {name:<10} {len(members):5} {sum(push['frame'] in measured for push in members):8} "
              f"{len(mixed) if name != 'array' else '':>14}  {meaning}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
