#!/usr/bin/env python3
import argparse
import random
import resource
import sys
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))
sys.path.insert(0, str(REPO / "tests"))

import ras_model as model  # noqa: E402
import gen_cases  # noqa: E402

WIDTH = model.frame_cols()
FRAME_QP = 4 * WIDTH
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# DIRECT COMPUTATION

def field(record, high, low):
    return (record >> low) % (1 << (high - low + 1))


def signed24(value):
    value %= 1 << 24
    return value - (1 << 24) if value >= 1 << 23 else value


def place_point(chain, x, y):
    """Map a point through (orient, dx, dy) placements, innermost first, as the definition reads."""
    for orient, dx, dy in chain:
        if orient & 4:
            y = -y
        for _ in range(orient & 3):
            x, y = -y, x
        x, y = x + dx, y + dy
    return signed24(x), signed24(y)


def flatten(records):
    """Every placed rectangle of a well formed stripe, with no culling, in stripe coordinates."""
    root = max(address for address, record in enumerate(records) if field(record, 63, 62) == 0)
    placed = []

    def body(address):
        return records[address + 1:address + 1 + field(records[address], 61, 52)]

    def visit(address, chain, level):
        items = body(address)
        index = 0
        while index < len(items):
            record = items[index]
            index += 1
            kind = field(record, 63, 62)
            if kind == 1 and level > 0:
                x0, y0, x1, y1 = (field(record, 35, 27), field(record, 26, 18),
                                  field(record, 17, 9), field(record, 8, 0))
                if x0 < x1 and y0 < y1:
                    ax, ay = place_point(chain, x0, y0)
                    bx, by = place_point(chain, x1, y1)
                    placed.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
            elif kind == 2:
                cols, rows, pitch_x, pitch_y = 1, 1, 0, 0
                if record & 1:
                    array = items[index]
                    index += 1
                    cols, rows = field(array, 61, 50) + 1, field(array, 49, 38) + 1
                    pitch_x, pitch_y = field(array, 37, 22), field(array, 21, 6)
                if level == 8:
                    continue
                orient, child = field(record, 61, 59), field(record, 58, 49)
                dx, dy = signed24(field(record, 48, 25)), signed24(field(record, 24, 1))
                for col in range(cols):
                    for row in range(rows):
                        visit(child, [(orient, dx + col * pitch_x, dy + row * pitch_y)] + chain, level + 1)

    visit(root, [], 0)
    return placed


def direct_coverage(rects, frame):
    """Area of each rectangle in each pixel of the frame, summed modulo 256 and clamped."""
    area = np.zeros((model.FRAME_ROWS, WIDTH), dtype=np.int64)
    left = FRAME_QP * frame
    columns = 4 * np.arange(WIDTH)
    rows = 4 * np.arange(model.FRAME_ROWS)
    count = 0
    for x0, y0, x1, y1 in rects:
        x0, x1 = x0 - left, x1 - left
        overlap_x = np.clip(np.minimum(x1, columns + 4) - np.maximum(x0, columns), 0, None)
        overlap_y = np.clip(np.minimum(y1, rows + 4) - np.maximum(y0, rows), 0, None)
        if overlap_x.any() and overlap_y.any():
            count += 1
            area += np.outer(overlap_y, overlap_x)
    return np.minimum(area % 256, 16), count


# CHECKS

