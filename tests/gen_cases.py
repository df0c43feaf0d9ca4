#!/usr/bin/env python3
import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import ras_model as model  # noqa: E402

CASES_DIR = REPO / "tests" / "cases"


# LAYOUT BUILDER

class Cell:
    def __init__(self, box=None):
        self.body = []          # ("rect", box), ("place", Use) or ("record", raw record)
        self.fixed_box = box
        self.computed_box = None

    def rect(self, x0, y0, x1, y1):
        self.body.append(("rect", (x0, y0, x1, y1)))
        self.computed_box = None
        return self

    def record(self, record):
        self.body.append(("record", record))
        return self

    def place(self, child, orient=0, dx=0, dy=0, cols=1, rows=1, pitch_x=0, pitch_y=0, array=None):
        use = Use(child, orient, dx, dy, cols, rows, pitch_x, pitch_y,
                  array if array is not None else (cols, rows) != (1, 1))
        self.body.append(("place", use))
        self.computed_box = None
        return use

    def uses(self):
        return [item for kind, item in self.body if kind == "place"]

    @property
    def box(self):
        if self.fixed_box is not None:
            return self.fixed_box
        if self.computed_box is None:
            boxes = [box for kind, box in self.body if kind == "rect" and box[0] < box[2] and box[1] < box[3]]
            boxes += [use.box() for use in self.uses()]
            if not boxes:
                raise ValueError("cell has no contents")
            self.computed_box = union(boxes)
        return self.computed_box

    def flat_count(self):
        own = sum(1 for kind, box in self.body if kind == "rect" and box[0] < box[2] and box[1] < box[3])
        return own + sum(use.cols * use.rows * use.child.flat_count() for use in self.uses())

    def depth(self):
        return 1 + max((use.child.depth() for use in self.uses()), default=0)

    def size(self):
        return self.box[2] - self.box[0], self.box[3] - self.box[1]


class Use:
    def __init__(self, child, orient, dx, dy, cols, rows, pitch_x, pitch_y, array):
        self.child, self.orient, self.dx, self.dy = child, orient, dx, dy
        self.cols, self.rows, self.pitch_x, self.pitch_y, self.array = cols, rows, pitch_x, pitch_y, array

    def element_box(self, col, row):
        transform = model.Transform(self.orient, self.dx + col * self.pitch_x, self.dy + row * self.pitch_y)
        return model.map_box(transform, self.child.box)

    def box(self):
        return union([self.element_box(col, row) for col in (0, self.cols - 1) for row in (0, self.rows - 1)])

    def left(self):
        return self.box()[0]


def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def offset_for(child, orient, x, y):
    """Offset that puts the placed box of child at left x and top y."""
    x0, y0, _, _ = model.map_box(model.Transform(orient, 0, 0), child.box)
    return x - x0, y - y0


def oriented_size(child, orient):
    x0, y0, x1, y1 = model.map_box(model.Transform(orient, 0, 0), child.box)
    return x1 - x0, y1 - y0


class Layout:
    """Cells in library order; the root is written last."""

    def __init__(self):
        self.cells = []
        self.root = Cell()

    def cell(self, box=None):
        cell = Cell(box)
        self.cells.append(cell)
        return cell

    def leaf(self, rng, rects, width, height):
        cell = self.cell()
        for _ in range(rects):
            x0 = rng.randrange(0, width)
            y0 = rng.randrange(0, height)
            cell.rect(x0, y0, rng.randrange(x0 + 1, width + 1), rng.randrange(y0 + 1, height + 1))
        return cell

    def record_count(self):
        return sum(1 + sum(2 if kind == "place" and item.array else 1 for kind, item in cell.body)
                   for cell in self.cells + [self.root])

    def records(self, sort_root=True):
        addresses = {}
        address = 0
        for cell in self.cells:
            addresses[id(cell)] = address
            address += 1 + sum(2 if kind == "place" and item.array else 1 for kind, item in cell.body)

        records = []
        for cell in self.cells:
            records += cell_records(cell.body, cell.box, addresses)
        root_body = list(self.root.body)
        if sort_root:
            root_body.sort(key=lambda entry: entry[1].left())

        # The root's box is not used and can't hold a stripe, so it is written as zero
        records += cell_records(root_body, (0, 0, 0, 0), addresses)
        return records


def cell_records(body, box, addresses):
    records = []
    for kind, item in body:
        if kind == "rect":
            records.append(model.encode_rect(item))
        elif kind == "record":
            records.append(item)
        else:
            child = addresses[id(item.child)]
            records.append(model.encode_ref(item.orient, child, item.dx, item.dy, item.array))
            if item.array:
                records.append(model.encode_array(item.cols, item.rows, item.pitch_x, item.pitch_y))
    return [model.encode_header(len(records), box)] + records


