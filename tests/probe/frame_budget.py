#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPO / "model"))

import ras_model as model  # noqa: E402

PAIR_FRAMES = 4
FIFO_ENTRIES = 8 + 2 + 1 + 64 + 1          # expander FIFO, clipper input, clamp, queue, broadcast stage

# A walker that runs ahead fills the FIFO and the clipper behind the previous
# frame's end entry, so at most 75 rectangles of the next frame wait there.
# Each took the walker at least a cycle, which is the lead counted here.
LEAD_LIMIT = FIFO_ENTRIES - 1


def measured_frames(frames):
    """Frames whose work the bench's rate counts: 8 up to the last frame of the last pair."""
    last_pair = ((frames - 1) // PAIR_FRAMES) * PAIR_FRAMES
    last = min(last_pair + PAIR_FRAMES - 1, frames - 1)
    return list(range(2 * PAIR_FRAMES, last + 1))


def root_visits(records, frames, width):
    """Root placements with an element that meets each frame, and the elements walked there."""
    stripe = model.Stripe(records, width)
    placements, _ = stripe.root_placements()
    visited = [0] * frames
    elements = [0] * frames
    frame_qp = 4 * width
    for placement in placements:
        axis, lefts, rights = model.element_extents_x(model.IDENTITY, placement)
        across = placement.rows if axis == 0 else placement.cols
        for frame in range(frames):
            seen = int(np.count_nonzero((lefts < frame_qp * (frame + 1)) & (rights > frame_qp * frame)))
            if seen:
                visited[frame] += 1
                elements[frame] += seen * across
    return visited, elements


class MeetingStripe(model.Stripe):
    """The model's stripe, counting each opened cell's HEADER and body records as its walk meets them."""

    met = 0

    def body(self, address):
        self.met += 1 + self.library[address].length
        return super().body(address)


def records_met(records, frames, width):
    """Records that the model's walk of each frame meets: a HEADER for every instance it expands and the
    records of that instance's body, ARRAY records included. The root's own records are not counted."""
    stripe = MeetingStripe(records, width)
    placements, _ = stripe.root_placements()
    met = []
    for frame in range(frames):
        stripe.met = 0
        stripe.walk(frame, placements)
        met.append(stripe.met)
    return met


def stripe_figures(records, frames, width, result=None):
    """R_f, I_f and the root visits of every frame, from the model."""
    result = result or model.run_stripe(records, frames, width)
    visited, elements = root_visits(records, frames, width)
    return [{"frame": frame, "rects": item.rects, "instances": item.instances, "placements": visited[frame],
             "elements": elements[frame]} for frame, item in enumerate(result.frames)]


def budget_rows(figures, width):
    """Budget, margin and the lead carried in from the frame before, frame by frame.

    The lead is what a walker of one instance a cycle has in hand at the start of
    a frame: the slack of the frame before plus its own lead, never below zero
    and never above the FIFO's room.
    """
    rows = []
    lead = 0
    for item in figures:
        budget = max(2 * item["rects"], 2 * width)
        margin = budget - item["instances"]
        rows.append(dict(item, budget=budget, margin=margin, lead=lead, covered=margin + lead >= 0))
        lead = min(max(lead + margin, 0), LEAD_LIMIT)
    return rows


def stripe_bound(figures, frames, width):
    """Measured frames over budget, and those that the lead doesn't cover."""
    rows = budget_rows(figures, width)
    measured = [rows[frame] for frame in measured_frames(frames)]
    over = [row for row in measured if row["margin"] < 0]
    uncovered = [row for row in over if not row["covered"]]
    tightest = min(measured, key=lambda row: (row["margin"], row["frame"]))
    return measured, over, uncovered, tightest


def read_case(folder):
    """Records and output frame counts of every stripe of a case folder."""
    lines = {}
    for name in ("stream.hex", "stripes.hex", "rects.hex", "counts.hex"):
        path = folder / name
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
        lines[name] = [int(line, 16) for line in path.read_text().split()]
    beats, stripes, frames = lines["counts.hex"]
    stream = lines["stream.hex"]
    if len(stream) != beats or len(lines["stripes.hex"]) != stripes or len(lines["rects.hex"]) != frames:
        raise ValueError(f"{folder}: file lengths disagree with counts.hex")
    packets = model.split_packets([(bool(beat >> 64), beat & ((1 << 64) - 1)) for beat in stream])
    frame_counts = [value >> 20 for value in lines["stripes.hex"]]
    frames_values = [value & 0xFFF for value in lines["stripes.hex"]]
    return packets, frame_counts, frames_values, lines["rects.hex"]


def main():
    parser = argparse.ArgumentParser(description="Frame budgets of a case's stripes against the model's walk.")
    parser.add_argument("case", type=Path, nargs="?", default=REPO / "tests" / "cases" / "conforming",
                        help="case folder (default tests/cases/conforming)")
    parser.add_argument("--width", type=int, default=model.frame_cols(), help="W (default FRAME_COLS)")
    args = parser.parse_args()
    width = args.width

    packets, frame_counts, frames_values, rects = read_case(args.case)
    print(f"case {args.case}: {len(packets)} stripes, W = {width}, budget max(2 R_f, 2W), "
          f"lead at most {LEAD_LIMIT} cycles")
    first = 0
    over_all = []
    for number, (records, frames, value) in enumerate(zip(packets, frame_counts, frames_values)):
        figures = stripe_figures(records, value, width)
        met = records_met(records, value, width)
        if [item["rects"] for item in figures] != rects[first:first + frames]:
            print(f"stripe {number}: the model's R_f differ from rects.hex")
            return 1
        first += frames
        measured, over, uncovered, tightest = stripe_bound(figures, frames, width)
        print()
        print(f"stripe {number}: {frames} frames, measured {measured[0]['frame']} to {measured[-1]['frame']}, "
              f"tightest frame {tightest['frame']} ({tightest['instances']} instances against "
              f"{tightest['budget']}), {len(over)} over budget, {len(uncovered)} not covered by the lead")
        print("  frame  R_f  I_f  records met  root placements  root elements  budget  margin  lead in  covered")
        for row in measured:
            print(f"  {row['frame']:5}  {row['rects']:3}  {row['instances']:3}  {met[row['frame']]:11}  "
                  f"{row['placements']:15}  {row['elements']:13}  {row['budget']:6}  {row['margin']:6}  "
                  f"{row['lead']:7}  {'yes' if row['covered'] else 'NO'}")
        over_all += [(number, row) for row in over]

    print()
    if not over_all:
        print("no measured frame is over budget")
    for number, row in over_all:
        print(f"over budget: stripe {number} frame {row['frame']}, {row['instances']} instances against "
              f"{row['budget']}, lead from frame {row['frame'] - 1} of {row['lead']} cycles, "
              f"{'covered' if row['covered'] else 'not covered'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