def check_orientations():
    expected = {0: (3, 1), 1: (-1, 3), 2: (-3, -1), 3: (1, -3),
                4: (3, -1), 5: (1, 3), 6: (-3, 1), 7: (-1, -3)}
    for orient, point in expected.items():
        check(model.Transform(orient, 0, 0).point(3, 1) == point, f"orientation {orient} maps (3, 1) wrongly")
        check(model.Transform(orient, 40, -7).point(3, 1) == (point[0] + 40, point[1] - 7),
              f"orientation {orient} with offset maps (3, 1) wrongly")

    # Mirror then a quarter turn is (x, y) -> (y, x); the reverse order gives (-y, -x)
    check(model.compose(1, 4) == 5, "R90 * MX is not code 5")
    check(model.compose(4, 1) == 7, "MX * R90 is not code 7")
    check(model.compose(2, 2) == 0 and model.compose(3, 1) == 0, "turns don't add")
    check(model.compose(4, 4) == 0, "mirror twice is not R0")

    # (O, D) = (R90, (100, 200)) placing (MX, (10, 20)): point (3, 1) lands at (81, 213)
    placed = model.Transform(1, 100, 200).then(4, 10, 20)
    check(placed == model.Transform(5, 80, 210), f"composed placement is {placed}")
    check(placed.point(3, 1) == (81, 213), "composed placement maps (3, 1) wrongly")
    check(model.Transform(4, 0, 0).then(0, 10, 20) == model.Transform(4, 10, -20), "R_O doesn't mirror")

    # Wrap at 2^24 to signed
    check(model.Transform(0, 0x7FFFFF, 0).point(1, 0) == (-0x800000, 0), "x doesn't wrap at 2^23")
    check(model.Transform(2, -0x800000, 0).point(1, 5) == (0x7FFFFF, -5), "x doesn't wrap below -2^23")
    # Element 256 of a pitch-65535 array lands at -256 and its rectangle in frame 0
    records = cell((260, 0, 264, 4), [(260, 0, 264, 4)]) + root([(0, 0, 0, 0, (257, 1, 65535, 0))])
    frames = 260 // FRAME_QP + 1
    result = compare_stripe(records, frames, "wrapped array")
    expected = [1] + [0] * (frames - 1)
    expected[-1] += 1
    check([frame.rects for frame in result.frames] == expected, "wrapped array element not in frame 0")

    record = model.encode_ref(3, 5, -2, 0x7FFFFF, True)
    check(model.decode(record) == model.Ref(3, 5, -2, 0x7FFFFF, True), "REF fields don't round trip")


def check_random_rectangles(rng, trials):
    for trial in range(trials):
        rects = []
        for _ in range(rng.randint(1, 40)):
            x0 = rng.randint(-20, FRAME_QP + 10)
            y0 = rng.randint(-20, model.FRAME_HEIGHT + 10)
            rects.append((x0, y0, x0 + rng.randint(1, 60), y0 + rng.randint(1, 60)))
        if trial % 3 == 0:
            rects += [rects[0]] * rng.randint(10, 20)
        clipped = [box for box in (model.clip(rect, 0, WIDTH) for rect in rects) if box]
        pixels = model.rasterize(clipped, WIDTH)
        expected, count = direct_coverage(rects, 0)
        if not check(np.array_equal(pixels, expected), f"random rectangles, trial {trial}: pixels differ"):
            return
        check(len(clipped) == count, f"random rectangles, trial {trial}: {len(clipped)} rectangles, not {count}")


def compare_stripe(records, frames, label):
    result = model.run_stripe(records, frames, WIDTH)
    placed = flatten(records)
    for frame, output in enumerate(result.frames):
        expected, count = direct_coverage(placed, frame)
        if not check(np.array_equal(output.pixels, expected), f"{label}, frame {frame}: pixels differ"):
            return result
        check(output.rects == count, f"{label}, frame {frame}: R_f {output.rects}, expected {count}")
    return result


def check_random_hierarchies(rng, trials):
    orients = set()
    for trial in range(trials):
        frames = rng.randint(1, 5)
        depth = rng.randint(2, 10)
        layout = gen_cases.random_stripe(rng, frames, WIDTH, depth, placements=rng.randint(2, 8),
                                         arrays=rng.randint(0, 3))
        records = layout.records()
        orients |= {field(record, 61, 59) for record in records if field(record, 63, 62) == 2}
        result = compare_stripe(records, frames, f"hierarchy {trial} (depth {depth})")
        expected = model.DEPTH if depth > model.MAX_LEVEL else 0
        check(result.flags == expected, f"hierarchy {trial}: flags {model.flag_names(result.flags)}")
    check(orients == set(range(8)), f"hierarchies used orientations {sorted(orients)} only")