def frames_holding(layout, width):
    """Frames up to the right edge of the root's last placement."""
    return -(-max(use.box()[2] for use in layout.root.uses()) // (4 * width))


# RANDOM CONFORMING STRIPES

def random_composite(layout, rng, children, orients, limit, rects):
    """Cell that places each of children (with an orientation from orients) inside limit x limit."""
    cell = layout.cell()
    for child in children:
        orient = next(orients)
        width, height = oriented_size(child, orient)
        if rng.random() < 0.3 and width * 2 < limit and height * 2 < limit:
            cols, rows = rng.randint(1, 2), rng.randint(1, 2)
            pitch_x = rng.randint(0, (limit - width) // max(cols - 1, 1)) if cols > 1 else 0
            pitch_y = rng.randint(0, (limit - height) // max(rows - 1, 1)) if rows > 1 else 0
            width += (cols - 1) * pitch_x
            height += (rows - 1) * pitch_y
            dx, dy = offset_for(child, orient, rng.randint(0, limit - width), rng.randint(0, limit - height))
            cell.place(child, orient, dx, dy, cols, rows, pitch_x, pitch_y, array=True)
        else:
            dx, dy = offset_for(child, orient, rng.randint(0, limit - width), rng.randint(0, limit - height))
            cell.place(child, orient, dx, dy)
    for _ in range(rects):
        x0, y0 = rng.randrange(limit), rng.randrange(limit)
        cell.rect(x0, y0, rng.randint(x0 + 1, min(limit, x0 + limit // 2)),
                  rng.randint(y0 + 1, min(limit, y0 + limit // 2)))
    rng.shuffle(cell.body)
    return cell


def orient_cycle(rng):
    while True:
        codes = list(range(8))
        rng.shuffle(codes)
        yield from codes


def random_stripe(rng, frames, width, depth, placements, arrays=2):
    """Small conforming stripe with a hierarchy depth levels deep, all orientations."""
    frame_qp = 4 * width
    layout = Layout()
    orients = orient_cycle(rng)

    leaves = [layout.leaf(rng, rng.randint(1, 4), rng.randint(2, frame_qp // 4),
                          rng.randint(2, frame_qp // 4)) for _ in range(3)]
    cells = list(leaves)
    chain = rng.choice(leaves)
    for level in range(2, depth + 1):
        limit = min(frame_qp, frame_qp // 4 + level * frame_qp // 10)
        extra = [rng.choice(leaves)] if rng.random() < 0.5 else []
        chain = random_composite(layout, rng, [chain] + extra, orients, limit, rng.randint(0, 2))
        cells.append(chain)

    stripe_qp = frames * frame_qp
    for index in range(placements + arrays):
        child = chain if index == 0 else rng.choice(cells)
        orient = next(orients)
        width_placed, height_placed = oriented_size(child, orient)
        x = rng.randint(-width_placed // 2, stripe_qp - width_placed // 2)
        y = rng.randint(-height_placed // 3, model.FRAME_HEIGHT - 2 * height_placed // 3)
        if index < arrays:
            pitch_x = rng.randint(width_placed // 2, frame_qp)
            cols = rng.randint(2, max(2, (stripe_qp - x) // pitch_x))
            rows = rng.randint(1, 3)
            room = model.FRAME_HEIGHT // rows
            pitch_y = rng.randint(min(height_placed // 2 + 1, room), room)
            dx, dy = offset_for(child, orient, x, y - height_placed // 2)
            layout.root.place(child, orient, dx, dy, cols, rows, pitch_x, pitch_y, array=True)
        else:
            dx, dy = offset_for(child, orient, x, y)
            layout.root.place(child, orient, dx, dy)
    return layout


# CASES

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.stripes = []       # (records, FRAMES value, expected flags)
        self.rules = {}         # stripe number: stripe rules it is meant to break
        self.summaries = []     # structure of each stripe, printed where a case gives it

    def add(self, records, frames, flags=0, rules=()):
        if rules:
            self.rules[len(self.stripes)] = list(rules)
        self.stripes.append((records, frames, flags))


def placed_rects(cell, transform):
    """Every non-empty rectangle of an instance of cell, in the placing cell's coordinates."""
    for kind, item in cell.body:
        if kind == "rect":
            if item[0] < item[2] and item[1] < item[3]:
                yield model.map_box(transform, item)
        else:
            for col in range(item.cols):
                for row in range(item.rows):
                    yield from placed_rects(item.child, transform.then(
                        item.orient, item.dx + col * item.pitch_x, item.dy + row * item.pitch_y))


def frame_counts(use, frames, width):
    """Rectangles that a root placement adds to R_f of each frame."""
    counts = [0] * frames
    frame_qp = 4 * width
    for col in range(use.cols):
        for row in range(use.rows):
            transform = model.Transform(use.orient, use.dx + col * use.pitch_x, use.dy + row * use.pitch_y)
            for box in placed_rects(use.child, transform):
                first, last = max(0, box[0] // frame_qp), min(frames - 1, (box[2] - 1) // frame_qp)
                for frame in range(first, last + 1):
                    if model.clip(box, frame, width):
                        counts[frame] += 1
    return counts


def case_workload(width):
    rng = random.Random(7101)
    frame_qp = 4 * width

    # More frames at small W, so that the library's rectangles still average about W a frame. The
    # pixel beats stay near 3,072. A whole number of output pairs, so that the last pair-opening
    # frame of the rate measurement does not wait for a full pair to stream out ahead of it.
    frames = max(48, 1536 // width)
    frames += -frames % 4
    stripe_qp = frames * frame_qp
    target_records = 1010
    layout = Layout()
    orients = orient_cycle(rng)

    # Wide root arrays
    # The pitches are fixed in qp, so that the arrays put about W/3 rectangles into a frame at any W
    ticks = [layout.leaf(rng, 1, rng.randint(4, frame_qp // 8), rng.randint(6, frame_qp // 4))
             for _ in range(8)]
    pitches = [128, 192, 256, 384]
    for index in range(16):
        tick, orient = ticks[index % 8], index % 8
        tick_width, tick_height = oriented_size(tick, orient)
        if index < 8:
            start, end = rng.randrange(frame_qp // 2), stripe_qp
        else:
            start = rng.randrange(2, frames // 2) * frame_qp + rng.randrange(frame_qp)
            end = min(stripe_qp, start + rng.randrange(16, frames // 2) * frame_qp)
        pitch_x = pitches[rng.randrange(len(pitches))]
        cols = (end - start - tick_width) // pitch_x + 1
        rows = rng.randint(1, 2)
        pitch_y = rng.randint(tick_height, (model.FRAME_HEIGHT - tick_height) // 2) if rows > 1 else 0
        top = rng.randint(0, model.FRAME_HEIGHT - tick_height - (rows - 1) * pitch_y)
        dx, dy = offset_for(tick, orient, start, top)
        layout.root.place(tick, orient, dx, dy, cols, rows, pitch_x, pitch_y, array=True)

    # Eight-level chain, one orientation a level
    step = max(2, frame_qp // 20)
    chain = layout.leaf(rng, 2, frame_qp // 6, frame_qp // 6)
    for orient in (1, 2, 3, 4, 5, 6, 7):
        width_placed, height_placed = oriented_size(chain, orient)
        cell = layout.cell()
        dx, dy = offset_for(chain, orient, step, step)
        cell.place(chain, orient, dx, dy)
        cell.rect(0, 0, width_placed + 2 * step, step + 1)
        cell.rect(0, step, step + 1, height_placed + 2 * step)
        chain = cell
    assert chain.depth() == 8 and max(chain.size()) <= frame_qp

    # Rectangle-bound and column-bound frames
    targets = [rng.randint(3 * width // 2, 5 * width // 2) if rng.random() < 0.25
               else rng.randint(width // 4, 2 * width // 3) for _ in range(frames)]
    limit = 3 * width

    def place_in(frame, cell, straddle=False):
        orient = next(orients)
        width_placed, height_placed = oriented_size(cell, orient)
        if straddle:
            x = (frame + 1) * frame_qp - width_placed // 2
        else:
            x = frame * frame_qp + rng.randint(0, frame_qp - width_placed)
        y = rng.randint(-height_placed // 4, model.FRAME_HEIGHT - 3 * height_placed // 4)
        dx, dy = offset_for(cell, orient, x, y)
        return layout.root.place(cell, orient, dx, dy)

    for frame in range(3, frames, 8):
        place_in(frame, chain)
    counts = [frame.rects for frame in model.run_stripe(layout.records(), frames, width).frames]

    # A placement that would push a frame past the limit is taken back
    def add(use):
        added = frame_counts(use, frames, width)
        if any(count + extra > limit for count, extra in zip(counts, added)):
            layout.root.body.pop()
            return False
        for frame, extra in enumerate(added):
            counts[frame] += extra
        return True

    # Fill the frames, reusing cells once the library nears its target size
    pool = []
    for frame in range(frames):
        while targets[frame] - counts[frame] >= 3:
            need = targets[frame] - counts[frame]
            remaining_budget = target_records - layout.record_count()
            remaining_need = sum(max(0, target - count)
                                 for target, count in zip(targets[frame:], counts[frame:]))
            reuse = [cell for cell in pool if cell.flat_count() <= need]
            new_share = remaining_budget / max(remaining_need, 1) - 0.1
            if reuse and rng.random() > new_share:
                cell = rng.choice(reuse)
            else:
                count = min(need, rng.randint(max(2, width // 8), 3 * width // 4))
                small = [cell for cell in pool
                         if max(cell.size()) <= frame_qp // 2 and cell.flat_count() < count]
                if small and rng.random() < 0.15:
                    children = [rng.choice(small) for _ in range(2)]
                    own = max(1, count - sum(child.flat_count() for child in children))
                    cell = random_composite(layout, rng, children, orients, frame_qp, own)
                else:
                    size = rng.randint(frame_qp // 4, frame_qp)
                    cell = layout.leaf(rng, count, size, rng.randint(frame_qp // 4, frame_qp))
                pool.append(cell)
            straddle = frame + 1 < frames and rng.random() < 0.2
            if not add(place_in(frame, cell, straddle)):
                add(place_in(frame, cell))

    # Top up the library in the lightest frames
    while layout.record_count() < 1000:
        frame = counts.index(min(counts))
        count = min(width // 2, 1004 - layout.record_count() - 2)
        cell = layout.leaf(rng, count, frame_qp // 2, frame_qp // 2)
        if not add(place_in(frame, cell)):
            raise AssertionError("no room left for the library")

    # Properties the throughput run relies on
    records = layout.records()
    counts = [frame.rects for frame in model.run_stripe(records, frames, width).frames]
    orients = {use.orient for cell in layout.cells + [layout.root] for use in cell.uses()}
    mean = sum(counts) / frames
    assert 1000 <= len(records) <= model.LIB_RECORDS, len(records)
    assert sum(use.array for use in layout.root.uses()) == 16 and orients == set(range(8))
    assert min(counts) <= width < max(counts) <= limit, counts
    assert 0.8 * width <= mean <= 1.25 * width, mean
    case = Case("workload", "One conforming stripe of {} frames with {} records, sixteen wide root arrays, "
                "an eight-level chain with a new orientation at each level and overlapping shapes, "
                "mixing frames bound by rectangles with frames bound by columns.".format(frames, len(records)))
    case.add(records, frames)
    return case


def case_stripes(width):
    rng = random.Random(7202)
    case = Case("stripes", "Four random conforming stripes of 1, 2, 5 and 9 frames sent one after the other.")
    for frames in (1, 2, 5, 9):
        layout = random_stripe(rng, frames, width, depth=rng.randint(3, 8), placements=2 * frames + 2)
        case.add(layout.records(), frames)
    return case


def case_wrap(width):
    frame_qp = 4 * width
    layout = Layout()
    pad = layout.cell().rect(0, 0, 4, 4)
    partial = layout.cell().rect(0, 0, 5, 6)

    # Stacks of 1 to 20 whole pixels, as arrays with zero pitch
    for count in range(1, 21):
        x = 4 * (count % width) + (frame_qp if count >= width else 0)
        layout.root.place(pad, 0, x, 4, count, 1, 0, 0, array=True)

    # 15 or 16 whole pixels under one to four partial shapes, in two rows at small W
    per_row = min(10, (frame_qp - 13) // 12 + 1)
    for index in range(10):
        x = frame_qp + 8 + 12 * (index % per_row)
        y = 16 + 14 * (index // per_row)
        layout.root.place(pad, 0, x, y, 15 + index % 2, 1, 0, 0, array=True)
        orient = index % 8
        dx, dy = offset_for(partial, orient, x - 1 - index % 3, y - 1 - index % 2)
        layout.root.place(partial, orient, dx, dy, 1, 1 + index % 4, 0, 0, array=True)

    # Twenty different shapes over a few pixels, and 17 single references to one pixel
    star = layout.cell()
    for index in range(20):
        star.rect(10 - index % 10, 10 - index * 7 % 11, 13 + index * 3 % 9, 12 + index % 6)
    spacing = max(star.size()[0] + 1, frame_qp // 4)
    for orient in range(8):
        dx, dy = offset_for(star, orient, frame_qp + spacing * (orient % 4) + 1, 48 + 32 * (orient // 4))
        layout.root.place(star, orient, dx, dy)
    stack = layout.cell()
    for _ in range(17):
        stack.place(pad, 0, 0, 0)
    layout.root.place(stack, 0, 8, 100)
    layout.root.place(stack, 5, frame_qp + 9, 101)

    # The stars run into a third frame at small W
    frames = frames_holding(layout, width)
    case = Case("wrap", "Stacks of 1 to 20 overlapping shapes, whole and partial pixels, so that coverage "
                "wraps modulo 256 and clamps to 16.")
    case.add(layout.records(), frames)
    return case


def case_stale_totals(width):
    frame_qp = 4 * width
    layout = Layout()
    upper = layout.cell().rect(16, 16, 32, 48)
    lower = layout.cell().rect(16, 64, 32, 80)
    layout.root.place(upper, 0, 0, 0)
    layout.root.place(lower, 0, frame_qp, 0)
    case = Case("stale_totals", "Frame 0 holds one rectangle on columns 4 to 7 and rows 4 to 11, frame 1 one "
                "on rows 16 to 19 only and frame 2 nothing, so the column totals of the bands without "
                "deposits must restart.")
    case.add(layout.records(), 3)
    return case


def case_cursor(width):
    rng = random.Random(7505)
    frame_qp = 4 * width
    frames = max(44, 1408 // width)             # about 350 single placements at any W
    layout = Layout()
    orients = orient_cycle(rng)

    rail = layout.cell().rect(0, 60, frame_qp // 2, 64)
    layout.root.place(rail, 0, 0, 0, 2 * frames, 1, frame_qp // 2, 0, array=True)

    cells = [layout.leaf(rng, rng.randint(1, 3), rng.randint(4, frame_qp // 3), rng.randint(4, frame_qp // 2))
             for _ in range(12)]
    singles = []
    for _ in range(frames * width // 4):
        cell, orient = rng.choice(cells), next(orients)
        width_placed, height_placed = oriented_size(cell, orient)
        x = rng.randint(0, frames * frame_qp - width_placed)
        y = rng.randint(-4, model.FRAME_HEIGHT - height_placed + 4)
        singles.append((x, cell, orient, y))
    for x, cell, orient, y in sorted(singles, key=lambda single: single[0]):
        dx, dy = offset_for(cell, orient, x, y)
        layout.root.place(cell, orient, dx, dy)

    records = layout.records(sort_root=False)
    case = Case("cursor", "A root array across all {} frames followed by {} single placements sorted by left "
                "edge, about W/4 a frame.".format(frames, len(singles)))
    case.add(records, frames)
    return case


def case_nonconforming(width):
    rng = random.Random(7606)
    frame_qp = 4 * width
    layout = Layout()
    flat = layout.cell().rect(0, 0, 6, 5).rect(505, 122, 511, 127)
    for _ in range(998):
        x0, y0 = rng.randrange(511), rng.randrange(127)
        flat.rect(x0, y0, min(511, x0 + rng.randint(1, 60)), min(127, y0 + rng.randint(1, 40)))
    assert flat.box[2] - flat.box[0] > frame_qp

    # A cell can't be wider than 512 qp, so copies of it cover the ten frames
    frames = 10
    extra = frames * frame_qp - flat.box[2]
    copies = 1 + max(1, round(extra / (3 * frame_qp)))
    pitch = extra // (copies - 1)
    layout.root.place(flat, 0, 0, 0, copies, 1, pitch, 0, array=True)
    assert -(-((copies - 1) * pitch + flat.box[2]) // frame_qp) == frames
    case = Case("nonconforming", "One flat cell of 1,000 rectangles, 511 qp wide, placed {} across {} frames. "
                "It breaks rule 1 and sets SLOW.".format({2: "twice", 3: "three times"}[copies], frames))
    case.add(layout.records(), frames, model.SLOW, rules=[1])
    return case


def case_unsorted(width):
    rng = random.Random(7707)
    frames = 4
    layout = random_stripe(rng, frames, width, depth=4, placements=10, arrays=1)
    body = layout.root.body
    body.sort(key=lambda entry: entry[1].left())
    body[2], body[7] = body[7], body[2]
    case = Case("unsorted", "A random stripe of {} frames whose root placements are out of order. It breaks "
                "rule 2 and sets SLOW.".format(frames))
    case.add(layout.records(sort_root=False), frames, model.SLOW, rules=[2])
    return case


def case_throttled(width):
    frame_qp = 4 * width
    frames = 12
    layout = Layout()
    dot = layout.cell().rect(0, 0, 2, 2)
    blank = layout.cell(box=(0, 0, 4, 4)).rect(0, 0, 0, 4).rect(0, 0, 4, 0)

    # Rows above and below the frame are expanded but never seen
    rows = 24
    layout.root.place(dot, 0, 1, 60 - model.FRAME_HEIGHT * (rows // 2),
                      frames * 4, rows, frame_qp // 4, model.FRAME_HEIGHT, array=True)
    layout.root.place(dot, 0, frame_qp // 8 + 1, 100,
                      frames * 4, rows, frame_qp // 4, model.FRAME_HEIGHT, array=True)
    layout.root.place(blank, 0, 0, 20, frames * frame_qp // 4, 2, 4, 40, array=True)

    case = Case("throttled", "A conforming stripe of {} frames whose arrays make the expander walk hundreds "
                "of instances a frame (rows outside the frame, cells with empty rectangles) for 8 visible "
                "rectangles.".format(frames))
    case.add(layout.records(), frames)
    return case


def case_visits(width):
    rng = random.Random(7960)
    frame_qp = 4 * width
    frames = 18
    stripe_qp = frames * frame_qp
    case = Case("visits", "Stripes of {} frames whose walks must visit exactly the elements that meet each frame: "
                "cells of zero width holding a stray ARRAY record on every frame edge, single and in arrays "
                "(they flag nothing), arrays that start left of the stripe, one of more than 128 columns, and "
                "arrays wider than a frame apart. Sorted, then unsorted (SLOW), then with more than 16 wide "
                "arrays across every edge (SLOW). Last, cells drawn far from their origin, placed in frames "
                "0 to 8.".format(frames))

    def build(wide_arrays):
        layout = Layout()
        # A zero-width box meets no frame when it lies on an edge
        poison = layout.cell(box=(0, 0, 0, 8)).record(model.encode_array(2, 1, 4, 0))
        tick = layout.leaf(rng, 2, 6, 12)
        thin = layout.cell().rect(0, 0, 3, 5).rect(1, 6, 2, 9)
        for frame in range(frames + 1):
            orient = 2 * (frame % 4)
            layout.root.place(poison, orient, *offset_for(poison, orient, frame * frame_qp, 10 + 5 * (frame % 4)))
        layout.root.place(poison, 0, 0, 30, frames + 1, 1, frame_qp, 0)
        layout.root.place(poison, 2, *offset_for(poison, 2, frame_qp, 60), frames // 2, 2, 2 * frame_qp, 30)

        # Element 0 lies left of the stripe, so frame 0 searches for the first visible column
        start = -300
        layout.root.place(tick, 1, *offset_for(tick, 1, start, 8), (stripe_qp - start) // 20, 2, 20, 40)
        start = -1200
        layout.root.place(thin, 0, start, 90, (stripe_qp - start) // 9, 1, 9, 0)
        layout.root.place(tick, 6, *offset_for(tick, 6, -100, 100), (stripe_qp + 100) // 150, 1, 150, 0)
        for index in range(wide_arrays):
            pitch = rng.randint(18, 60)
            start = -rng.randint(frame_qp, 3 * frame_qp)
            cols = (stripe_qp - start) // pitch + 1
            layout.root.place(tick, index % 8, *offset_for(tick, index % 8, start, rng.randrange(100)), cols, 1, pitch, 0)
        for _ in range(2 * frames):
            cell = rng.choice([tick, thin])
            orient = rng.randrange(8)
            width_placed, height_placed = oriented_size(cell, orient)
            x = rng.randint(0, stripe_qp - width_placed)
            layout.root.place(cell, orient, *offset_for(cell, orient, x, rng.randint(0, model.FRAME_HEIGHT - height_placed)))
        return layout

    case.add(build(0).records(), frames)
    layout = build(0)
    body = layout.root.body
    body.sort(key=lambda entry: entry[1].left())
    body.reverse()
    case.add(layout.records(sort_root=False), frames, model.SLOW, rules=[2])
    case.add(build(14).records(), frames, model.SLOW, rules=[3])

    # A cell drawn far from its origin holds a REF whose own coordinates lie in a later frame, so a
    # walk that started at the library's first record instead of the cursor would place it there
    layout = Layout()
    tick = layout.leaf(rng, 2, 6, 12)
    far = layout.cell().rect(300, 10, 330, 40)
    far.place(tick, 0, 340, 30)
    far.place(tick, 3, *offset_for(tick, 3, 320, 44), 2, 1, 8, 0)
    for frame in range(frames // 2):
        layout.root.place(far, 0, frame * frame_qp + 6 - 300, 20 * (frame % 3))
    layout.root.place(tick, 0, 0, 100, (stripe_qp - 6) // 23, 1, 23, 0)
    case.add(layout.records(), frames)
    return case


def good_stripe(rng, width):
    frames = rng.randint(1, 2)
    return random_stripe(rng, frames, width, depth=3, placements=3, arrays=1).records(), frames


def case_errors(width):
    rng = random.Random(7808)
    frame_qp = 4 * width
    case = Case("errors", "Error stripes, each followed by a small good stripe: overflow at 1,025 records, "
                "a reference at level 9, FRAMES = 0, a REF to a RECT in the root and in a cell, no HEADER, "
                "a root LENGTH past the end, a RECT in the root's body and an ARRAY after a REF without it. "
                "Then stripe rule 1 at its limit: a cell 4W+1 qp wide, one 4W+1 qp tall (both set SLOW), "
                "one 4W+2 qp wide across three frames (SLOW) and one of exactly 4W by 4W qp (no flag). Last, "
                "a leaf learned at level 2 and placed at level 8, whose REFs inside a level-8 instance, "
                "single and arrayed, are skipped (DEPTH), and a stripe that learns a leaf at address 2 "
                "followed by one that REFs the RECT at address 2 (FORMAT).")

    def good():
        records, frames = good_stripe(rng, width)
        case.add(records, frames)

    # 1,025 records
    layout = Layout()
    big = layout.leaf(rng, 600, frame_qp, 100)
    small = layout.leaf(rng, 420, frame_qp, 100)
    layout.root.place(big, 0, 0, 0)
    layout.root.place(small, 0, frame_qp, 0)
    records = layout.records()
    assert len(records) == 1025
    case.add(records, 2, model.OVERFLOW)
    good()

    # Nine levels, the last one skipped, and the same chain from level 2 drawn to its end
    layout = Layout()
    chain = layout.cell().rect(0, 0, 6, 6)
    levels = [chain]
    for level in range(8):
        chain = layout.cell()
        chain.place(levels[-1], (level + 1) % 8, *offset_for(levels[-1], (level + 1) % 8, 3, 3))
        chain.rect(0, 0, 3, 2 + 2 * level)
        levels.append(chain)
    layout.root.place(levels[8], 0, 10, 20)
    layout.root.place(levels[7], 6, *offset_for(levels[7], 6, frame_qp + 10, 20))
    case.add(layout.records(), 2, model.DEPTH)
    good()

    # FRAMES = 0
    records, _ = good_stripe(rng, width)
    case.add(records, 0, model.FORMAT)
    good()

    # REF to a RECT in the root's body, with its ARRAY record
    layout = Layout()
    cell = layout.leaf(rng, 3, 20, 20)
    layout.root.place(cell, 1, 30, 30)
    layout.root.place(cell, 2, 60, 60, 3, 1, 40, 0, array=True)
    layout.root.place(cell, 3, 170, 40)
    records = layout.records()
    bad = [address for address, record in enumerate(records) if record >> 62 == model.REF][1]
    records[bad] = (records[bad] & ~(0x3FF << 49)) | (1 << 49)
    case.add(records, frames_holding(layout, width), model.FORMAT)
    good()

    # REF to a RECT inside a cell
    layout = Layout()
    leaf = layout.leaf(rng, 2, 16, 16)
    holder = layout.cell().rect(0, 0, 8, 8)
    holder.place(leaf, 4, *offset_for(leaf, 4, 20, 20))
    holder.place(leaf, 0, 40, 40)
    layout.root.place(holder, 0, 5, 5)
    layout.root.place(holder, 7, *offset_for(holder, 7, frame_qp - 10, 50))
    records = layout.records()
    holder_address = 1 + len(leaf.body)
    bad = holder_address + 3
    assert records[bad] >> 62 == model.REF
    records[bad] = (records[bad] & ~(0x3FF << 49)) | (holder_address + 1) << 49
    case.add(records, 2, model.FORMAT)
    good()

    # No HEADER in the packet
    case.add([model.encode_rect((0, 0, 4 * index + 4, 8)) for index in range(5)], 1, model.FORMAT)
    good()

    # Root LENGTH past the end of the packet
    layout = Layout()
    cell = layout.leaf(rng, 3, 20, 20)
    layout.root.place(cell, 0, 10, 10)
    layout.root.place(cell, 5, 50, 10)
    records = layout.records()
    root_length = (records[-3] >> 52) & 0x3FF
    records[-3] += 1 << 52
    assert root_length == 2
    case.add(records, 1, model.FORMAT)
    good()

    # RECT in the root's body
    layout = Layout()
    cell = layout.leaf(rng, 3, 20, 20)
    layout.root.place(cell, 0, 10, 10)
    layout.root.place(cell, 6, 50, 10)
    records = layout.records()
    records.insert(len(records) - 1, model.encode_rect((0, 0, 100, 100)))
    records[-4] += 1 << 52
    case.add(records, 1, model.FORMAT)
    good()

    # ARRAY after a REF without the ARRAY bit
    layout = Layout()
    cell = layout.leaf(rng, 3, 20, 20)
    layout.root.place(cell, 0, 10, 10)
    layout.root.place(cell, 3, 50, 30)
    records = layout.records()
    records.insert(len(records) - 1, model.encode_array(4, 1, 20, 0))
    records[-4] += 1 << 52
    case.add(records, 1, model.FORMAT)
    good()

    # Stripe rule 1 at 4W qp
    # A limit above or below 4W, by as little as one qp, shows in one of these.
    def sized(layout, width_qp, height_qp):
        cell = layout.cell()
        cell.rect(0, 0, width_qp, 3)
        cell.rect(0, height_qp - 5, 6, height_qp)
        cell.rect(width_qp - 7, 9, width_qp, height_qp)
        for _ in range(4):
            x0, y0 = rng.randrange(width_qp - 1), rng.randrange(height_qp - 1)
            cell.rect(x0, y0, rng.randint(x0 + 1, width_qp), rng.randint(y0 + 1, height_qp))
        assert cell.size() == (width_qp, height_qp)
        return cell

    layout = Layout()
    wide = sized(layout, frame_qp + 1, 40)
    layout.root.place(wide, 0, frame_qp - 30, 20)
    case.add(layout.records(), frames_holding(layout, width), model.SLOW, rules=[1])
    good()

    # A tall cell, placed as drawn and turned a quarter, wide where placed
    layout = Layout()
    tall = sized(layout, frame_qp // 2, frame_qp + 1)
    layout.root.place(tall, 0, 10, 30)
    layout.root.place(tall, 1, *offset_for(tall, 1, 2 * frame_qp - 20, 50))
    case.add(layout.records(), frames_holding(layout, width), model.SLOW, rules=[1])
    good()

    layout = Layout()
    span = sized(layout, frame_qp + 2, 60)
    layout.root.place(span, 0, frame_qp - 1, 40)
    assert frames_holding(layout, width) == 3
    case.add(layout.records(), 3, model.SLOW, rules=[1])
    good()

    layout = Layout()
    square = sized(layout, frame_qp, frame_qp)
    layout.root.place(square, 0, frame_qp // 2, 30)
    layout.root.place(square, 6, *offset_for(square, 6, frame_qp + frame_qp // 2, 50))
    case.add(layout.records(), frames_holding(layout, width))
    good()

    # A leaf learned at level 2 and retired at level 7 is still skipped at level 9, single and arrayed
    layout = Layout()
    tip = layout.cell().rect(1, 1, 7, 9)
    bottom = layout.cell().rect(0, 0, 3, 3)
    put(bottom, tip, 0, 4, 0)
    put(bottom, tip, 3, 0, 4, cols=2, pitch_x=7)
    bottom.rect(2, 12, 9, 14)
    chain = bottom
    for level in range(7):
        wrapper = layout.cell()
        if level % 2:
            put(wrapper, tip, (level + 2) % 8, 0, 0)
        put(wrapper, chain, (level + 1) % 8, 2, 2)
        if level % 2 == 0:
            put(wrapper, tip, (level + 5) % 8, 1, 0)
        chain = wrapper
    assert chain.depth() == 9 and max(chain.size()) <= frame_qp
    opener = layout.cell()
    put(opener, tip, 0, 0, 0)
    put(layout.root, opener, 0, 2, 2)
    put(layout.root, chain, 0, 12, 20)
    put(layout.root, chain, 6, frame_qp + 10, 40)
    case.add(layout.records(), 2, model.DEPTH)
    good()

    # A leaf learned at address 2, then a REF of the next stripe to the RECT at address 2
    layout = Layout()
    other = layout.cell().rect(0, 0, 5, 5)
    learned = layout.cell().rect(2, 2, 30, 40)
    holder = layout.cell()
    put(holder, learned, 0, 0, 0)
    put(holder, other, 1, 32, 4)
    put(holder, learned, 5, 20, 30)
    put(layout.root, holder, 0, 4, 10)
    put(layout.root, holder, 2, frame_qp + 4, 60)
    assert cell_address(layout, learned) == 2
    case.add(layout.records(), 2)

    layout = Layout()
    three = layout.cell().rect(0, 0, 6, 4).rect(8, 8, 12, 12).rect(0, 20, 30, 22)
    holder = layout.cell().rect(0, 0, 4, 4)
    put(holder, three, 0, 6, 6)
    put(holder, three, 3, 20, 30)
    put(layout.root, holder, 0, 4, 10)
    put(layout.root, holder, 2, frame_qp + 4, 60)
    records = layout.records()
    bad = cell_address(layout, holder) + 2
    assert records[bad] >> 62 == model.REF and records[2] >> 62 == model.RECT
    records[bad] = (records[bad] & ~(0x3FF << 49)) | 2 << 49
    case.add(records, 2, model.FORMAT)
    good()
    return case


def cell_address(layout, cell):
    address = 0
    for other in layout.cells:
        if other is cell:
            return address
        address += 1 + sum(2 if kind == "place" and item.array else 1 for kind, item in other.body)
    raise ValueError("cell is not in the library")


def append_to_root(records, extra):
    """Records with extra appended to the root's body, whose header is the last one."""
    root = max(address for address, record in enumerate(records) if record >> 62 == model.HEADER)
    records = records[:root] + [records[root] + (len(extra) << 52)] + records[root + 1:] + list(extra)
    assert (records[root] >> 52) & 0x3FF == len(records) - root - 1
    return records


def case_format(width):
    rng = random.Random(7990)
    frame_qp = 4 * width
    case = Case("format", "Records that a visible walk must skip: a REF with ARRAY set as the root's last "
                "record and before a REF in the root, a HEADER and a stray ARRAY in a cell's body, a REF "
                "with ARRAY set at the end of a body and before a RECT (all FORMAT), an array REF with "
                "records after it inside a level-8 instance (DEPTH), and empty cells of LENGTH 0 placed "
                "singly and in arrays, in the root and inside a cell (no flag).")

    def base():
        layout = Layout()
        leaf = layout.leaf(rng, 2, 12, 12)
        return layout, leaf

    # The root's last record announces an ARRAY record that is not there
    layout, leaf = base()
    layout.root.place(leaf, 0, 10, 20)
    layout.root.place(leaf, 3, *offset_for(leaf, 3, frame_qp + 5, 60))
    records = append_to_root(layout.records(), [model.encode_ref(0, cell_address(layout, leaf), 2 * frame_qp - 20, 90,
                                                                 array=True)])
    case.add(records, 2, model.FORMAT)

    # A REF with ARRAY set followed by another REF, which is placed
    layout, leaf = base()
    layout.root.place(leaf, 5, *offset_for(leaf, 5, 6, 40))
    address = cell_address(layout, leaf)
    records = append_to_root(layout.records(), [model.encode_ref(0, address, 30, 30, array=True),
                                                model.encode_ref(2, address, *offset_for(leaf, 2, frame_qp + 8, 100))])
    case.add(records, 2, model.FORMAT)

    # HEADER and stray ARRAY inside a cell's body
    for stray in (model.encode_header(0, (0, 0, 0, 0)), model.encode_array(3, 1, 6, 0)):
        layout, leaf = base()
        holder = layout.cell().rect(0, 0, 20, 4).record(stray).rect(2, 6, 9, 30)
        holder.place(leaf, 1, *offset_for(leaf, 1, 22, 8))
        layout.root.place(holder, 0, 14, 30)
        layout.root.place(holder, 6, *offset_for(holder, 6, frame_qp - 10, 70))
        case.add(layout.records(), 2, model.FORMAT)

    # A REF with ARRAY set at the end of a body, then one before a RECT that is still drawn
    layout, leaf = base()
    address = cell_address(layout, leaf)
    last = layout.cell(box=(0, 0, 40, 40)).rect(0, 0, 16, 10).record(model.encode_ref(0, address, 20, 20, array=True))
    before = layout.cell(box=(0, 0, 40, 40)).record(model.encode_ref(4, address, 20, 20, array=True)).rect(3, 5, 35, 9)
    layout.root.place(last, 0, 4, 12)
    layout.root.place(before, 2, *offset_for(before, 2, frame_qp - 20, 60))
    case.add(layout.records(), 2, model.FORMAT)

    # An array REF and a RECT after it in a level-8 instance: the REF is skipped with DEPTH, the RECT drawn
    layout, leaf = base()
    chain = layout.cell().rect(0, 0, 5, 3)
    chain.place(leaf, 0, 6, 6, 2, 1, 14, 0, array=True)
    chain.rect(1, 4, 4, 30)
    for level in range(7):
        wrapper = layout.cell()
        wrapper.place(chain, (level + 3) % 8, *offset_for(chain, (level + 3) % 8, 2, 2))
        chain = wrapper
    assert chain.depth() == 9 and max(chain.size()) <= frame_qp
    layout.root.place(chain, 0, 20, 40)
    layout.root.place(chain, 7, *offset_for(chain, 7, frame_qp + 12, 70))
    case.add(layout.records(), 2, model.DEPTH)

    # Empty cells, each with a box but no body
    layout, leaf = base()
    empty = layout.cell(box=(0, 0, 10, 6))
    holder = layout.cell().rect(0, 0, 6, 6)
    holder.place(empty, 0, 8, 0)
    holder.place(empty, 3, 20, 20, 2, 2, 12, 12, array=True)
    holder.place(leaf, 0, 30, 2)
    layout.root.place(empty, 0, 2, 2)
    layout.root.place(holder, 0, 10, 40)
    layout.root.place(empty, 1, 60, 8, 3, 1, 30, 0, array=True)
    layout.root.place(holder, 5, *offset_for(holder, 5, frame_qp + 30, 60))
    case.add(layout.records(), 2)
    return case


def case_pinned(width):
    rng = random.Random(7991)
    frame_qp = 4 * width
    frames = 6
    case = Case("pinned", "Placements across a frame edge pin the cursor, and wide arrays that start after "
                "them in the same frame join the active list, so the next frame's walk from the pinned "
                "cursor meets each listed array again and must not expand it twice.")
    layout = Layout()
    tick = layout.leaf(rng, 2, 6, 10)
    bar = layout.leaf(rng, 3, frame_qp // 2, 30)
    for frame in range(0, frames - 1, 2):
        edge = (frame + 1) * frame_qp
        layout.root.place(bar, 0, edge - frame_qp // 4, 10 + 20 * (frame % 3))
        start = edge - frame_qp // 4 + 5
        layout.root.place(tick, frame % 8, *offset_for(tick, frame % 8, start, 50), (frames * frame_qp - start) // 23, 2,
                          23, 40)
        layout.root.place(bar, 2, *offset_for(bar, 2, edge - 6, 90))
    case.add(layout.records(), frames)
    return case


REUSE_SEEDS = (20545, 20879, 21872)


def case_reuse(width):
    frame_qp = 4 * width
    frames = 16
    stripe_qp = frames * frame_qp
    case = Case("reuse", "Six conforming stripes that the expander must walk at the full rate from its record "
                "cache. In the first, of {} frames, four cells a frame each hold a 3 x 2 array of a cell "
                "whose body ends with a REF to a leaf two groups before it, so every next element reopens "
                "a cached group. The second is a random stripe of wide arrays and composite cells (seed "
                "1007). In the third, each frame holds one cell at level 7 with 28 REFs to four "
                "single-rectangle leaves, which only the leaf table places within the frame's time. The "
                "last three are random conforming stripes of single-rectangle leaves (seeds {}), each "
                "close enough to the walker's limit that a lost cache hit or a misread prefetch probe slows it."
                .format(frames, ", ".join(str(seed) for seed in REUSE_SEEDS)))

    # Array elements reopened from the cache
    rng = random.Random(7992)
    layout = Layout()
    leaf = layout.leaf(rng, 1, 4, 6)
    for _ in range(3):
        layout.leaf(rng, 1, 4, 4)
    element = layout.cell().rect(0, 0, rng.randint(1, 5), rng.randint(1, 5))
    element.place(leaf, rng.randrange(8), 6, 6)
    holder = layout.cell()
    for _ in range(4):
        holder.rect(0, 0, rng.randint(1, 4), rng.randint(1, 4))
    holder.place(element, 0, 0, 0, 3, 2, 8, 12, array=True)
    for frame in range(frames):
        for _ in range(4):
            orient = rng.randrange(8)
            width_placed, height_placed = oriented_size(holder, orient)
            x = frame * frame_qp + rng.randint(0, frame_qp - width_placed)
            y = rng.randint(0, model.FRAME_HEIGHT - height_placed)
            layout.root.place(holder, orient, *offset_for(holder, orient, x, y))
    case.add(layout.records(), frames)

    # Wide arrays of composite cells
    rng = random.Random(1007)
    most_rects = rng.choice([1, 2, 3])
    layout = Layout()
    orients = orient_cycle(rng)
    leaves = [layout.leaf(rng, rng.randint(1, most_rects), rng.randint(2, frame_qp // 3), rng.randint(2, frame_qp // 3))
              for _ in range(rng.randint(2, 5))]
    cells = list(leaves)
    for level in range(rng.randint(1, 4)):
        kids = rng.sample(cells, min(len(cells), rng.randint(1, 3)))
        limit = min(frame_qp, frame_qp // 3 + level * frame_qp // 6)
        cells.append(random_composite(layout, rng, kids, orients, limit, rng.randint(0, 3)))
    arrays = rng.randint(1, 6)
    for index in range(arrays + rng.randint(0, 3 * frames)):
        child = rng.choice(cells[-3:] if index < arrays else cells)
        orient = next(orients)
        width_placed, height_placed = oriented_size(child, orient)
        x = rng.randint(-width_placed // 2, stripe_qp - width_placed // 2)
        y = rng.randint(-height_placed // 3, model.FRAME_HEIGHT - 2 * height_placed // 3)
        if index < arrays:
            pitch_x = rng.randint(max(1, width_placed // 3), frame_qp // 2)
            cols = max(2, (stripe_qp - x) // pitch_x)
            rows = rng.randint(1, 4)
            room = model.FRAME_HEIGHT // rows
            pitch_y = rng.randint(min(height_placed // 2 + 1, room), room)
            x = rng.randint(-width_placed // 2, frame_qp)
            dx, dy = offset_for(child, orient, x, y - height_placed // 2)
            layout.root.place(child, orient, dx, dy, cols, rows, pitch_x, pitch_y, array=True)
        else:
            layout.root.place(child, orient, *offset_for(child, orient, x, y))
    case.add(layout.records(), frames)

    # Leaves under level-7 REFs
    records, frames = full_rate_leaves(random.Random(7993), width)
    case.add(records, frames)

    # Conforming stripes that hold the walker near its limit, each drawn from its own seed. With the
    # clipper's queue the walker builds a lead that hides a few lost cycles, so these were picked from
    # 2,000 seeds (20000 to 21999) as full-rate stripes that fall below it when the record cache drops
    # a next-window hit in way 1 (20545) or a current-window hit in way 2 (21872), or when its prefetch
    # probe reads a miss as a hit and a hit as a miss (20879).
    for seed in REUSE_SEEDS:
        layout, frames, _, _ = seeded_stripe(seed, width)
        case.add(layout.records(), frames)
    return case


# LEAF TABLE, RECORD CACHE AND EMIT STRIPES

def put(parent, child, orient, x, y, **array):
    """Placement of child in parent with its placed box at left x and top y."""
    return parent.place(child, orient, *offset_for(child, orient, x, y), **array)


def small_leaves(layout, rng, count, size=6):
    # Drawn away from the origin, so that a leaf put at a cell's corner has a negative offset
    leaves = []
    for _ in range(count):
        x0, y0 = rng.randint(2, 12), rng.randint(2, 12)
        leaves.append(layout.cell().rect(x0, y0, x0 + rng.randint(1, size), y0 + rng.randint(1, size)))
    return leaves


def library_size(layout):
    return sum(1 + sum(2 if kind == "place" and item.array else 1 for kind, item in cell.body)
               for cell in layout.cells)


def pad_library(layout, slot):
    """Unused cells of LENGTH 0 until the next cell's HEADER lies in the given slot of its group."""
    while library_size(layout) % 4 != slot:
        layout.cell(box=(0, 0, 0, 0))


def place_in_frame(layout, rng, cell, orient, frame, width):
    frame_qp = 4 * width
    width_placed, height_placed = oriented_size(cell, orient)
    x = frame * frame_qp + rng.randint(0, frame_qp - width_placed)
    y = rng.randint(-height_placed // 4, model.FRAME_HEIGHT - 3 * height_placed // 4)
    return put(layout.root, cell, orient, x, y)


def leaf_stripe(rng, width):
    """Stripe of 4 frames whose cells hold REFs to single-rectangle leaves in every position of a body."""
    frame_qp = 4 * width
    frames = 4
    layout = Layout()
    orients = orient_cycle(rng)

    # More leaves than the table holds, one empty and one drawn backwards
    leaves = small_leaves(layout, rng, 22)
    empty = layout.cell(box=(0, 0, 8, 8)).rect(3, 1, 3, 6)
    backwards = layout.cell(box=(0, 0, 8, 8)).rect(7, 6, 2, 1)

    # Leaf REFs first in a body, right after a pop and in a row of all orientations
    opener = layout.cell()
    put(opener, leaves[0], 0, 0, 0)
    opener.rect(2, 14, 20, 18)
    put(opener, leaves[1], next(orients), 14, 2)
    inner = layout.cell().rect(0, 0, 5, 3)
    put(inner, leaves[2], next(orients), 6, 0)
    resume = layout.cell()
    put(resume, inner, next(orients), 0, 0)
    put(resume, leaves[3], next(orients), 16, 0)
    put(resume, inner, 0, 0, 14, cols=2, pitch_x=16)
    put(resume, leaves[4], next(orients), 36, 14)
    put(resume, leaves[3], next(orients), 36, 2)
    row = layout.cell()
    for orient in range(8):
        put(row, leaves[5 + orient % 3], orient, 6 * orient, 3 * (orient % 2))

    # Cells that are not leaves: one REF, a RECT and a REF either way round, two RECTs
    lone = layout.cell()
    put(lone, leaves[8], next(orients), 0, 0)
    pair = layout.cell().rect(0, 0, 3, 9)
    put(pair, leaves[9], next(orients), 5, 2)
    pair_back = layout.cell()
    put(pair_back, leaves[10], next(orients), 0, 0)
    pair_back.rect(8, 1, 12, 10)
    twin = layout.cell().rect(0, 0, 6, 2).rect(1, 3, 4, 9)

    # ARRAY REFs to leaves, and leaves whose RECT is empty
    arrayed = layout.cell()
    put(arrayed, leaves[0], 0, 0, 0)
    put(arrayed, leaves[0], next(orients), 0, 10, cols=3, rows=2, pitch_x=9, pitch_y=8)
    put(arrayed, leaves[1], 0, 30, 0, cols=2, pitch_x=10)
    put(arrayed, empty, next(orients), 20, 20)
    put(arrayed, backwards, next(orients), 30, 12)
    put(arrayed, backwards, 0, 30, 24, cols=2, pitch_x=9)
    put(arrayed, leaves[1], next(orients), 40, 2)

    # More distinct leaves than the table holds, in order and shuffled
    many = layout.cell()
    for index in range(22):
        put(many, leaves[index], next(orients), 9 * (index % 6), 9 * (index // 6))
    shuffled = layout.cell()
    for position, index in enumerate(rng.sample(range(22), 22)):
        put(shuffled, leaves[index], next(orients), 9 * (position % 6), 9 * (position // 6))

    # Eight levels, with leaves placed by REFs at levels 6 and 7
    deep = layout.cell().rect(0, 0, 3, 3)
    put(deep, leaves[11], next(orients), 4, 0)
    put(deep, leaves[12], next(orients), 0, 5)
    put(deep, leaves[11], next(orients), 9, 6)
    for level in range(6):
        wrapper = layout.cell()
        if level % 2:
            put(wrapper, leaves[13], next(orients), 0, 0)
        put(wrapper, deep, next(orients), 2, 2)
        put(wrapper, leaves[13 + level % 2], next(orients), 0, 0)
        deep = wrapper
    assert deep.depth() == 8

    # Leaves on both sides of a frame edge, across it, and above or below the frame
    edge = layout.cell()
    put(edge, leaves[15], next(orients), 0, 0)
    edge.rect(20, 20, 30, 24)
    put(edge, leaves[16], next(orients), 26, 28)
    put(edge, leaves[17], next(orients), 50, 50)
    put(edge, leaves[15], next(orients), 52, 2)

    # Elements culled at a frame edge whose bodies open with a leaf REF
    culled = layout.cell()
    put(culled, opener, 0, 0, 0, cols=3, pitch_x=oriented_size(opener, 0)[0])

    cells = [opener, resume, row, lone, pair, pair_back, twin, arrayed, many, shuffled, deep]
    for frame in range(frames):
        for cell in cells if frame == 0 else rng.sample(cells, 6):
            place_in_frame(layout, rng, cell, next(orients), frame, width)
    for frame in range(1, frames):
        orient = 2 * (frame % 4)
        width_placed, height_placed = oriented_size(edge, orient)
        y = -20 if frame % 2 else model.FRAME_HEIGHT + 20 - height_placed
        put(layout.root, edge, orient, frame * frame_qp - width_placed // 2, y)
        width_placed, _ = oriented_size(culled, orient)
        put(layout.root, culled, orient, frame * frame_qp - width_placed // 2, 60 + 10 * frame)
    for index in range(18, 22):
        place_in_frame(layout, rng, leaves[index], next(orients), rng.randrange(frames), width)
    put(layout.root, opener, 0, frame_qp + 5, 90, cols=3, pitch_x=frame_qp * 2 // 3)
    put(layout.root, leaves[3], 0, 3, 110, cols=frames * frame_qp // 25, pitch_x=25)
    return layout, frames


def emit_stripe(rng, width):
    """Stripe of 6 frames, each opened and closed by leaf rectangles that lie in that frame only."""
    frame_qp = 4 * width
    frames = 6
    layout = Layout()
    orients = orient_cycle(rng)
    leaves = small_leaves(layout, rng, 6)

    opener = layout.cell()
    put(opener, leaves[0], 0, 0, 0)
    put(opener, leaves[1], 3, 8, 4)
    opener.rect(0, 14, 12, 17)
    closer = layout.cell().rect(0, 0, 12, 3)
    put(closer, leaves[2], 5, 0, 6)
    put(closer, leaves[3], 6, 8, 10)
    put(closer, leaves[0], 1, 2, 18)
    middle = layout.cell()
    put(middle, leaves[4], 0, 0, 0, cols=2, rows=2, pitch_x=9, pitch_y=9)
    put(middle, leaves[5], 7, 20, 4)
    tail = layout.cell()
    put(tail, opener, 0, 0, 0, cols=3, pitch_x=oriented_size(opener, 0)[0] + 2)

    # Frames 0 to 2 hold nothing across an edge, so each walk ends on the closer's leaves
    for frame in range(frames):
        left = frame * frame_qp
        orient = next(orients)
        put(layout.root, opener, orient, left + 1, rng.randint(0, 60))
        orient = next(orients)
        width_placed, height_placed = oriented_size(middle, orient)
        put(layout.root, middle, orient, left + (frame_qp - width_placed) // 2, rng.randint(0, 80))
        orient = next(orients)
        width_placed, height_placed = oriented_size(closer, orient)
        y = model.FRAME_HEIGHT - height_placed + 8 if frame % 2 else rng.randint(0, 80)
        put(layout.root, closer, orient, left + frame_qp - width_placed - 1, y)
    for frame in range(4, frames):
        orient = 2 * (frame % 4)
        width_placed, _ = oriented_size(tail, orient)
        put(layout.root, tail, orient, frame * frame_qp - width_placed // 2, 40)
    put(layout.root, closer, 0, 3 * frame_qp + 10, 100, cols=6, pitch_x=frame_qp // 2)
    return layout, frames


def cache_stripe(rng, width):
    """Stripe of 3 frames whose stack holds two groups at every saved level, and whose frames pass over
    more groups than the record cache keeps."""
    frame_qp = 4 * width
    frames = 3
    layout = Layout()
    orients = orient_cycle(rng)
    tip = layout.cell().rect(1, 1, 4, 3)
    pad_library(layout, 0)

    # Eight levels with an array at each. Every cell above the lowest keeps its HEADER in one group
    # and resumes after the array in the next, and the lowest runs over four groups.
    bottom = layout.cell()
    for _ in range(15):
        x0, y0 = rng.randrange(5), rng.randrange(5)
        bottom.rect(x0, y0, x0 + rng.randint(1, 3), y0 + rng.randint(1, 3))
    chain = bottom
    for level in range(7):
        cell = layout.cell()
        for _ in range(3):
            x0, y0 = rng.randrange(6), rng.randrange(6)
            cell.rect(x0, y0, x0 + rng.randint(1, 4), y0 + rng.randint(1, 4))
        pitch = rng.randint(2, 5)
        if level % 2:
            put(cell, chain, next(orients), 1, 1, rows=2, pitch_y=pitch)
        else:
            put(cell, chain, next(orients), 1, 1, cols=2, pitch_x=pitch)
        put(cell, tip, next(orients), rng.randrange(4), rng.randrange(4))
        cell.rect(0, 0, 2, 2)
        assert library_size(layout) % 4 == 0
        chain = cell
    assert chain.depth() == 8 and max(chain.size()) <= frame_qp

    # Twenty cells of 2 to 9 records at all offsets in their groups, each with one leaf REF
    bits = []
    for _ in range(20):
        pad_library(layout, rng.randrange(4))
        cell = layout.cell()
        for _ in range(rng.randint(1, 8)):
            x0, y0 = rng.randrange(12), rng.randrange(12)
            cell.rect(x0, y0, x0 + rng.randint(1, 6), y0 + rng.randint(1, 6))
        put(cell, tip, next(orients), rng.randrange(12), rng.randrange(12))
        rng.shuffle(cell.body)
        bits.append(cell)

    put(layout.root, chain, 0, 10, 20)
    for frame in (1, 2):
        for cell in rng.sample(bits, 20) + rng.sample(bits, 20):
            place_in_frame(layout, rng, cell, next(orients), frame, width)
    width_placed, _ = oriented_size(chain, 2)
    put(layout.root, chain, 2, 2 * frame_qp - width_placed // 2, 70)
    return layout, frames


def relearn_stripes(rng, width):
    """Three stripes of 2 frames. The first learns leaves at addresses 0, 2, 4 and 6. The second holds
    leaves of other rectangles at 0 and 6 and a cell of three body records at 2, and the third a cell of
    two RECTs at 0, a leaf at 3 and another leaf at 6."""
    frame_qp = 4 * width
    stripes = []

    def big_leaf(layout):
        x0, y0 = rng.randrange(8), rng.randrange(8)
        return layout.cell().rect(x0, y0, x0 + rng.randint(8, 20), y0 + rng.randint(8, 20))

    def finish(layout, holder, direct):
        put(layout.root, holder, 0, 0, 10)
        put(layout.root, direct, 1, 30, 70)
        put(layout.root, holder, 6, frame_qp + 4, 50)
        put(layout.root, direct, 0, frame_qp + 40, 4)
        assert frames_holding(layout, width) == 2
        stripes.append(layout.records())

    layout = Layout()
    leaves = [big_leaf(layout) for _ in range(4)]
    holder = layout.cell()
    for index, leaf in enumerate(leaves + leaves[:2]):
        put(holder, leaf, index % 8, 6 * index, 3 * index)
    finish(layout, holder, leaves[3])

    layout = Layout()
    first = big_leaf(layout)
    three = layout.cell().rect(0, 0, 4, 30).rect(10, 2, 14, 6)
    put(three, first, 3, 16, 8)
    last = big_leaf(layout)
    holder = layout.cell()
    for index, cell in enumerate([first, three, last, first, last]):
        put(holder, cell, 7 - index, 6 * index, 4 * index)
    finish(layout, holder, last)

    layout = Layout()
    twin = layout.cell().rect(0, 0, 20, 3).rect(0, 5, 3, 25)
    third = big_leaf(layout)
    layout.cell(box=(0, 0, 0, 0))
    last = big_leaf(layout)
    holder = layout.cell()
    for index, cell in enumerate([twin, last, third, twin, last]):
        put(holder, cell, (index + 2) % 8, 6 * index, 4 * index)
    finish(layout, holder, twin)
    assert [cell_address(layout, cell) for cell in (twin, third, last)] == [0, 3, 6]
    return stripes


def full_rate_leaves(rng, width):
    """Stripe of 16 frames, each with one cell at level 7 that places 28 leaves under their own REFs."""
    frame_qp = 4 * width
    frames = 16
    layout = Layout()
    leaves = small_leaves(layout, rng, 4)
    cluster = layout.cell()
    for index in range(28):
        put(cluster, leaves[index % 4], index % 8, 8 * (index % 7), 9 * (index // 7))
    chain = cluster
    for _ in range(6):
        wrapper = layout.cell()
        put(wrapper, chain, 0, 1, 1)
        chain = wrapper
    assert chain.depth() == 8 and chain.size()[0] <= frame_qp
    for frame in range(frames):
        orient = rng.randrange(8)
        width_placed, height_placed = oriented_size(chain, orient)
        put(layout.root, chain, orient, frame * frame_qp + rng.randint(0, frame_qp - width_placed),
            rng.randint(0, model.FRAME_HEIGHT - height_placed))
    return layout.records(), frames


def cull_stripes(width):
    """Two stripes whose cells straddle a stripe end, an array element inside the frame before an invisible one."""
    frame_qp = 4 * width
    stripes = []

    # The leaf's element lies in the frame; the bad cell's lies left of the stripe
    layout = Layout()
    leaf = layout.cell().rect(0, 0, 4, 4)
    bad = layout.cell(box=(0, 0, 4, 4)).record(model.encode_array(1, 1, 0, 0))
    holder = layout.cell()
    put(holder, leaf, 0, 10, 0, array=True)
    put(holder, bad, 0, 0, 0, array=True)
    put(layout.root, holder, 0, -8, 40)
    stripes.append((layout.records(), 1))

    # The same beyond the stripe's right end, the bad array one level down under a single REF
    frames = 2
    layout = Layout()
    leaf = layout.cell().rect(0, 0, 4, 4)
    bad = layout.cell(box=(0, 0, 4, 4)).record(model.encode_array(1, 1, 0, 0))
    inner = layout.cell()
    put(inner, bad, 0, 0, 0, array=True)
    holder = layout.cell()
    put(holder, leaf, 0, 0, 0, array=True)
    put(holder, inner, 0, 10, 0)
    put(layout.root, holder, 0, frames * frame_qp - 6, 70)
    stripes.append((layout.records(), frames))
    return stripes


# ARRAYS ACROSS FRAME EDGES

def instance_boxes(cell, transform, target):
    """Placed boxes of every instance of target inside an instance of cell."""
    for use in cell.uses():
        for col in range(use.cols):
            for row in range(use.rows):
                element = transform.then(use.orient, use.dx + col * use.pitch_x, use.dy + row * use.pitch_y)
                if use.child is target:
                    yield model.map_box(element, target.box)
                else:
                    yield from instance_boxes(use.child, element, target)


def trial_place(child, orient, target, **array):
    """Placement of child at the origin, outside any layout, with the placed boxes of its target instances."""
    trial = Cell()
    use = trial.place(child, orient, **array)
    return use, list(instance_boxes(trial, model.IDENTITY, target))


def straddle(parent, child, orient, target, edge, y, share=2, **array):
    """Placement of child with its box top at y, whose target instances span edge, share quarters left of it."""
    use, boxes = trial_place(child, orient, target, **array)
    left, right = min(box[0] for box in boxes), max(box[2] for box in boxes)
    use.dx += edge - left - (right - left) * share // 4
    use.dy += y - use.box()[1]
    parent.body.append(("place", use))
    return use


def orient_for(parent, composed):
    """Orientation of a REF that gives the composed one inside a parent placed with orientation parent."""
    return next(orient for orient in range(8) if model.compose(parent, orient) == composed)


def edge_stripe(width):
    """Stripe of 8 frames whose arrays straddle frame edges under every parent and composed orientation."""
    frame_qp = 4 * width
    frames = 8
    stripe_qp = frames * frame_qp
    layout = Layout()
    tick = layout.cell().rect(1, 0, 3, 5)
    ell = layout.cell().rect(0, 0, 6, 2).rect(0, 2, 2, 7)

    # Holder k is placed with orientation k. Its tick array takes composed orientation 3k + 1 and its
    # array of overlapping ells 5k + 6, so either array meets all eight.
    holders = []
    for parent in range(8):
        holder = layout.cell()
        put(holder, tick, orient_for(parent, (3 * parent + 1) % 8), 0, 0, cols=5, rows=3, pitch_x=7, pitch_y=9)
        put(holder, ell, orient_for(parent, (5 * parent + 6) % 8), 36, 2, cols=3, rows=3, pitch_x=5, pitch_y=8)
        holders.append(holder)

    # Arrays of arrays of arrays, one count of 1
    inner = layout.cell()
    put(inner, tick, 6, 0, 0, cols=3, rows=2, pitch_x=4, pitch_y=6)
    middle = layout.cell()
    put(middle, inner, 3, 0, 0, cols=3, rows=2, pitch_x=13, pitch_y=12)
    nest = layout.cell()
    put(nest, middle, 4, 0, 0, cols=1, rows=2, pitch_x=0, pitch_y=26)
    put(nest, tick, 5, 40, 4, cols=1, rows=1, array=True)

    # Each holder across two inner edges, one through its tick array and one through its ells
    for parent, holder in enumerate(holders):
        straddle(layout.root, holder, parent, tick, (parent % 7 + 1) * frame_qp, 4 + 9 * parent,
                 share=1 + parent % 3)
        straddle(layout.root, holder, parent, ell, ((parent + 3) % 7 + 1) * frame_qp, 70 - 6 * parent)

    # Across the stripe's ends. A half-turn at the left end leaves its last elements in the stripe.
    for parent, edge, share in ((2, 0, 3), (5, 0, 2), (1, stripe_qp, 1), (6, stripe_qp, 2)):
        straddle(layout.root, holders[parent], parent, tick, edge, 30 + 8 * parent, share)

    # Root arrays of the tick across edges, counts of 1 among them
    shapes = [(6, 2, 13, 50), (1, 4, 0, 30), (5, 1, 11, 0), (1, 1, 0, 0), (4, 3, 3, 20), (3, 2, 17, 60),
              (7, 1, 9, 0), (2, 5, 21, 24)]
    for orient, (cols, rows, pitch_x, pitch_y) in enumerate(shapes):
        straddle(layout.root, tick, orient, tick, ((orient + 5) % 7 + 1) * frame_qp, 3 + 11 * orient,
                 1 + orient % 3, cols=cols, rows=rows, pitch_x=pitch_x, pitch_y=pitch_y, array=True)

    for parent, edge in ((1, 2), (6, 5), (3, 7)):
        straddle(layout.root, nest, parent, tick, edge * frame_qp, 10 * parent, share=parent % 4)
    straddle(layout.root, nest, 2, tick, stripe_qp, 60)
    straddle(layout.root, middle, 7, tick, 4 * frame_qp, 70, cols=4, pitch_x=3 * frame_qp // 4)
    return layout, frames


def count_stripe(width):
    """Stripe of 6 frames with arrays of 4,096 columns or rows and arrays of one."""
    frame_qp = 4 * width
    frames = 6
    stripe_qp = frames * frame_qp
    layout = Layout()
    bar = layout.cell().rect(0, 0, 2, 3)

    # 4,096 stacked copies read as none, so one missing or extra copy shows
    stack_x = layout.cell().rect(1, 1, 3, 9)
    put(stack_x, bar, 0, 0, 0, cols=4096, pitch_x=0)
    stack_y = layout.cell().rect(0, 4, 6, 6)
    put(stack_y, bar, 5, 2, 0, rows=4096, pitch_y=0)

    # Element 4,095 of the first array lies in frame 2, element 0 far left of the stripe. The second
    # array leaves the stripe at its right end.
    last = 2 * frame_qp + 20
    layout.root.place(bar, 0, last - 4095 * 5, 30, cols=4096, rows=2, pitch_x=5, pitch_y=40)
    put(layout.root, bar, 3, 3 * frame_qp + 10, 100, cols=4096, pitch_x=3)

    # One column of 4,096 rows walked in full in each frame it meets, about 128 of them inside
    put(layout.root, bar, 6, 3 * frame_qp - 1, -3000, rows=4096, pitch_y=1)
    put(layout.root, stack_x, 2, frame_qp - 2, 50)
    put(layout.root, stack_y, 1, 5 * frame_qp - 4, 70)
    put(layout.root, bar, 7, 2 * frame_qp - 1, 110, cols=1, rows=1, array=True)
    assert max(use.box()[2] for use in layout.root.uses()) > stripe_qp
    return layout, frames


def culled_stripe(width):
    """Stripe of 3 frames whose instances across both ends hold bad records in elements outside the stripe."""
    frame_qp = 4 * width
    frames = 3
    stripe_qp = frames * frame_qp
    layout = Layout()
    leaf = layout.cell().rect(0, 0, 4, 4)
    leaf_rect = cell_address(layout, leaf) + 1

    # A walk that opened any of these would flag FORMAT, and deep_bad flags DEPTH when opened at level 8
    bad_cells = [
        layout.cell(box=(0, 0, 4, 4)).record(model.encode_array(1, 1, 0, 0)),
        layout.cell(box=(0, 0, 4, 4)).record(model.encode_header(0, (0, 0, 4, 4))),
        layout.cell(box=(0, 0, 4, 4)).record(model.encode_ref(0, leaf_rect, 0, 0)),
        layout.cell(box=(0, 0, 4, 4)).record(model.encode_ref(0, leaf_rect - 1, 0, 0, True)).rect(0, 0, 4, 4),
    ]
    deep_bad = layout.cell()
    put(deep_bad, leaf, 0, 0, 0)

    # The bad elements and the leaves lie on opposite corners, so any orientation keeps them apart in x
    def holder(bad):
        cell = layout.cell()
        cell.place(bad, 0, 0, 0, cols=2, rows=2, pitch_x=5, pitch_y=5, array=True)
        cell.place(leaf, 0, 14, 14, cols=3, rows=3, pitch_x=6, pitch_y=6)
        return cell

    def wrap(cell, levels, orients):
        for level in range(levels):
            outer = layout.cell()
            put(outer, cell, orients[level % len(orients)], 2, 1)
            cell = outer
        return cell

    holders = [holder(bad) for bad in bad_cells]
    pairs = []
    for index, cell in enumerate(holders):
        pair = layout.cell()
        orient = 3 * index % 8
        pair.place(cell, orient, *offset_for(cell, orient, 0, 0), cols=2, pitch_x=34, array=True)
        pairs.append(pair)
    chains = [wrap(cell, 4, [1, 6, 3, 0]) for cell in holders]
    deep = wrap(holder(deep_bad), 6, [5, 2, 7])
    assert deep.depth() == 9

    # Across the left end when the bad instances land left of the rest, else across the right end,
    # with every bad instance 0 to 2 qp beyond the end
    def across_end(cell, orient, bad, y, gap, **array):
        use, boxes = trial_place(cell, orient, bad, **array)
        bad_left, bad_right = min(box[0] for box in boxes), max(box[2] for box in boxes)
        box = use.box()
        if bad_left - box[0] < box[2] - bad_right:
            use.dx -= bad_right + gap
            assert use.box()[2] > 0
        else:
            use.dx += stripe_qp + gap - bad_left
            assert use.box()[0] < stripe_qp
        use.dy += y - use.box()[1]
        layout.root.body.append(("place", use))

    for orient in range(8):
        index = orient % 4
        across_end(holders[index], orient, bad_cells[index], 8 + 14 * orient, orient % 3)
        across_end(pairs[index], (orient + 3) % 8, bad_cells[index], 64 + 7 * orient, (orient + 1) % 3)
        across_end(chains[index], (orient + 5) % 8, bad_cells[index], 20 + 11 * orient, orient % 2)
        across_end(deep, orient, deep_bad, 4 + 15 * orient, 2 - orient % 3)
    across_end(holders[0], 0, bad_cells[0], 90, 1, cols=3, pitch_x=40, array=True)
    across_end(holders[3], 2, bad_cells[3], 40, 0, cols=3, rows=2, pitch_x=37, pitch_y=50, array=True)
    put(layout.root, leaf, 0, frame_qp + 3, 60, cols=10, rows=2, pitch_x=6, pitch_y=30)
    return layout, frames


def spread_chain_stripe(width):
    """Stripe of 4 frames with a chain of eight single REFs whose cells lie far apart in the library."""
    frame_qp = 4 * width
    frames = 4
    layout = Layout()

    # Library order 8, 3, 6, 1, 5, 2, 7, 4 with 73 to 91 unused records between, so that no level
    # shares or neighbours the group of the level above or below
    order = [8, 3, 6, 1, 5, 2, 7, 4]
    chain = {}
    for position, level in enumerate(order):
        chain[level] = layout.cell()
        if position + 1 < len(order):
            filler = layout.cell(box=(0, 0, 8, 8))
            for _ in range(72 + 3 * position):
                filler.rect(0, 0, 8, 8)
    chain[8].rect(1, 1, 5, 4)
    chain[4].rect(0, 0, 3, 2)
    for level in range(7, 0, -1):
        put(chain[level], chain[level + 1], 3 * level % 8, 2, 1 + level % 2)
    assert chain[1].depth() == 8

    for orient, x, y in ((0, 20, 10), (5, 2 * frame_qp - 5, 60), (2, 3 * frame_qp + 30, 100),
                         (7, 3 * frame_qp - 4, 30)):
        put(layout.root, chain[1], orient, x, y)
    return layout, frames


def case_random(width, number):
    rng = random.Random(7900 + number)
    frames = rng.randint(2, 6)
    layout = random_stripe(rng, frames, width, depth=rng.randint(5, 8) if number < 3 else 8,
                           placements=3 * frames, arrays=rng.randint(1, 4))
    more = {
        0: " Then a stripe of 6 frames, each opened and closed by leaf rectangles that lie in that frame "
           "only, with arrays culled at the edges of the later frames whose bodies open with a leaf REF.",
        1: " Then two stripes in which a cell across the stripe's left or right end places an array "
           "element in the frame and then, directly or through a single REF, one outside the stripe whose "
           "cell holds a stray ARRAY record, which must flag nothing. Then four stripes of arrays across "
           "frame edges. In 8 frames, arrays of leaves and of two-rectangle cells inside cells placed in all "
           "eight orientations, under all eight composed ones, each cut by an inner edge so that it runs "
           "backwards in x or y where its parent turns or mirrors it, some across the stripe's ends, and "
           "arrays of arrays of arrays with counts of 1. In 6 frames, arrays of 4,096 columns that start far "
           "left of the stripe or run past its end, one column of 4,096 rows at a pitch of 1 qp, and 4,096 "
           "columns and 4,096 rows stacked at a pitch of 0 inside turned cells. In 3 frames, instances "
           "across both ends under all orientations, singly and in arrays, whose elements outside the "
           "stripe, at levels 2, 3, 6 and 8, hold a stray ARRAY or HEADER, a REF to a RECT, a REF without "
           "its ARRAY or a REF at level 9, which must flag nothing. In 4 frames, a chain of eight single "
           "REFs whose cells lie at least 75 records apart in the library, in frames of two rectangles.",
        2: " Then a stripe of 4 frames whose cells hold REFs to single-rectangle leaves first in a body, "
           "right after a pop, in rows of all orientations, at levels 6 and 7, with ARRAY set, to leaves "
           "whose RECT is empty and to 22 distinct leaves, beside cells of one REF, of a RECT and a REF "
           "and of two RECTs. Last, a stripe of 3 frames with an eight-level chain of arrays in which every "
           "saved level holds two groups of its own, and frames that pass over 20 cells of 2 to 9 records "
           "twice.",
        3: " Then three stripes of 2 frames: one that learns leaves at library addresses 0, 2, 4 and 6, "
           "one with leaves of other rectangles at 0 and 6 and a cell of three body records at 2, and one "
           "with a cell of two RECTs at 0 and leaves at 3 and 6.",
    }[number]
    case = Case("random_{}".format(number), "A random conforming stripe of {} frames (seed {}).{}".format(
        frames, 7900 + number, more))
    case.add(layout.records(), frames)

    # The first stripe stays as it was, so the stripes below draw from their own seeds
    rng = random.Random(7950 + number)
    if number == 0:
        layout, frames = emit_stripe(rng, width)
        case.add(layout.records(), frames)
    elif number == 2:
        for build in (leaf_stripe, cache_stripe):
            layout, frames = build(rng, width)
            case.add(layout.records(), frames)
    elif number == 3:
        for records in relearn_stripes(rng, width):
            case.add(records, 2)
    elif number == 1:
        for records, frames in cull_stripes(width):
            case.add(records, frames)
        for build in (edge_stripe, count_stripe, culled_stripe, spread_chain_stripe):
            layout, frames = build(width)
            case.add(layout.records(), frames)

        # The reset check reads the whole stream of random_1 into 1,024 beats, though it sends the
        # first stripe only
        assert sum(len(records) for records, _, _ in case.stripes) <= model.LIB_RECORDS
    return case


def leafy_stripe(rng, frames, width, depth):
    """Conforming stripe whose cells place several single-rectangle leaves, down to the given depth."""
    frame_qp = 4 * width
    layout = Layout()
    orients = orient_cycle(rng)

    # Leaves drawn from a small pool repeat within a cell, a large pool gives distinct ones
    leaves = [layout.leaf(rng, 1, rng.randint(2, frame_qp // 4), rng.randint(2, frame_qp // 4))
              for _ in range(rng.randint(1, 12))]
    cells = []
    below = None
    for level in range(2, depth + 1):
        limit = min(frame_qp, frame_qp // 4 + level * frame_qp // 10)
        for _ in range(rng.randint(1, 3)):
            kids = [rng.choice(leaves) for _ in range(rng.randint(2, 7))]
            if below is not None:
                kids.append(below)
            cells.append(random_composite(layout, rng, kids, orients, limit, rng.randint(0, 1)))
        below = cells[-1]
    assert below.depth() == depth

    # Wide root arrays first, up to W rectangles a frame, then single placements up to each frame's target
    stripe_qp = frames * frame_qp
    limit = 3 * width
    counts = [0] * frames
    for _ in range(rng.randint(0, 3)):
        child, orient = rng.choice(cells), next(orients)
        width_placed, height_placed = oriented_size(child, orient)
        pitch_x = rng.randint(frame_qp // 2, 2 * frame_qp)
        start = rng.randint(-width_placed // 2, stripe_qp // 2)
        cols = rng.randint(2, max(2, (stripe_qp - start) // pitch_x))
        rows = rng.randint(1, 2) if 2 * height_placed < model.FRAME_HEIGHT else 1
        pitch_y = rng.randint(height_placed, model.FRAME_HEIGHT - height_placed) if rows > 1 else 0
        top = rng.randint(-height_placed // 4, model.FRAME_HEIGHT - height_placed - pitch_y)
        use = layout.root.place(child, orient, *offset_for(child, orient, start, top), cols, rows, pitch_x, pitch_y,
                                array=True)
        added = frame_counts(use, frames, width)
        if any(count + extra > width for count, extra in zip(counts, added)):
            layout.root.body.pop()
            continue
        counts = [count + extra for count, extra in zip(counts, added)]
    targets = [rng.randint(width + 1, 2 * width + 8) if rng.random() < 0.4 else rng.randint(width // 3, width)
               for _ in range(frames)]
    placeable = cells + [below] * 2

    for frame in range(frames):
        for _ in range(60):
            need = targets[frame] - counts[frame]
            fitting = [cell for cell in placeable if cell.flat_count() <= need]
            if need < 2 or not fitting:
                break
            cell, orient = rng.choice(fitting), next(orients)
            width_placed, height_placed = oriented_size(cell, orient)
            if frame + 1 < frames and rng.random() < 0.15:
                x = (frame + 1) * frame_qp - width_placed // 2
            else:
                x = frame * frame_qp + rng.randint(0, frame_qp - width_placed)
            y = rng.randint(-height_placed // 4, model.FRAME_HEIGHT - 3 * height_placed // 4)
            use = layout.root.place(cell, orient, *offset_for(cell, orient, x, y))
            added = frame_counts(use, frames, width)
            if any(count + extra > limit for count, extra in zip(counts, added)):
                layout.root.body.pop()
                continue
            counts = [count + extra for count, extra in zip(counts, added)]

    # The deepest cell is placed at least once, so that the walk reaches the stripe's depth
    if not any(use.child is below for use in layout.root.uses()):
        orient = next(orients)
        width_placed, height_placed = oriented_size(below, orient)
        layout.root.place(below, orient, *offset_for(below, orient, rng.randint(0, stripe_qp - width_placed),
                                                     rng.randint(0, model.FRAME_HEIGHT - height_placed)))
    assert layout.record_count() <= model.LIB_RECORDS
    return layout, len(leaves), len(cells)


def seeded_stripe(seed, width):
    """Conforming stripe of 16, 20 or 24 frames and depth 2 + seed % 7, drawn from its own seed."""
    rng = random.Random(seed)
    frames = 4 * rng.randint(4, 6)
    layout, leaves, cells = leafy_stripe(rng, frames, width, 2 + seed % 7)
    return layout, frames, leaves, cells


def case_conforming(width):
    rng = random.Random(8100)
    stripes = max(7, 272 // width)              # about 11,000 pixel beats at any W, every depth at least once
    depths = [2 + number % 7 for number in range(stripes)]
    rng.shuffle(depths)
    case = Case("conforming", "{} random conforming stripes of 16, 20 or 24 frames (seed 8100), each of a depth "
                "from 2 to 8, whose cells place 2 to 7 single-rectangle leaves and the cell of the level below. "
                "The leaves of a stripe come from a pool of 1 to 12, so that some cells repeat a leaf and "
                "others hold distinct ones. Up to three wide root arrays, and frames bound by rectangles "
                "mixed with frames bound by columns. Each stripe must read 100 on its own.".format(stripes))
    # Whole output pairs only, as a stripe's last pair-opening frame waits for the pair before it to stream out
    for depth in depths:
        frames = 4 * rng.randint(4, 6)
        layout, leaves, cells = leafy_stripe(rng, frames, width, depth)
        case.add(layout.records(), frames)
        case.summaries.append((frames, depth, leaves, cells, len(layout.root.uses()), layout.record_count()))
    return case


# SHALLOW STRIPES BELOW FULL RATE
# Kept as its records. Its heaviest frames walk cells that hold arrays of one cell, which holds a 4 x 4
# array of a leaf whose one RECT is empty. Depth 3, root last.
SHALLOW_RECORDS = (
    0x0010000000000000, 0x4000000995ca5176, 0x004000029280a6ab, 0x400000029298a6a8, 0x4000000292a8a6ab,
    0x400000029280a6a5, 0x400000029a88a2a9, 0x00400005aef181c4, 0x40000005d6f17fc3, 0x40000005bf0581c3,
    0x40000005af0581c3, 0x40000005d70d7bc4, 0x0050000058a42e3a, 0x4000000098e02c39, 0x4000000060b81c38,
    0xa000000016000067, 0xc00c00c000800080, 0x900000002800006e, 0x00400004a8f1666c, 0x40000004a9094c4e,
    0x98000001440000a8, 0x4000000518f16653, 0x400000053931506c, 0x0010000b81cee475, 0x4000000b81cee475,
    0x0020000556296da8, 0x400000057e316ba5, 0x40000005966d6da4, 0x0020000290d0e048, 0x90180000d20000e1,
    0xc008000002400000, 0x0060000ca9fb6894, 0xa8180002e80000e7, 0xc00c008000400140, 0x4000000cca174091,
    0xa02e00005a000205, 0xc000004000000040, 0x901800037c000174, 0x01e0000000000000, 0xb03800005fffff9e,
    0x903e00031e00018d, 0xc018008000000000, 0xb03e000379ffff44, 0x90240001ea000196, 0xa8380000c3fffff8,
    0xa00e00001c00041e, 0xb83e0002b6000398, 0xa00000027c00002c, 0xb8320005d80001cc, 0xa0320002ae00036d,
    0xc014000008c00580, 0x903e0007c4000152, 0x88380004f3ffffa2, 0xb00e000627fffcca, 0x983800046a000116,
    0xa838000491ffff9d, 0xc00800c004000000, 0x88380005d9ffff5e, 0x8032000417fffd11, 0xc004008005400000,
    0x882e0006e1fffda2, 0xb80e00099c0001ee, 0xa832000351ffff2e, 0x9038000774000155, 0xc00000000b400900,
    0xa838000651ffffd6, 0x980e0003600001f0, 0x90380008b0000143, 0xc0080140158000c0,
)


def below_frame_stripe(width, frames):
    """Depth 1: each frame places a leaf of 8 rectangles 13 times, 12 of them below the frame in y."""
    frame_qp = 4 * width
    layout = Layout()
    leaf = layout.cell()
    for k in range(8):
        leaf.rect(4 * k, 2 * k, 4 * k + 20, 2 * k + 40)
    for frame in range(frames):
        for i in range(12):
            put(layout.root, leaf, 0, frame * frame_qp + 2 + i, 200 + 4 * i)
        put(layout.root, leaf, 0, frame * frame_qp + 14, 30)
    return layout


def case_shallow(width):
    frames = 16
    case = Case("shallow", "Two conforming stripes of {} frames, of depth 3 and 1, whose frames meet far more "
                "records in their walk than they have cycles. The first is a fixed list of 69 records whose "
                "heaviest frames walk cells that hold arrays of one cell, which holds a 4 x 4 array of a leaf "
                "whose one RECT is empty. In the second, each frame places a leaf of 8 rectangles 13 times in "
                "order of the left edge, 12 of them inside the frame in x and below it in y, so that the walk "
                "meets 117 records for R_f = 8.".format(frames))
    for records in (list(SHALLOW_RECORDS), below_frame_stripe(width, frames).records()):
        broken = model.broken_rules(records, frames, width)
        if broken:
            raise AssertionError("shallow stripe breaks rules {}".format(broken))
        case.add(records, frames)
    return case


# STARVED-BROADCAST CASES
# Directed stripes for the starved-broadcast status. The status bench sends the stripes of each case
# back to back and knows what it must read from the case's name.

def fill_frame(layout_root, cells, frame, width, target, rng, y_range=None):
    """Cells placed inside one frame, left to right, until it holds about target rectangles."""
    frame_qp = 4 * width
    count = 0
    x = frame * frame_qp + 1
    while count < target:
        cell = rng.choice([cell for cell in cells if cell.flat_count() <= max(target - count, 1)] or cells)
        width_placed, height_placed = oriented_size(cell, 0)
        if x + width_placed > (frame + 1) * frame_qp:
            x = frame * frame_qp + 1
        low, high = y_range if y_range else (0, model.FRAME_HEIGHT - height_placed)
        put(layout_root, cell, 0, x, rng.randint(low, high))
        x += rng.randint(1, max(1, frame_qp // 4))
        count += cell.flat_count()
    return count


def case_starve_full(width):
    rng = random.Random(8400)
    frame_qp = 4 * width
    case = Case("starve_full", "Three stripes of flat cells, sent back to back, that the walker serves at full "
                "rate: 8 frames of 0 to about 2W rectangles with an empty frame among them, a stripe of one frame "
                "bound by its columns, and 5 frames under a root array, two of them topped up past W rectangles. "
                "STARVED and LATE must stay 0.")
    layout = Layout()
    cells = [layout.leaf(rng, 6, frame_qp // 3, 48) for _ in range(3)]
    targets = [width + 6, width // 3, 2 * width, 0, width + 10, width // 2, 3 * width // 2, width + 2]
    for frame, target in enumerate(targets):
        fill_frame(layout.root, cells, frame, width, target, rng)
    case.add(layout.records(), len(targets))

    layout = Layout()
    cells = [layout.leaf(rng, 6, frame_qp // 3, 48) for _ in range(2)]
    fill_frame(layout.root, cells, 0, width, 12, rng)
    case.add(layout.records(), 1)

    layout = Layout()
    tick = layout.leaf(rng, 4, frame_qp // 4, 30)
    cells = [layout.leaf(rng, 6, frame_qp // 3, 48) for _ in range(2)]
    put(layout.root, tick, 0, 2, 40, cols=10, pitch_x=frame_qp // 2)
    for frame in (1, 3):
        fill_frame(layout.root, cells, frame, width, width + 4, rng)
    case.add(layout.records(), 5)
    return case


def case_starve_bottom(width):
    rng = random.Random(8410)
    frame_qp = 4 * width
    layout = Layout()

    # Rectangles of the bottom cells all reach the cell's lower side, which lies below row 32
    bottoms = []
    for _ in range(3):
        cell = layout.cell()
        for _ in range(6):
            x0 = rng.randrange(0, frame_qp // 3 - 2)
            cell.rect(x0, rng.randint(0, 10), rng.randint(x0 + 1, frame_qp // 3), 24)
        bottoms.append(cell)
    inside = [layout.leaf(rng, 6, frame_qp // 3, 48) for _ in range(2)]
    targets = [width + 4, 2 * width, 3 * width // 2, width + 8, 2 * width - 2, width + 6]
    for frame, target in enumerate(targets):
        count = fill_frame(layout.root, bottoms, frame, width, target // 2, rng,
                           y_range=(model.FRAME_HEIGHT - 12, model.FRAME_HEIGHT - 12))
        fill_frame(layout.root, inside, frame, width, target - count, rng)

    # A bottom cell across the right edge of frames 1 and 3
    for frame in (1, 3):
        width_placed, _ = oriented_size(bottoms[0], 0)
        put(layout.root, bottoms[0], 0, (frame + 1) * frame_qp - width_placed // 2, model.FRAME_HEIGHT - 12)
    counts = [frame.rects for frame in model.run_stripe(layout.records(), len(targets), width).frames]
    case = Case("starve_bottom", "One stripe of 6 frames of {} to {} rectangles, about half of them clipped at the "
                "frame's bottom edge (their second beat carries no valid corner) and some at its right edge, at "
                "full rate. STARVED and LATE must stay 0.".format(min(counts), max(counts)))
    case.add(layout.records(), len(targets))
    return case


def case_starve_b2b(width):
    rng = random.Random(8420)
    frame_qp = 4 * width
    case = Case("starve_b2b", "Four stripes back to back. The first has 12 frames of one small rectangle, so the "
                "walker finishes it long before the broadcast and the next stripe waits in the clipper's queue. "
                "The second and fourth open with an empty frame, and the third with a frame of W + 8 "
                "rectangles. STARVED and LATE must stay 0.")
    layout = Layout()
    dot = layout.cell().rect(0, 0, 6, 5)
    for frame in range(12):
        put(layout.root, dot, 0, frame * frame_qp + 10 + 3 * frame, 20 + 7 * frame)
    case.add(layout.records(), 12)

    layout = Layout()
    cells = [layout.leaf(rng, 3, frame_qp // 3, 40) for _ in range(2)]
    for frame in (1, 2, 3):
        fill_frame(layout.root, cells, frame, width, 6, rng)
    case.add(layout.records(), 4)

    layout = Layout()
    cells = [layout.leaf(rng, 6, frame_qp // 3, 48) for _ in range(2)]
    fill_frame(layout.root, cells, 0, width, width + 8, rng)
    for frame in (1, 2):
        fill_frame(layout.root, cells, frame, width, 6, rng)
    case.add(layout.records(), 3)

    layout = Layout()
    put(layout.root, layout.leaf(rng, 2, frame_qp // 3, 40), 0, frame_qp + 5, 30)
    case.add(layout.records(), 2)
    return case


def chain_stripe(rng, width, frames, chains_per_frame=1):
    """Frames each of a flat lead cell and chains of eight single REFs of their own. The chains' cells
    are interleaved in the library, so that every level of a chain lies three groups or more from
    the next and its first read misses."""
    frame_qp = 4 * width
    count = frames * chains_per_frame
    layout = Layout()
    lead = layout.leaf(rng, 4, frame_qp // 4, 40)
    levels = [[layout.cell() for _ in range(count)] for _ in range(7)]
    leaves = [layout.leaf(rng, 20, frame_qp // 3, 60) for _ in range(count)]
    tops = []
    for chain in range(count):
        below = leaves[chain]
        for level in range(6, -1, -1):
            put(levels[level][chain], below, 0, 1, 1)
            below = levels[level][chain]
        tops.append(below)
    assert tops[0].depth() == 8

    for frame in range(frames):
        put(layout.root, lead, 0, frame * frame_qp + 1, rng.randint(0, 80))
        for index in range(chains_per_frame):
            put(layout.root, tops[frame * chains_per_frame + index], 0, frame * frame_qp + frame_qp // 4 + 4,
                rng.randint(0, 60))
    return layout


def case_starve_chain(width):
    rng = random.Random(8430)
    case = Case("starve_chain", "Two stripes of 6 frames. Each frame holds a flat cell of 4 rectangles and then a "
                "chain of eight single REFs of its own down to a leaf of 20 rectangles, two such chains a frame in "
                "the second stripe. The chains' cells lie three groups or more apart in the library, so the "
                "walker's first read at every level misses and the broadcast waits on it in a frame bound by its "
                "rectangles.")
    for chains in (1, 2):
        case.add(chain_stripe(rng, width, 6, chains).records(), 6)
    return case


def case_reset_stripe(width):
    frame_qp = 4 * width
    case = Case("reset_stripe", "One stripe of 3 frames and 6 records, a leaf of one rectangle placed once in "
                "each frame by the root, sent again after each configuration reset of a sweep. Whether it "
                "waits for ENABLE or is taken, it must put out its 3 frames with no flag.")
    layout = Layout()
    leaf = layout.cell().rect(0, 0, 22, 37)
    put(layout.root, leaf, 0, 5, 10)
    put(layout.root, leaf, 1, frame_qp + 20, 50)
    put(layout.root, leaf, 6, 2 * frame_qp + 30, 84)
    records = layout.records()
    assert len(records) == 6
    case.add(records, 3)
    return case


def level9_chain(array_inside):
    """Chain of eight cells, the last of which holds a REF with ARRAY set and no ARRAY record in its body."""
    layout = Layout()
    bottom = layout.cell(box=(0, 0, 3, 3))
    assert cell_address(layout, bottom) == 0
    bottom.rect(0, 0, 3, 3).record(model.encode_ref(0, 0, 0, 0, array=True))
    if array_inside:
        bottom.rect(0, 0, 1, 1)
    else:
        bottom.record(model.encode_array(2, 1, 4, 0))
    chain = bottom
    for _ in range(7):
        wrapper = layout.cell()
        wrapper.place(chain, 0, 0, 0)
        chain = wrapper
    assert chain.depth() == 8
    layout.root.place(chain, 0, 10, 10)
    records = layout.records()

    # The body of the level-8 cell ends at the REF, and its ARRAY record lies just after it
    if not array_inside:
        records[0] = (records[0] & ~(0x3FF << 52)) | 2 << 52
    return records


def case_level9(width):
    rng = random.Random(8500)
    case = Case("level9", "A chain of eight cells placed once, the first seven each holding one REF to the "
                "next. The level-8 cell holds a RECT, a REF with ARRAY set and a second RECT, so that the REF "
                "would make level 9 and is not followed by an ARRAY record (DEPTH and FORMAT, the second RECT "
                "drawn). Then the same chain with the level-8 cell's LENGTH cut to 2, so that its body ends at "
                "the REF and the ARRAY record lies just after it (DEPTH and FORMAT). Each is followed by a "
                "small good stripe, and every stripe has one frame.")
    for array_inside in (True, False):
        case.add(level9_chain(array_inside), 1, model.DEPTH | model.FORMAT)
        case.add(random_stripe(rng, 1, width, depth=3, placements=3, arrays=1).records(), 1)
    return case


def all_cases(width):
    cases = [case_workload(width), case_stripes(width), case_wrap(width), case_stale_totals(width),
             case_cursor(width), case_nonconforming(width), case_unsorted(width), case_throttled(width),
             case_errors(width), case_visits(width), case_format(width),
             case_pinned(width), case_reuse(width)]
    cases += [case_random(width, number) for number in range(4)]
    cases.append(case_conforming(width))
    cases.append(case_shallow(width))
    cases += [case_starve_full(width), case_starve_bottom(width), case_starve_b2b(width),
              case_starve_chain(width)]
    cases += [case_reset_stripe(width), case_level9(width)]
    return cases


# OUTPUT

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, folder, width):
    beats = []
    for records, _, _ in case.stripes:
        beats += [(index == len(records) - 1, record) for index, record in enumerate(records)]
    results = model.run_stream(beats, [frames for _, frames, _ in case.stripes], width)

    for number, ((records, frames, expected), result) in enumerate(zip(case.stripes, results)):
        if result.flags != expected:
            raise AssertionError("{} stripe {}: flags {} instead of {}".format(
                case.name, number, model.flag_names(result.flags), model.flag_names(expected)))
        if expected & model.SLOW and model.broken_rules(records, frames, width) != case.rules[number]:
            raise AssertionError("{} stripe {}: breaks rules {} instead of {}".format(
                case.name, number, model.broken_rules(records, frames, width), case.rules[number]))

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "stream.hex", ["{:017x}".format(int(last) << 64 | record) for last, record in beats])
    write_lines(folder / "stripes.hex", ["{:08x}".format(result.frames_value | result.flags << 16
                                                         | len(result.frames) << 20) for result in results])
    frames = [frame for result in results for frame in result.frames]
    write_lines(folder / "pixels.hex", ["{:020x}".format(beat) for frame in frames for beat in frame.beats])
    write_lines(folder / "rects.hex", ["{:08x}".format(frame.rects) for frame in frames])
    counts = (len(beats), len(results), len(frames))
    write_lines(folder / "counts.hex", ["{:08x}".format(count) for count in counts])
    return beats, results, frames


def readme(width, summaries):
    source = ", the ``FRAME_COLS`` of ``ras_pkg``" if width == model.frame_cols() else ""
    lines = [
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by ``tests/gen_cases.py`` from the reference model",
        "(``model/ras_model.py``) at ``W = {}``{}. Run".format(width, source),
        "``python3 tests/gen_cases.py`` from the repository root to write them again, and",
        "``python3 tests/gen_cases.py --check`` to compare them with a fresh run. With ``--width N --out",
        "DIR`` the generator writes the cases for another ``W`` into ``DIR``.",
        "",
        "Case files",
        "----------",
        "",
        "Every file is read with ``$readmemh``, one value a line.",
        "",
        "===============  ==========================================================================",
        "file             line",
        "===============  ==========================================================================",
        "``stream.hex``   one layout-stream beat: bit 64 ``layout_tlast``, bits 63:0 the record",
        "``stripes.hex``  one stripe: ``[11:0]`` the value written to ``STRIPE.FRAMES`` before the",
        "                 stripe, ``[19:16]`` the ``ERROR`` flags this stripe raises, ``[31:20]``",
        "                 the frames it puts out (0 when dropped)",
        "``pixels.hex``   one pixel beat (``pix_data``), all output frames in order, ``2W`` a frame",
        "``rects.hex``    ``R_f`` of each output frame, the rectangles broadcast for it",
        "``counts.hex``   stream beats, stripes and output frames",
        "===============  ==========================================================================",
        "",
        "Cases",
        "-----",
        "",
    ]
    name_width = max(len(name) for name, _, _ in summaries) + 4
    header = "{:<{w}}  {:>7}  {:>7}  {:>6}  {}".format("case", "beats", "stripes", "frames", "description",
                                                       w=name_width)
    rule = "{}  {}  {}  {}  {}".format("=" * name_width, "=" * 7, "=" * 7, "=" * 6, "=" * 60)
    lines += [rule, header, rule]
    for name, counts, description in summaries:
        words, row = description.split(), ""
        first = True
        for word in words:
            if len(row) + len(word) + 1 > 60:
                lines.append(table_row(name if first else "", counts if first else None, row, name_width))
                first, row = False, ""
            row = (row + " " + word).strip()
        lines.append(table_row(name if first else "", counts if first else None, row, name_width))
    lines += [rule, ""]
    return "\n".join(lines)


def table_row(name, counts, text, name_width):
    cells = ["", "", ""] if counts is None else [str(value) for value in counts]
    label = "``{}``".format(name) if name else ""
    return "{:<{w}}  {:>7}  {:>7}  {:>6}  {}".format(label, *cells, text, w=name_width)


def generate(target, width):
    summaries = []
    for case in all_cases(width):
        beats, results, frames = write_case(case, target / case.name, width)
        summaries.append((case.name, (len(beats), len(results), len(frames)), case.description))
        print("{:<14} {:5} beats {:3} stripes {:3} frames {:6} pixel beats  flags {}".format(
            case.name, len(beats), len(results), len(frames), len(frames) * 2 * width,
            " ".join("/".join(model.flag_names(result.flags)) for result in results)))
        if case.name == "throttled":
            print("throttled: {} to {} instances and {} to {} rectangles a frame".format(
                min(frame.instances for frame in frames), max(frame.instances for frame in frames),
                min(frame.rects for frame in frames), max(frame.rects for frame in frames)))
        if case.name == "workload":
            counts = [frame.rects for frame in frames]
            ideal = sum(max(2 * count, 2 * width) for count in counts)
            print("workload R_f: mean {:.1f}, min {}, max {}, {} of {} frames above W, "
                  "ideal cycles {}".format(
                sum(counts) / len(counts), min(counts), max(counts), sum(count > width for count in counts),
                len(counts), ideal))
        if case.name == "conforming":
            for number, ((frames, depth, leaves, cells, placements, records), result) in enumerate(
                    zip(case.summaries, results)):
                counts = [frame.rects for frame in result.frames]

                # One instance a walker cycle, so full rate needs I_f <= max(2 R_f, 2W) in every frame
                budgets = [max(2 * frame.rects, 2 * width) for frame in result.frames]
                worst = min(range(frames), key=lambda f: (budgets[f] - result.frames[f].instances, f))
                print("conforming stripe {:2}: {:2} frames, depth {}, {:2} leaves, {:2} cells, {:3} root "
                      "placements, {:4} records, R_f {:.1f} mean, {} above W, I_f {} against {} in frame {}{}".format(
                    number, frames, depth, leaves, cells, placements, records, sum(counts) / len(counts),
                    sum(count > width for count in counts), result.frames[worst].instances, budgets[worst], worst,
                    ", over" if result.frames[worst].instances > budgets[worst] else ""))
    (target / "README.rst").write_text(readme(width, summaries))


def case_files(folder):
    # Case folders hold .hex files; a folder without one holds the hand-written inputs of another check.
    return {path.relative_to(folder) for path in folder.rglob("*")
            if path.is_file() and (path.parent == folder or any(path.parent.glob("*.hex")))}


def compare(reference, fresh):
    differences = []
    names = sorted(case_files(reference) | case_files(fresh))
    for name in names:
        if not (reference / name).is_file() or not (fresh / name).is_file() or \
                not filecmp.cmp(reference / name, fresh / name, shallow=False):
            differences.append(str(name))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if tests/cases differs")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder to write (default tests/cases)")
    parser.add_argument("--width", type=int,
                        help="frame width W in pixel columns (default FRAME_COLS of ras_pkg); needs --out")
    args = parser.parse_args()
    width = model.frame_cols()
    if args.width is not None:
        if not 16 <= args.width <= 36:
            parser.error("W must lie between 16 and 36")
        if args.width != width and args.out.resolve() == CASES_DIR:
            parser.error("tests/cases holds the cases at FRAME_COLS = {}; give --out for W = {}".format(
                width, args.width))
        width = args.width

    if not args.check:
        generate(args.out, width)
        return 0

    if not args.out.is_dir():
        print("missing folder {}".format(args.out))
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), width)
        differences = compare(args.out, Path(scratch))
    for name in differences:
        print("differs: {}".format(name))
    print("check {}".format("failed" if differences else "passed"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
