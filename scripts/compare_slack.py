#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# setup at the slow corner, hold at the fast one
KINDS = [("setup", "max", "slow"), ("hold", "min", "fast")]


class CompareError(Exception):
    pass


def read_signoff(path, check, delay):
    if not path.is_file():
        raise CompareError(f"no sign-off timing facts: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CompareError(f"{path} does not close with its end line")
    slacks = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise CompareError(f"{path}:{number}: unparsed slack line: {line!r}")
        try:
            value = float(fields[4])
        except ValueError:
            raise CompareError(f"{path}:{number}: unparsed slack value: {line!r}") from None
        if fields[1] != delay or fields[2] != check:
            continue
        endpoint = fields[5]
        if endpoint in slacks:
            raise CompareError(f"{path}:{number}: endpoint {endpoint} listed twice for {check}")
        slacks[endpoint] = value
    return slacks


def run_session(args, corner, delay, endpoints):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    endpoint_file = work / f"endpoints_{corner}.txt"
    endpoint_file.write_text("".join(name + "\n" for name in endpoints))
    out = work / f"flow_{corner}.tsv"
    log = work / f"session_{corner}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ, COMPARE_LEVEL=args.level, COMPARE_CORNER=corner, COMPARE_DELAY=delay,
               COMPARE_ENDPOINTS=str(endpoint_file), COMPARE_OUT=str(out))
    command = shlex.split(args.layout) + [args.script]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CompareError(f"the {corner} session exited with {status} (see {log})")
    if not out.is_file():
        raise CompareError(f"the {corner} session wrote no {out} (see {log})")
    return out


def read_flow(path, check, endpoints):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != f"endpoints\t{len(endpoints)}":
        raise CompareError(f"{path} does not close with the count of {len(endpoints)} endpoints")
    fields = lines[0].split("\t")
    if len(fields) != 4 or fields[0] != "unannotated drivers" or not all(field.isdigit() for field in fields[1:]):
        raise CompareError(f"{path}:1: unparsed annotation line: {lines[0]!r}")
    unannotated, unloaded, partial = (int(field) for field in fields[1:])
    if unannotated != unloaded or partial:
        raise CompareError(f"{path}:1: the view leaves {unannotated - unloaded} loaded drivers unannotated "
                           f"and {partial} partly annotated")
    slacks = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] != check:
            raise CompareError(f"{path}:{number}: unparsed line: {line!r}")
        try:
            slacks[fields[0]] = float(fields[2])
        except ValueError:
            raise CompareError(f"{path}:{number}: no flow slack for {fields[0]}: {fields[2]}") from None
    missing = [name for name in endpoints if name not in slacks]
    if missing:
        raise CompareError(f"{path}: no flow slack for {', '.join(missing)}")
    return slacks, unloaded


def compare(args):
    signoff = Path(args.signoff)
    build = Path(os.environ.get("BUILD", "build"))
    lines = [f"Slack of {args.level} in mode func, sign-off ({signoff}) against the flow "
             f"({build / args.level}/final.odb with the views' parasitics), in ns.",
             "The difference is the flow's slack less sign-off's.", ""]
    for check, delay, corner in KINDS:
        facts = signoff / "timing" / "func" / CORNERS[corner] / "sta.tsv"
        signoff_slacks = read_signoff(facts, check, delay)
        if len(signoff_slacks) < args.count:
            raise CompareError(f"{facts}: {len(signoff_slacks)} {check} endpoints, fewer than {args.count}")
        worst = sorted(signoff_slacks, key=lambda name: (signoff_slacks[name], name))[:args.count]
        flow_slacks, unloaded = read_flow(run_session(args, corner, delay, worst), check, worst)

        width = max(len(name) for name in worst)
        lines.append(f"{check.upper()} at {CORNERS[corner]}, the {args.count} worst endpoints of sign-off "
                     f"({unloaded} unloaded drivers have no parasitics in the view)")
        lines.append(f"{'endpoint':<{width}}  {'sign-off':>9}  {'flow':>9}  {'difference':>10}")
        differences = []
        for name in worst:
            difference = flow_slacks[name] - signoff_slacks[name]
            differences.append((difference, name))
            lines.append(f"{name:<{width}}  {signoff_slacks[name]:9.4f}  {flow_slacks[name]:9.4f}  {difference:10.4f}")
        largest, largest_name = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        lines.append(f"{check}: largest difference {largest:.4f} at {largest_name}, mean {mean:.4f}")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Flow and sign-off slack on sign-off's worst endpoints.")
    parser.add_argument("--level", required=True, choices=["ras_tile", "teruel_ras"])
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--layout", required=True, help="command line of the layout tool")
    parser.add_argument("--script", default="scripts/compare_slack.tcl")
    parser.add_argument("--work", required=True, help="folder for the endpoint lists and sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    Path(args.out).unlink(missing_ok=True)
    try:
        table = compare(args)
    except CompareError as error:
        print(f"FAIL slack-compare {args.level}: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(table)
    print(table, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