def check_cases():
    # The flattened layout is defined for well-formed stripes only, so a stripe
    # that the model drops or flags as malformed is left out, and counted.
    malformed = 0
    for case in gen_cases.all_cases(WIDTH):
        for number, (records, frames, _) in enumerate(case.stripes):
            if model.run_stripe(records, frames, WIDTH).flags & (model.OVERFLOW | model.DEPTH | model.FORMAT):
                malformed += 1
                continue
            compare_stripe(records, frames, f"case {case.name} stripe {number}")
    print(f"       {malformed} malformed stripes left out of the comparison")


def stripe_flags(records, frames):
    return model.run_stripe(records, frames, WIDTH).flags


def cell(box, rects=()):
    return [model.encode_header(len(rects), box)] + [model.encode_rect(rect) for rect in rects]


def root(placements):
    body = []
    for orient, child, dx, dy, array in placements:
        body.append(model.encode_ref(orient, child, dx, dy, array is not None))
        if array is not None:
            body.append(model.encode_array(*array))
    return [model.encode_header(len(body), (0, 0, 0, 0))] + body


def check_stripe_rules():
    # Rule 1 at the limit and one past it, in x and in y
    for size, slow in ((FRAME_QP, 0), (FRAME_QP + 1, model.SLOW)):
        for box in ((0, 0, size, 10), (0, 0, 10, size)):
            records = cell(box, [box]) + root([(0, 0, 0, 0, None)])
            check(stripe_flags(records, 4) == slow, f"rule 1 with box {box}")

    # Rule 1 counts unused cells too, wherever they lie
    narrow, wide = cell((0, 0, 4, 4), [(0, 0, 4, 4)]), cell((0, 0, 300, 4), [(0, 0, 300, 4)])
    check(stripe_flags(narrow + wide + root([(0, 0, 0, 0, None)]), 2) == model.SLOW, "rule 1, wide cell last")
    check(stripe_flags(wide + narrow + root([(0, 2, 0, 0, None)]), 2) == model.SLOW, "rule 1, wide cell first")
    empty = [model.encode_header(0, (0, 0, 300, 4))]
    check(stripe_flags(narrow + empty + root([(0, 0, 0, 0, None)]), 2) == model.SLOW, "rule 1, empty cell")

    # Rule 2, equal left edges allowed
    small = cell((0, 0, 8, 8), [(0, 0, 8, 8)])
    check(stripe_flags(small + root([(0, 0, 50, 0, None), (0, 0, 50, 9, None)]), 2) == 0, "rule 2, equal")
    check(stripe_flags(small + root([(0, 0, 50, 0, None), (0, 0, 49, 9, None)]), 2) == model.SLOW,
          "rule 2, decreasing")

    # Rule 2 on a turned array: R180 at DX = 100 covers x from 92
    turned = (2, 0, 100, 0, (3, 1, 20, 0))
    check(stripe_flags(small + root([turned, (0, 0, 92, 40, None)]), 3) == 0, "rule 2, turned array then 92")
    check(stripe_flags(small + root([turned, (0, 0, 91, 40, None)]), 3) == model.SLOW,
          "rule 2, turned array then 91")

    # Rule 3: arrays straddling the right edge of frame 0, and ones that end on it
    def arrays(count, right):
        return [(0, 0, 0, index, (2, 1, right - 8, 0)) for index in range(count)]
    check(stripe_flags(small + root(arrays(16, FRAME_QP + 1)), 2) == 0, "rule 3, 16 live arrays")
    check(stripe_flags(small + root(arrays(17, FRAME_QP + 1)), 2) == model.SLOW, "rule 3, 17 live arrays")
    check(stripe_flags(small + root(arrays(17, FRAME_QP)), 2) == 0, "rule 3, 17 arrays ending on the edge")
    check(stripe_flags(small + root(arrays(17, FRAME_QP + 1)), 1) == model.SLOW,
          "rule 3 at the last frame's right edge")


