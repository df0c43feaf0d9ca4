#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent
sys.path.insert(0, str(REPO / "tests"))
sys.path.insert(0, str(HERE))

import frame_budget  # noqa: E402
import gen_cases  # noqa: E402
from gen_cases import model  # noqa: E402

BENCH = REPO / "tb" / "teruel_ras_tb.sv"
COLUMNS = ("stripe", "batch", "in_batch", "frames", "depth", "leaves", "cells", "placements", "records",
           "visits", "mean_rects", "above_w", "tight_frame", "tight_instances", "tight_budget", "over", "uncovered")


def bench_limits(width):
    """Beats, stripes and frames that one case of the top bench can hold."""
    text = BENCH.read_text()
    sizes = {}
    for name in ("MAX_BEATS", "MAX_PIXEL_BEATS", "MAX_STRIPES"):
        match = re.search(r"localparam\s+int\s+{}\s*=\s*(\d+)\s*;".format(name), text)
        if match is None:
            raise ValueError(f"{name} not found in {BENCH}")
        sizes[name] = int(match.group(1))

    # A case must stay below the beat that the bench keeps for itself
    return sizes["MAX_BEATS"] - 2, sizes["MAX_STRIPES"], sizes["MAX_PIXEL_BEATS"] // (2 * width)


def draw(count, seed, width, seeded=False):
    """Stripes as the conforming case draws them: every depth from 2 to 8 in turn, shuffled; or, seeded,
    each from its own seed (seed, seed + 1, ...), as the reuse case draws its last stripes."""
    if seeded:
        for number in range(count):
            layout, frames, leaves, cells = gen_cases.seeded_stripe(seed + number, width)
            yield layout.records(), frames, ((seed + number) % 7 + 2, leaves, cells, len(layout.root.uses()),
                                             layout.record_count())
        return
    rng = random.Random(seed)
    depths = [2 + number % 7 for number in range(count)]
    rng.shuffle(depths)
    for depth in depths:
        frames = 4 * rng.randint(4, 6)
        layout, leaves, cells = gen_cases.leafy_stripe(rng, frames, width, depth)
        yield layout.records(), frames, (depth, leaves, cells, len(layout.root.uses()), layout.record_count())


def main():
    parser = argparse.ArgumentParser(description="Write random conforming stripes as case folders that fit "
                                                 "the top bench's conforming run.")
    parser.add_argument("out", type=Path, help="folder to write, one batch_NNN folder per case")
    parser.add_argument("--stripes", type=int, default=600, help="stripes to draw (default 600)")
    parser.add_argument("--seed", type=int, default=9100, help="seed (default 9100)")
    parser.add_argument("--width", type=int, default=model.frame_cols(), help="W (default FRAME_COLS)")
    parser.add_argument("--seeded", action="store_true",
                        help="draw stripe N from seed SEED + N alone, as the reuse case's last stripes are drawn")
    args = parser.parse_args()
    width = args.width

    out = args.out.resolve()
    cases = (REPO / "tests" / "cases").resolve()
    if out == cases or cases in out.parents:
        parser.error("the probe never goes into tests/cases")
    if out.exists() and any(out.iterdir()):
        parser.error(f"{out} is not empty")
    max_beats, max_stripes, max_frames = bench_limits(width)

    # BATCHES
    batches = [[]]
    beats = frames = 0
    for stripe in draw(args.stripes, args.seed, width, args.seeded):
        records, stripe_frames, _ = stripe
        if len(batches[-1]) == max_stripes or beats + len(records) > max_beats \
                or frames + stripe_frames > max_frames:
            batches.append([])
            beats = frames = 0
        batches[-1].append(stripe)
        beats += len(records)
        frames += stripe_frames

    # CASE FILES AND FIGURES
    rows = []
    number = 0
    for index, batch in enumerate(batches):
        case = gen_cases.Case("conforming", "")
        for records, stripe_frames, _ in batch:
            case.add(records, stripe_frames)
        _, results, _ = gen_cases.write_case(case, out / f"batch_{index:03}", width)
        for position, ((records, stripe_frames, shape), result) in enumerate(zip(batch, results)):
            if result.flags:
                raise AssertionError(f"stripe {number} flags {model.flag_names(result.flags)}")
            figures = frame_budget.stripe_figures(records, stripe_frames, width, result)
            _, over, uncovered, tight = frame_budget.stripe_bound(figures, stripe_frames, width)
            counts = [item["rects"] for item in figures]
            depth, leaves, cells, placements, record_count = shape
            visits = sum(item["placements"] for item in figures)
            rows.append((number, index, position, stripe_frames, depth, leaves, cells, placements, record_count,
                         visits, f"{sum(counts) / len(counts):.1f}", sum(count > width for count in counts),
                         tight["frame"], tight["instances"], tight["budget"], len(over), len(uncovered)))
            print(f"probe stripe {number:3} (batch {index} stripe {position:2}): {stripe_frames} frames, depth {depth}, "
                  f"{leaves:2} leaves, {cells:2} cells, {placements:3} root placements, {record_count:4} records, "
                  f"R_f {rows[-1][10]} mean, {rows[-1][11]} above W, I_f {tight['instances']} against "
                  f"{tight['budget']} in frame {tight['frame']}"
                  + (f", {len(over)} frames over, {len(uncovered)} not covered" if over else ""))
            number += 1

    lines = ["\t".join(COLUMNS)] + ["\t".join(str(value) for value in row) for row in rows]
    (out / "stripes.tsv").write_text("\n".join(lines) + "\n")
    (out / "probe.txt").write_text(f"stripes {args.stripes}\nseed {args.seed}\nseeded {int(args.seeded)}\n"
                                   f"width {width}\nbatches {len(batches)}\n")
    print(f"{len(rows)} stripes from seed {args.seed} in {len(batches)} batches under {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
