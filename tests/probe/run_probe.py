#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(HERE))

from frame_budget import measured_frames  # noqa: E402

DESIGN = REPO / "designs" / "teruel_ras.json"
BENCH_FILES = ["tb/teruel_ras_tb.sv", "tb/expander_monitor.sv", "tb/expander_monitor_bind.sv"]
CATEGORIES = ("push", "header", "rect", "leaf", "take_end", "miss", "latency", "fifo_full", "idle", "cull")
EVENTS = ("placed", "written", "leaves", "walker_reads", "root_reads", "reads")

CASE_LINE = re.compile(r"^case conforming: (\d+) beats, (\d+) stripes, (\d+) frames$")
RATE_LINE = re.compile(r"^rate: case conforming stripe (\d+) reads (\d+\.\d\d)%$")
LOW_LINE = re.compile(r"^BENCH FAIL conforming: case conforming stripe (\d+) reads (\d+\.\d\d)%, "
                      r"a conforming stripe must read 100 \(cycle \d+\)$")
MONITOR_LINE = re.compile(r"^MONITOR stripe (\d+) (frame (\d+)|total frames (\d+)) cycles (\d+)((?: \w+ \d+)+)$")


class ProbeError(Exception):
    pass


def make_value(name):
    """A variable of the project's make files, where the simulator's command line is kept."""
    done = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(REPO), "--eval",
                           "print-%: ; @echo $($*)", f"print-{name}"], capture_output=True, text=True)
    if done.returncode != 0 or not done.stdout.strip():
        raise ProbeError(f"make gives no {name}: {done.stderr.strip()}")
    return shlex.split(done.stdout.strip())


def design_files(rtl, design):
    files = []
    for name in json.loads(design.read_text())["files"]:
        path = rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else REPO / name
        if not path.is_file():
            raise ProbeError(f"{path} is missing")
        files.append(str(path))
    return files