def check_errors():
    small = cell((0, 0, 8, 8), [(0, 0, 8, 8)])
    good = small + root([(0, 0, 4, 4, None)])
    check(stripe_flags(good, 1) == 0, "good stripe flagged")
    check(stripe_flags(good, 0) == model.FORMAT, "F = 0")
    check(stripe_flags([model.encode_rect((0, 0, 4, 4))] * 3, 1) == model.FORMAT, "no HEADER")
    past_end = small + [model.encode_header(2, (0, 0, 0, 0)), model.encode_ref(0, 0, 4, 4)]
    check(stripe_flags(past_end, 1) == model.FORMAT, "root LENGTH past the end")
    filler = cell((0, 0, 8, 8), [(0, 0, 8, 8)] * 1019)
    check(stripe_flags(filler + good, 1) == 0, "1,024 records")
    extra = [model.encode_rect((0, 0, 1, 1))]
    check(stripe_flags(filler + extra + good, 1) == model.OVERFLOW, "1,025 records")
    check(model.run_stripe(filler + extra + good, 1, WIDTH).frames == [],
          "overflowing stripe put frames out")

    # Root body: RECT, orphan ARRAY, REF to a RECT with its ARRAY
    body = [model.encode_ref(0, 0, 4, 4), model.encode_rect((0, 0, 9, 9)), model.encode_array(2, 1, 0, 0),
            model.encode_ref(0, 1, 30, 4, True), model.encode_array(2, 1, 10, 0),
            model.encode_ref(0, 0, 40, 4)]
    result = model.run_stripe(small + [model.encode_header(len(body), (0, 0, 0, 0))] + body, 1, WIDTH)
    check(result.flags == model.FORMAT and result.frames[0].rects == 2, "skipped records in the root")

    # REF announcing an ARRAY record that isn't there: at the end of a body, and before a RECT
    for body in ([model.encode_rect((0, 0, 4, 4)), model.encode_ref(0, 0, 8, 0, True)],
                 [model.encode_ref(0, 0, 8, 0, True), model.encode_rect((0, 0, 4, 4))]):
        holder = [model.encode_header(len(body), (0, 0, 16, 8))] + body
        result = model.run_stripe(small + holder + root([(0, 2, 20, 20, None)]), 1, WIDTH)
        check(result.flags == model.FORMAT and result.frames[0].rects == 1, "REF without its ARRAY record")

    # The ARRAY record after the end of a body is not the REF's
    holder = [model.encode_header(1, (0, 0, 16, 8)), model.encode_ref(0, 0, 8, 0, True)]
    stray = [model.encode_array(2, 1, 4, 0)]
    result = model.run_stripe(small + holder + stray + root([(0, 2, 20, 20, None)]), 1, WIDTH)
    check(result.flags == model.FORMAT and result.frames[0].rects == 0, "REF took an ARRAY past its body")

    # Depth: a chain of n levels placed once; the rectangle of level 9 is skipped
    for levels, flags, rects in ((8, 0, 8), (9, model.DEPTH, 8)):
        records = cell((0, 0, 4, 4), [(0, 0, 4, 4)])
        for level in range(1, levels):
            child = len(records) - (3 if level > 1 else 2)
            records += [model.encode_header(2, (0, 0, 4 + 2 * level, 4 + 2 * level)),
                        model.encode_rect((0, 0, 4 + 2 * level, 1)), model.encode_ref(0, child, 1, 1)]
        records += root([(0, len(records) - 3 if levels > 1 else 0, 10, 10, None)])
        result = model.run_stripe(records, 1, WIDTH)
        check(result.flags == flags and result.frames[0].rects == rects,
              f"{levels}-level chain: flags {model.flag_names(result.flags)}, "
              f"{result.frames[0].rects} rectangles")

    # A REF with ARRAY set in a level-8 body: DEPTH always, FORMAT too where its ARRAY record is missing,
    # before a RECT or at the end of the body with the ARRAY record just after it
    ref = model.encode_ref(0, 0, 0, 0, True)
    array = model.encode_array(2, 1, 4, 0)
    square, dot = model.encode_rect((0, 0, 3, 3)), model.encode_rect((0, 0, 1, 1))
    for label, length, body, flags, rects in (
            ("ARRAY record in the body", 3, [square, ref, array], model.DEPTH, 1),
            ("RECT after the REF", 3, [square, ref, dot], model.DEPTH | model.FORMAT, 2),
            ("ARRAY record after the body", 2, [square, ref, array], model.DEPTH | model.FORMAT, 1)):
        records = [model.encode_header(length, (0, 0, 3, 3))] + body
        child = 0
        for _ in range(7):
            records += [model.encode_header(1, (0, 0, 3, 3)), model.encode_ref(0, child, 0, 0)]
            child = len(records) - 2
        records += root([(0, child, 10, 10, None)])
        result = model.run_stripe(records, 1, WIDTH)
        check(result.flags == flags and result.frames[0].rects == rects,
              f"level-8 REF with ARRAY set, {label}: flags {model.flag_names(result.flags)}, "
              f"{result.frames[0].rects} rectangles")


