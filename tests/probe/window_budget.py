#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(HERE))

from frame_budget import measured_frames, read_case, records_met  # noqa: E402
from run_probe import CATEGORIES, EVENTS, LOW_LINE, MONITOR_LINE, ProbeError, design_files, make_value, \
    parse_counts  # noqa: E402

DESIGN = REPO / "designs" / "teruel_ras.json"
BENCH = REPO / "tb" / "teruel_ras_tb.sv"
MONITOR_FILES = ["tb/expander_monitor.sv", "tb/expander_monitor_bind.sv", "tb/window_monitor.sv",
                 "tb/window_monitor_bind.sv"]
WIDTH = 17
LEVELS = 9
WORK = ("push", "header", "rect", "leaf", "take_end")

WALKER_LINE = re.compile(r"^WINDOW walker stripe (\d+) frame (\d+) end (\d+\.\d+) outside (\d+) outside_first (\d+) "
                         r"body_waits((?: \d+){9}) head_waits((?: \d+){9})$")
CLIPPER_LINE = re.compile(r"^WINDOW clipper boundary (\d+\.\d+) last ([01]) starved (\d+)$")
RATE_LINE = re.compile(r"^rate: case (\w+) stripe (\d+) reads (\d+\.\d\d)%$")
WORK_LINE = re.compile(r"^rate: frames \d+ to \d+ need (\d+) cycles, first beats of frames \d+ and \d+ lie (\d+) "
                       r"cycles apart$")
STARVE_LINE = re.compile(r"^starve: case \w+ stripe (\d+) STARVED \+(\d+) LATE \+(\d+)$")