def read_table(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def parse_counts(text):
    words = text.split()
    return {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}


def check_batch(log, status, batch, stripes):
    """Rates and monitor counts of one batch; anything unexpected raises."""
    lines = log.splitlines()
    counts = [int(value, 16) for value in (batch / "counts.hex").read_text().split()]
    case = [CASE_LINE.match(line) for line in lines if line.startswith("case conforming:")]
    if not case:
        raise ProbeError(f"the bench never loaded the case, exit {status}")
    if len(case) != 1 or case[0] is None or [int(value) for value in case[0].groups()] != counts:
        raise ProbeError("the case line is missing or disagrees with counts.hex")

    # The bench passes with every stripe at 100 and fails on its lowest stripe otherwise.
    # Any other end, a pixel mismatch among them, fails the probe.
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if len(verdicts) != 1 or not (verdicts[0] == "BENCH PASS" or LOW_LINE.match(verdicts[0])):
        raise ProbeError(f"exit {status}, bench verdict {verdicts or 'missing'}")

    rates = {}
    for line in lines:
        match = RATE_LINE.match(line)
        if match:
            if int(match.group(1)) in rates:
                raise ProbeError(f"two rate lines for stripe {match.group(1)}")
            rates[int(match.group(1))] = float(match.group(2))
    if sorted(rates) != list(range(len(stripes))):
        raise ProbeError(f"rate lines for {len(rates)} of {len(stripes)} stripes")

    lowest = min(rates, key=lambda s: (rates[s], s))
    low = LOW_LINE.match(verdicts[0])
    passed = status == 0 and low is None and rates[lowest] == 100.0
    failed_low = status != 0 and low is not None and int(low.group(1)) == lowest and rates[lowest] < 100.0
    if not (passed or failed_low):
        raise ProbeError(f"exit {status} and '{verdicts[0]}' with stripe {lowest} lowest at {rates[lowest]:.2f}")

    frames = {}
    totals = {}
    for line in lines:
        if not line.startswith("MONITOR stripe"):
            continue
        match = MONITOR_LINE.match(line)
        if match is None:
            raise ProbeError(f"unparsed monitor line: {line}")
        stripe, cycles, values = int(match.group(1)), int(match.group(5)), parse_counts(match.group(6))
        if set(values) != set(CATEGORIES + EVENTS) or sum(values[name] for name in CATEGORIES) != cycles \
                or values["walker_reads"] + values["root_reads"] != values["reads"]:
            raise ProbeError(f"monitor counts don't add up: {line}")
        if match.group(3) is not None:
            frames.setdefault(stripe, []).append(values)
        else:
            totals[stripe] = (int(match.group(4)), values)
    for number, row in enumerate(stripes):
        frame_count = int(row["frames"])
        if number not in totals or totals[number][0] != frame_count or len(frames.get(number, [])) != frame_count:
            raise ProbeError(f"monitor lines of stripe {number} are missing or short")
    return rates, frames, totals


def add(into, values):
    for name, value in values.items():
        into[name] = into.get(name, 0) + value


def per_rect(values):
    written = max(values.get("written", 0), 1)
    return "  ".join(f"{values.get(name, 0) / written:5.2f}" for name in CATEGORIES) + \
        f"  {sum(values.get(name, 0) for name in CATEGORIES) / written:5.2f}"


def group_table(title, rows, key, order):
    lines = [title, f"  {'class':<14} {'stripes':>7} {'below':>6} {'mean':>7} {'worst':>7}"]
    for label in order:
        members = [row for row in rows if key(row) == label]
        if not members:
            continue
        rates = [row["rate"] for row in members]
        lines.append(f"  {label:<14} {len(members):7} {sum(rate < 100 for rate in rates):6} "
                     f"{sum(rates) / len(rates):7.2f} {min(rates):7.2f}")
    return lines


def bucket(value, edges):
    for low, high in edges:
        if low <= value <= high:
            return f"{low}-{high}" if low != high else str(low)
    return "other"


def summarize(rows, totals_measured, out):
    rates = [row["rate"] for row in rows]
    below = [row for row in rows if row["rate"] < 100]
    worst = min(rows, key=lambda row: (row["rate"], row["stripe"]))
    lines = [f"stripes {len(rows)}, below 100: {len(below)}, mean {sum(rates) / len(rates):.2f}, "
             f"worst {worst['rate']:.2f} (stripe {worst['stripe']})", ""]

    lines.append("walker cycles per written rectangle, measured frames")
    lines.append("  " + f"{'stripes':<12}" + "  ".join(f"{name[:5]:>5}" for name in CATEGORIES) + "  total")
    for label, members in (("all", rows), ("at 100", [r for r in rows if r["rate"] >= 100]), ("below 100", below)):
        if not members:
            continue
        values = {}
        for row in members:
            add(values, totals_measured[row["stripe"]])
        lines.append(f"  {label:<12}" + per_rect(values))
    lines.append("")

    def bound(row):
        if int(row["uncovered"]):
            return "not covered"
        return "over, covered" if int(row["over"]) else "keeps"

    lines += group_table("per-frame bound, measured frames", rows, bound, ["keeps", "over, covered", "not covered"])
    lines += group_table("depth", rows, lambda row: row["depth"], [str(depth) for depth in range(2, 9)])
    lines += group_table("leaf pool", rows, lambda row: bucket(int(row["leaves"]), [(1, 1), (2, 3), (4, 6), (7, 9),
                                                                                      (10, 12)]),
                         ["1", "2-3", "4-6", "7-9", "10-12"])
    lines += group_table("cells", rows, lambda row: bucket(int(row["cells"]), [(1, 3), (4, 7), (8, 11), (12, 21)]),
                         ["1-3", "4-7", "8-11", "12-21"])
    edges = [(0, 19), (20, 39), (40, 59), (60, 99), (100, 999)]
    lines += group_table("root placements", rows, lambda row: bucket(int(row["placements"]), edges),
                         [bucket(low, edges) for low, _ in edges])
    lines.append("")

    # A root placement is visited in every frame that it meets, and each visit reads its records again
    lines.append("root walk reads per root placement and per visit of one in a frame")
    lines.append(f"  {'placements':<14} {'stripes':>7} {'mean':>6} {'min':>6} {'max':>6} {'visit':>6}")
    for label, members in [(bucket(low, edges), [row for row in rows if low <= int(row["placements"]) <= high])
                           for low, high in edges] + [("all", rows)]:
        if members:
            ratios = [row["root_reads"] / int(row["placements"]) for row in members]
            visits = sum(row["root_reads"] for row in members) / sum(int(row["visits"]) for row in members)
            lines.append(f"  {label:<14} {len(members):7} {sum(ratios) / len(ratios):6.2f} "
                         f"{min(ratios):6.2f} {max(ratios):6.2f} {visits:6.2f}")
    lines.append("")

    lines.append("stripes below 100")
    lines.append("  stripe   rate  frames  depth  leaves  cells  placements  records  over  uncovered  "
                 "miss  latency  root reads")
    for row in sorted(below, key=lambda row: (row["rate"], row["stripe"])):
        measured = totals_measured[row["stripe"]]
        lines.append(f"  {row['stripe']:6} {row['rate']:6.2f} {row['frames']:>7} {row['depth']:>6} "
                     f"{row['leaves']:>7} {row['cells']:>6} {row['placements']:>11} {row['records']:>8} "
                     f"{row['over']:>5} {row['uncovered']:>10} {measured['miss']:5} {measured['latency']:8} "
                     f"{row['root_reads']:11}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description="Run the conforming run of the top bench with the expander's "
                                                 "monitor on every batch of a probe.")
    parser.add_argument("probe", type=Path, help="probe folder written by gen_probe.py")
    parser.add_argument("out", type=Path, help="output folder")
    parser.add_argument("--rtl", type=Path, default=REPO / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--design", type=Path, default=DESIGN,
                        help="design list whose files under rtl/ are taken from --rtl (default designs/teruel_ras.json)")
    parser.add_argument("--define", action="append", default=[], help="macro for the build, e.g. MONITOR_LEAF")
    args = parser.parse_args()
    probe, out, rtl = args.probe.resolve(), args.out.resolve(), args.rtl.resolve()

    try:
        stripes = read_table(probe / "stripes.tsv")
        batches = sorted(path for path in probe.glob("batch_*") if path.is_dir())
        if not batches or len({row["batch"] for row in stripes}) != len(batches):
            raise ProbeError(f"{probe} holds {len(batches)} batch folders for the stripes of stripes.tsv")
        command = make_value("CHECK_SIM")
        models = make_value("CELL_MODELS") + make_value("SRAM_MODELS")
        files = models + [f"+define+{name}" for name in args.define] + design_files(rtl, args.design.resolve()) + \
            [str(REPO / name) for name in BENCH_FILES]
        out.mkdir(parents=True, exist_ok=True)
        (out / "files.f").write_text("\n".join(files) + "\n")

        rows = []
        totals_measured = {}
        for index, batch in enumerate(batches):
            members = [row for row in stripes if int(row["batch"]) == index]
            run = out / batch.name
            (run / "tests" / "cases").mkdir(parents=True, exist_ok=True)
            link = run / "tests" / "cases" / "conforming"
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(batch)
            with open(run / "sim.log", "w") as log:
                status = subprocess.run(command + ["-f", str(out / "files.f"), "--top", "teruel_ras_tb",
                                                   "+test=conforming"], cwd=run, stdout=log,
                                        stderr=subprocess.STDOUT).returncode
            try:
                rates, frames, totals = check_batch((run / "sim.log").read_text(), status, batch, members)
            except ProbeError as error:
                raise ProbeError(f"{batch.name}: {error} (see {run / 'sim.log'})")
            for position, row in enumerate(members):
                measured = {}
                for frame in measured_frames(int(row["frames"])):
                    add(measured, frames[position][frame])
                totals_measured[int(row["stripe"])] = measured
                rows.append(dict(row, stripe=int(row["stripe"]), rate=rates[position],
                                 root_reads=totals[position][1]["root_reads"], totals=totals[position][1]))
            low = min(rates.values())
            print(f"{batch.name}: {len(members)} stripes, lowest {low:.2f}, "
                  f"{sum(rate < 100 for rate in rates.values())} below 100, every pixel matched")
    except (ProbeError, OSError, ValueError) as error:
        print(f"PROBE FAIL: {error}")
        return 1

    # Monitor counts of the whole stripe, and of the frames that the rate measures
    names = [name for name in stripes[0] if name != "stripe"]
    for file_name, counts in (("stripes.tsv", {row["stripe"]: row["totals"] for row in rows}),
                              ("measured.tsv", totals_measured)):
        lines = ["\t".join(["stripe", "rate"] + names + list(CATEGORIES + EVENTS))]
        for row in rows:
            lines.append("\t".join([str(row["stripe"]), f"{row['rate']:.2f}"] + [str(row[name]) for name in names]
                                   + [str(counts[row["stripe"]][name]) for name in CATEGORIES + EVENTS]))
        (out / file_name).write_text("\n".join(lines) + "\n")
    print(summarize(rows, totals_measured, out), end="")
    print(f"PROBE DONE: {len(rows)} stripes in {len(batches)} batches, summary in {out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