def check_beats():
    pixels = (np.arange(model.FRAME_ROWS * WIDTH).reshape(model.FRAME_ROWS, WIDTH) * 7) % 17
    beats = model.pixel_beats(pixels)
    check(len(beats) == 2 * WIDTH, "beat count")
    for column in range(WIDTH):
        for half in range(2):
            for tile in range(4):
                for index in range(4):
                    value = (beats[2 * column + half] >> (20 * tile + 5 * index)) & 31
                    check(value == pixels[8 * tile + 4 * half + index, column],
                          f"pixel beat {2 * column + half}, tile {tile}, row {index}")
    check(all(beat < 1 << 80 for beat in beats), "beat wider than 80 bits")


def plant_fault():
    original = model.corner_weights

    def swapped(fx, fy):
        weights = original(fx, fy)
        return weights[0], (1, 0, weights[2][2]), (0, 1, weights[1][2]), weights[3]
    model.corner_weights = swapped


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against a direct computation.")
    parser.add_argument("--plant-fault", action="store_true",
                        help="swap two corner weights in the model first; the check must then fail")
    parser.add_argument("--cases", action="store_true", help="also compare every generated case (slower)")
    parser.add_argument("--width", type=int,
                        help="frame width W in pixel columns (default FRAME_COLS of ras_pkg)")
    args = parser.parse_args()
    if args.width is not None:
        global WIDTH, FRAME_QP
        WIDTH, FRAME_QP = args.width, 4 * args.width

    # A broken model can place runaway arrays; fail on memory instead of taking the machine's
    _, hard = resource.getrlimit(resource.RLIMIT_AS)
    limit = 4 << 30 if hard == resource.RLIM_INFINITY else min(4 << 30, hard)
    resource.setrlimit(resource.RLIMIT_AS, (limit, hard))
    if args.plant_fault:
        plant_fault()

    rng = random.Random(2024)
    checks = [
        ("orientation codes, composition, placement and wrap", check_orientations),
        ("corner method against direct area sums, 300 random frames",
         lambda: check_random_rectangles(rng, 300)),
        ("60 random hierarchies, depth 2 to 10, all orientations", lambda: check_random_hierarchies(rng, 60)),
        ("stripe rules 1 to 3 at and past their limits", check_stripe_rules),
        ("OVERFLOW, FORMAT and DEPTH on hand-built stripes", check_errors),
        ("pixel beat packing", check_beats),
    ]
    if args.cases:
        checks.append(("generated cases against the flattened layout", check_cases))

    for label, run in checks:
        before = len(failures)
        run()
        print("{:<6} {}".format("ok" if len(failures) == before else "FAIL", label))
        for message in failures[before:before + 5]:
            print("       " + message)
        if len(failures) > before + 5:
            print("       and {} more".format(len(failures) - before - 5))
    print("{} failures".format(len(failures)) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
