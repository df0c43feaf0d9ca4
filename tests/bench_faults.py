#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "tests" / "probe"))

from run_probe import ProbeError, make_value  # noqa: E402

RUNS = ["+test=random +seed=1 +passes=2", "+test=workload", "+test=backpressure"]

# Each fault is one or more exact replacements in one RTL file. The text to
# replace must occur exactly once, so that a change of the RTL stops the
# script instead of planting nothing.
FAULTS = {
    "cull_orientation": ("ras_expander_walk.sv", [
        ("24'(top_orient[0] ? head_rec[26:18] : head_rec[35:27]), negate_x(top_orient)",
         "24'(head_rec[35:27]), 1'b0"),
        ("24'(top_orient[0] ? head_rec[8:0] : head_rec[17:9]), negate_x(top_orient)",
         "24'(head_rec[17:9]), 1'b0"),
    ]),
    "cull_left_edge": ("ras_expander_walk.sv", [
        ("(box_xa <= frame_left && box_xb <= frame_left)",
         "(box_xa <= frame_left + 24'sd1 && box_xb <= frame_left + 24'sd1)"),
    ]),
    "cull_right_edge": ("ras_expander_walk.sv", [
        ("(box_xa >= frame_right && box_xb >= frame_right)",
         "(box_xa >= frame_right - 24'sd1 && box_xb >= frame_right - 24'sd1)"),
    ]),
    "cull_result_taken_late": ("ras_expander_walk.sv", [
        ("assign inside_now = top_inside || (cull_pending && cull_open && cull_inside);",
         "assign inside_now = top_inside || (cull_pending && cull_inside);"),
    ]),
    "queue_overrun": ("ras_clipper.sv", [
        ("assign queue_full = queue_count == (POINTER_BITS + 1)'(QUEUE_DEPTH);",
         "assign queue_full = queue_count == (POINTER_BITS + 1)'(QUEUE_DEPTH + 1);"),
    ]),
    "fifo_credit": ("ras_expander_walk.sv", [
        ("< 6'(FIFO_DEPTH);", "< 6'(FIFO_DEPTH + 1);"),
    ]),
}


def plant(rtl, folder, name):
    """A copy of the RTL with one fault in it."""
    target, edits = FAULTS[name]
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder)
    path = folder / target
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise ProbeError(f"{name}: '{old}' occurs {text.count(old)} times in {target}, not once")
        text = text.replace(old, new)
    path.write_text(text)


def run_bench(rtl, out):
    """Bench verdicts of every run of RUNS on one RTL folder."""
    design = json.loads((REPO / "designs" / "teruel_ras.json").read_text())
    files = make_value("CELL_MODELS") + make_value("SRAM_MODELS")
    for name in design["files"]:
        files.append(str(rtl / Path(name).name) if name.startswith("rtl/") else str(REPO / name))
    files += [str(REPO / name) for name in design["bench"]["files"]]
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(files) + "\n")
    cases = out / "tests" / "cases"
    cases.parent.mkdir(parents=True, exist_ok=True)
    if not cases.exists():
        cases.symlink_to(REPO / "tests" / "cases")
    verdicts = {}
    for run in RUNS:
        log = out / (run.split()[0].split("=")[1] + ".log")
        with open(log, "w") as handle:
            status = subprocess.run(make_value("CHECK_SIM") + ["-f", str(out / "files.f"), "--top",
                                                               design["bench"]["top"]] + run.split(),
                                    cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
        lines = [line for line in log.read_text().splitlines() if line.startswith("BENCH ")]
        if len(lines) != 1:
            raise ProbeError(f"{log}: exit {status} and {len(lines)} bench verdicts")
        if (lines[0] == "BENCH PASS") != (status == 0):
            raise ProbeError(f"{log}: exit {status} with '{lines[0]}'")
        verdicts[run] = lines[0]
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Plant each fault in a copy of the RTL and check that a bench "
                                                 "run catches it, after the same runs pass on the RTL itself.")
    parser.add_argument("out", type=Path, help="work folder")
    parser.add_argument("--rtl", type=Path, default=REPO / "rtl")
    parser.add_argument("--fault", action="append", choices=sorted(FAULTS), help="only these faults")
    args = parser.parse_args()
    out = args.out.resolve()
    failures = 0
    try:
        clean = run_bench(args.rtl.resolve(), out / "clean")
        for run, verdict in clean.items():
            print(f"clean {run}: {verdict}")
        if any(verdict != "BENCH PASS" for verdict in clean.values()):
            print("BENCH FAULTS FAIL: the runs don't pass on the RTL itself")
            return 1
        for name in args.fault or sorted(FAULTS):
            plant(args.rtl.resolve(), out / name / "rtl", name)
            verdicts = run_bench(out / name / "rtl", out / name)
            caught = [run for run, verdict in verdicts.items() if verdict != "BENCH PASS"]
            print(f"{name}: {'caught by ' + ', '.join(caught) if caught else 'NOT CAUGHT'}")
            for run in caught:
                print(f"  {verdicts[run]}")
            failures += not caught
    except (ProbeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"BENCH FAULTS FAIL: {error}")
        return 1
    if failures:
        print(f"BENCH FAULTS FAIL: {failures} planted faults not caught")
        return 1
    print("BENCH FAULTS PASS: every planted fault was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