def run_bench(case, rtl, defines, out, period, design=DESIGN, bench=BENCH):
    """The conforming run on a case folder, with both monitors; the log's text."""
    command = make_value("CHECK_SIM")
    models = make_value("CELL_MODELS") + make_value("SRAM_MODELS")
    if not bench.is_file():
        raise ProbeError(f"{bench} is missing")
    files = models + ["+define+MONITOR_LEAF"] + [f"+define+{name}" for name in defines] + \
        design_files(rtl, design) + [str(bench)] + [str(REPO / name) for name in MONITOR_FILES]
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(files) + "\n")
    link = out / "tests" / "cases" / "conforming"
    link.parent.mkdir(parents=True, exist_ok=True)
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(case.resolve())
    with open(out / "sim.log", "w") as log:
        subprocess.run(command + ["-f", str(out / "files.f"), "--top", "teruel_ras_tb", "+test=conforming",
                                  f"+period_ns={period}"], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    return (out / "sim.log").read_text()


def parse_log(text, frame_counts, period):
    """Frame rows of every stripe: monitor classes, waits by level, outside elements, walker and clipper ends."""
    counts = {}
    walker = {}
    boundaries = []
    rates = {}
    work = []
    starve = {}
    verdicts = []
    for line in text.splitlines():
        if line.startswith("BENCH "):
            verdicts.append(line)
        if line.startswith("MONITOR stripe"):
            match = MONITOR_LINE.match(line)
            if match is None:
                raise ProbeError(f"unparsed monitor line: {line}")
            values = parse_counts(match.group(6))
            if set(values) != set(CATEGORIES + EVENTS):
                raise ProbeError(f"monitor line without every class: {line}")
            if match.group(3) is not None:
                counts[(int(match.group(1)), int(match.group(3)))] = values
        elif line.startswith("WINDOW walker"):
            match = WALKER_LINE.match(line)
            if match is None:
                raise ProbeError(f"unparsed window line: {line}")
            walker[(int(match.group(1)), int(match.group(2)))] = {
                "end": float(match.group(3)) / period, "outside": int(match.group(4)),
                "outside_first": int(match.group(5)),
                "waits": [int(a) + int(b) for a, b in zip(match.group(6).split(), match.group(7).split())]}
        elif line.startswith("WINDOW clipper"):
            match = CLIPPER_LINE.match(line)
            if match is None:
                raise ProbeError(f"unparsed clipper line: {line}")
            boundaries.append((float(match.group(1)) / period, int(match.group(2)), int(match.group(3))))
        elif line.startswith("starve:"):
            match = STARVE_LINE.match(line)
            if match is None:
                raise ProbeError(f"unparsed starve line: {line}")
            starve[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif WORK_LINE.match(line):
            match = WORK_LINE.match(line)
            work.append((int(match.group(1)), int(match.group(2))))
        else:
            match = RATE_LINE.match(line)
            if match:
                if len(work) != len(rates) + 1:
                    raise ProbeError(f"rate line without its cycle counts: {line}")
                rates[int(match.group(2))] = (float(match.group(3)),) + work[-1]

    # The bench passes with every stripe at 100 and fails on its lowest stripe otherwise; any other end fails
    if len(verdicts) != 1 or not (verdicts[0] == "BENCH PASS" or LOW_LINE.match(verdicts[0])):
        raise ProbeError(f"bench verdict {verdicts or 'missing'}")

    # Boundaries come in frame order; the last frame of each stripe carries the last flag
    if len(boundaries) != sum(frame_counts):
        raise ProbeError(f"{len(boundaries)} clipper frame ends for {sum(frame_counts)} frames")
    stripes = []
    position = 0
    for number, frames in enumerate(frame_counts):
        rows = []
        for frame in range(frames):
            cycle, last, starved = boundaries[position]
            position += 1
            if (last == 1) != (frame == frames - 1):
                raise ProbeError(f"stripe {number} frame {frame}: the clipper's last flag is out of place")
            if (number, frame) not in counts or (number, frame) not in walker:
                raise ProbeError(f"stripe {number} frame {frame} has no monitor line")
            rows.append(dict(counts[(number, frame)], **walker[(number, frame)], boundary=cycle, starved=starved))
        stripes.append(rows)
    if sorted(rates) != list(range(len(frame_counts))) or len(work) != len(rates):
        raise ProbeError(f"rate lines for {len(rates)} of {len(frame_counts)} stripes")
    return stripes, rates, starve, verdicts[0]


def windows(rows, frames, rects, late):
    """Runs of measured frames in which the clipper waited on the walker for more than `late` cycles."""
    found = []
    current = []
    for frame in measured_frames(frames):
        if rows[frame]["starved"] > late:
            current.append(frame)
        elif current:
            found.append(current)
            current = []
    if current:
        found.append(current)
    result = []
    for members in found:
        first = members[0]
        lead = rows[first - 1]["boundary"] - rows[first - 1]["end"] if first > 0 else 0.0
        total = {name: sum(rows[f][name] for f in members) for name in CATEGORIES + ("outside", "outside_first")}
        waits = [sum(rows[f]["waits"][level] for f in members) for level in range(LEVELS)]
        result.append(dict(frames=members, lead=lead, budget=sum(max(2 * rects[f], 2 * WIDTH) for f in members),
                           starved=sum(rows[f]["starved"] for f in members), waits_level=waits, **total))
    return result


def candidates(window):
    """Walker cycles that each candidate of the revision takes out of a window, at most."""
    deep_waits = sum(window["waits_level"][2:])
    return {
        "cull": window["outside"] - window["outside_first"],
        "look-ahead": deep_waits,
        "two a cycle": (window["push"] + window["leaf"]) // 2,
    }


def report(stripes, rates, starve, frame_counts, rects, met, late, only):
    lines = []
    first = 0
    for number, rows in enumerate(stripes):
        frames = frame_counts[number]
        stripe_rects = rects[first:first + frames]
        first += frames
        if only is not None and number not in only:
            continue
        found = windows(rows, frames, stripe_rects, late)
        reads, work, taken = rates[number]
        lines.append(f"stripe {number}: reads {reads:.2f} (P = 100 * {work} / {taken} = {100 * work / taken:.2f}), "
                     f"{frames} frames, measured {measured_frames(frames)[0]} to {measured_frames(frames)[-1]}, "
                     f"{len(found)} late windows" +
                     (f", STARVED +{starve[number][0]} LATE +{starve[number][1]}" if number in starve else ""))
        lines.append("  frame  R_f  budget   met  walker  " + " ".join(f"{name[:5]:>5}" for name in CATEGORIES) +
                     "  outside  first  starved  waits by level 1..8")
        for frame, row in enumerate(rows):
            walker_cycles = sum(row[name] for name in CATEGORIES)
            lines.append(f"  {frame:5}  {stripe_rects[frame]:3}  {max(2 * stripe_rects[frame], 2 * WIDTH):6}  "
                         f"{met[number][frame]:4}  {walker_cycles:6}  " +
                         " ".join(f"{row[name]:5}" for name in CATEGORIES) +
                         f"  {row['outside']:7}  {row['outside_first']:5}  {row['starved']:7}  " +
                         " ".join(str(value) for value in row["waits"][1:]))
        for window in found:
            work = sum(window[name] for name in WORK)
            waits = window["miss"] + window["latency"]
            saved = candidates(window)
            lines.append(f"  window {window['frames'][0]}-{window['frames'][-1]}: clipper {window['budget']} cycles, "
                         f"walker work {work} (" + ", ".join(f"{name} {window[name]}" for name in WORK) +
                         f"), waits {waits} (miss {window['miss']}, latency {window['latency']}; by level " +
                         " ".join(f"{level}:{value}" for level, value in enumerate(window["waits_level"]) if value) +
                         f"), FIFO full {window['fifo_full']}, lead at start {window['lead']:.0f}, "
                         f"clipper waited {window['starved']}")
            lines.append("    at most saved: " + ", ".join(f"{name} {value}" for name, value in saved.items()) +
                         f"; outside elements {window['outside']}, {window['outside_first']} of them first of "
                         f"their array")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Late windows of a case's stripes: walker cycles by class and "
                                                 "waits by level against the clipper's cycles and the lead.")
    parser.add_argument("out", type=Path, help="run folder")
    parser.add_argument("--case", type=Path, default=REPO / "tests" / "cases" / "conforming")
    parser.add_argument("--rtl", type=Path, default=REPO / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--design", type=Path, default=DESIGN,
                        help="design list whose files under rtl/ are taken from --rtl (default designs/teruel_ras.json)")
    parser.add_argument("--bench", type=Path, default=BENCH, help="top bench (default tb/teruel_ras_tb.sv)")
    parser.add_argument("--define", action="append", default=[], help="macro for the build")
    parser.add_argument("--stripe", type=int, action="append", help="report only these stripes")
    parser.add_argument("--late", type=int, default=1,
                        help="clipper waits a frame at or below which the frame is not late (default 1)")
    parser.add_argument("--period", type=float, default=6.45, help="clock period of the run in ns")
    args = parser.parse_args()

    try:
        packets, frame_counts, frames_values, rects = read_case(args.case)
        met = [records_met(records, value, WIDTH) for records, value in zip(packets, frames_values)]
        text = run_bench(args.case, args.rtl.resolve(), args.define, args.out.resolve(), args.period,
                         args.design.resolve(), args.bench.resolve())
        stripes, rates, starve, verdict = parse_log(text, frame_counts, args.period)
    except (ProbeError, OSError, ValueError) as error:
        print(f"WINDOWS FAIL: {error}")
        return 1
    print("\n".join(report(stripes, rates, starve, frame_counts, rects, met, args.late,
                           set(args.stripe) if args.stripe else None)))
    print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
