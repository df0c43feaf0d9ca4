import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent

# RECORD TYPES
HEADER, RECT, REF, ARRAY = 0, 1, 2, 3

# ERROR FLAGS
OVERFLOW, DEPTH, FORMAT, SLOW = 1, 2, 4, 8
FLAG_NAMES = {OVERFLOW: "OVERFLOW", DEPTH: "DEPTH", FORMAT: "FORMAT", SLOW: "SLOW"}

# SIZES
LIB_RECORDS = 1024
MAX_LEVEL = 8
ACTIVE_ARRAYS = 16
FRAME_ROWS = 32
FRAME_HEIGHT = 4 * FRAME_ROWS
TILES = 4
BAND_ROWS = FRAME_ROWS // TILES
PIXEL_BITS = 5
COORD_BITS = 24


def frame_cols(package=REPO / "rtl" / "ras_pkg.sv"):
    match = re.search(r"localparam\s+int\s+FRAME_COLS\s*=\s*(\d+)\s*;", Path(package).read_text())
    if match is None:
        raise ValueError(f"FRAME_COLS not found in {package}")
    return int(match.group(1))


def flag_names(flags):
    return [name for bit, name in FLAG_NAMES.items() if flags & bit] or ["none"]


class UndefinedLayout(ValueError):
    pass


# FIELDS AND COORDINATES

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def wrap(value):
    # Works on ints and numpy arrays alike
    half = 1 << (COORD_BITS - 1)
    return (value + half) % (1 << COORD_BITS) - half


def unsigned(value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{value} does not fit {width} unsigned bits")
    return value


def signed(value, width):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


# RECORDS

@dataclass(frozen=True)
class Header:
    length: int
    box: tuple


@dataclass(frozen=True)
class Rect:
    box: tuple


@dataclass(frozen=True)
class Ref:
    orient: int
    child: int
    dx: int
    dy: int
    array: bool


@dataclass(frozen=True)
class Array:
    cols: int
    rows: int
    pitch_x: int
    pitch_y: int


def record_box(record):
    return (bits(record, 35, 27), bits(record, 26, 18), bits(record, 17, 9), bits(record, 8, 0))


def decode(record):
    kind = bits(record, 63, 62)
    if kind == HEADER:
        return Header(bits(record, 61, 52), record_box(record))
    if kind == RECT:
        return Rect(record_box(record))
    if kind == REF:
        return Ref(bits(record, 61, 59), bits(record, 58, 49),
                   wrap(bits(record, 48, 25)), wrap(bits(record, 24, 1)), bool(record & 1))
    return Array(bits(record, 61, 50) + 1, bits(record, 49, 38) + 1,
                 bits(record, 37, 22), bits(record, 21, 6))


def encode_box(box):
    x0, y0, x1, y1 = (unsigned(value, 9) for value in box)
    return x0 << 27 | y0 << 18 | x1 << 9 | y1


def encode_header(length, box):
    return HEADER << 62 | unsigned(length, 10) << 52 | encode_box(box)


def encode_rect(box):
    return RECT << 62 | encode_box(box)


def encode_ref(orient, child, dx, dy, array=False):
    return (REF << 62 | unsigned(orient, 3) << 59 | unsigned(child, 10) << 49
            | signed(dx, 24) << 25 | signed(dy, 24) << 1 | int(array))


def encode_array(cols, rows, pitch_x, pitch_y):
    return (ARRAY << 62 | unsigned(cols - 1, 12) << 50 | unsigned(rows - 1, 12) << 38
            | unsigned(pitch_x, 16) << 22 | unsigned(pitch_y, 16) << 6)


# ORIENTATION AND PLACEMENT

def orient_matrix(orient):
    """(a, b, c, d) with x' = a x + b y and y' = c x + d y."""
    mirror, turns = orient >> 2, orient & 3
    a, b, c, d = 1, 0, 0, (-1 if mirror else 1)
    for _ in range(turns):
        a, b, c, d = -c, -d, a, b
    return a, b, c, d


ORIENT_MATRICES = [orient_matrix(orient) for orient in range(8)]


def compose(outer, inner):
    a, b, c, d = ORIENT_MATRICES[outer]
    e, f, g, h = ORIENT_MATRICES[inner]
    return ORIENT_MATRICES.index((a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h))


@dataclass(frozen=True)
class Transform:
    orient: int
    dx: int
    dy: int

    def linear(self, x, y):
        a, b, c, d = ORIENT_MATRICES[self.orient]
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        lx, ly = self.linear(x, y)
        return wrap(lx + self.dx), wrap(ly + self.dy)

    def then(self, orient, dx, dy):
        """Transform of a placement (orient, dx, dy) made inside a cell placed by self."""
        lx, ly = self.linear(dx, dy)
        return Transform(compose(self.orient, orient), wrap(lx + self.dx), wrap(ly + self.dy))


IDENTITY = Transform(0, 0, 0)


# Each corner wraps on its own before the bounding box is taken, so a rectangle that
# straddles +2^23 becomes one that spans the whole signed range.
def map_box(transform, box):
    x0, y0, x1, y1 = box
    ax, ay = transform.point(x0, y0)
    bx, by = transform.point(x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# CELL BODIES

@dataclass(frozen=True)
class Placement:
    orient: int
    child: int
    dx: int
    dy: int
    cols: int
    rows: int
    pitch_x: int
    pitch_y: int
    is_array: bool
    child_box: tuple | None     # None when CHILD is not a HEADER


@dataclass(frozen=True)
class Skipped:
    reason: str


def parse_body(library, address):
    """Body of the cell at address as Rect, Placement and Skipped entries."""
    end = address + library[address].length
    if end >= len(library):
        raise UndefinedLayout(f"cell at {address} runs past the end of the stripe")
    entries = []
    index = address + 1
    while index <= end:
        item = library[index]
        index += 1
        if isinstance(item, Rect):
            entries.append(item)
        elif isinstance(item, Header):
            # Only a non-root body can hold one, as the root is the last HEADER; it is
            # skipped with FORMAT like a HEADER in the root's body
            entries.append(Skipped("HEADER in a body"))
        elif isinstance(item, Array):
            entries.append(Skipped("ARRAY without a REF"))
        else:
            array = Array(1, 1, 0, 0)
            if item.array:
                # A REF that announces an ARRAY record and has none is dropped, and the
                # record after it is read as the next entry
                if index > end or not isinstance(library[index], Array):
                    entries.append(Skipped("REF without its ARRAY"))
                    continue
                array = library[index]
                index += 1
            # Library addresses past the packet hold stale records
            if item.child >= len(library):
                raise UndefinedLayout(f"REF at {index - 1} points past the end of the stripe")
            child = library[item.child]
            entries.append(Placement(item.orient, item.child, item.dx, item.dy,
                                     array.cols, array.rows, array.pitch_x, array.pitch_y,
                                     item.array, child.box if isinstance(child, Header) else None))
    return entries


def element_extents_x(transform, placement):
    """Placed x extents of a placement's elements along the array index that moves them in x.

    Returns (axis, lefts, rights): axis 0 when the column index moves the elements in x,
    1 when the row index does, and numpy arrays indexed by that index.
    """
    a, b, _, _ = ORIENT_MATRICES[transform.orient]
    if a:
        axis, count, base, step = 0, placement.cols, transform.dx + a * placement.dx, a * placement.pitch_x
    else:
        axis, count, base, step = 1, placement.rows, transform.dx + b * placement.dy, b * placement.pitch_y
    offsets = base + step * np.arange(count, dtype=np.int64)

    # Child box corners as seen from the element's offset
    element = Transform(compose(transform.orient, placement.orient), 0, 0)
    x0, y0, x1, y1 = placement.child_box
    corner_a = element.linear(x0, y0)[0]
    corner_b = element.linear(x1, y1)[0]
    placed_a = wrap(offsets + corner_a)
    placed_b = wrap(offsets + corner_b)
    return axis, np.minimum(placed_a, placed_b), np.maximum(placed_a, placed_b)


def element_transform(transform, placement, col, row):
    return transform.then(placement.orient,
                          placement.dx + col * placement.pitch_x,
                          placement.dy + row * placement.pitch_y)


# RASTERIZER

# Frame-relative x is taken exactly from the signed placed x, with no second wrap.
def clip(box, frame, width):
    left = 4 * width * frame
    x0 = max(box[0] - left, 0)
    x1 = min(box[2] - left, 4 * width)
    y0 = max(box[1], 0)
    y1 = min(box[3], FRAME_HEIGHT)
    if x0 < x1 and y0 < y1:
        return x0, y0, x1, y1
    return None


def corner_weights(fx, fy):
    """(column step, row step, weight) of a corner at fraction (fx, fy) of its pixel."""
    return ((0, 0, (4 - fx) * (4 - fy)),
            (1, 0, fx * (4 - fy)),
            (0, 1, (4 - fx) * fy),
            (1, 1, fx * fy))


def rasterize(rects, width):
    """Coverage (FRAME_ROWS x width, 0 to 16) of frame-relative clipped rectangles."""
    deltas = np.zeros((FRAME_ROWS, width), dtype=np.int64)
    for x0, y0, x1, y1 in rects:
        for x, y, sign in ((x0, y0, 1), (x1, y0, -1), (x0, y1, -1), (x1, y1, 1)):
            if x == 4 * width or y == FRAME_HEIGHT:
                continue
            column, fx = divmod(x, 4)
            row, fy = divmod(y, 4)
            for column_step, row_step, weight in corner_weights(fx, fy):
                if column + column_step < width and row + row_step < FRAME_ROWS:
                    deltas[row + row_step, column + column_step] += sign * weight
    coverage = deltas.cumsum(axis=0).cumsum(axis=1) % 256
    return np.minimum(coverage, 16)


def pixel_beats(pixels):
    beats = []
    for column in range(pixels.shape[1]):
        for half in range(2):
            beat = 0
            for tile in range(TILES):
                for i in range(4):
                    row = BAND_ROWS * tile + 4 * half + i
                    beat |= int(pixels[row, column]) << (4 * PIXEL_BITS * tile + PIXEL_BITS * i)
            beats.append(beat)
    return beats


# STRIPE

@dataclass
class Frame:
    pixels: np.ndarray      # FRAME_ROWS x width, row-major
    beats: list
    rects: int              # R_f, non-empty clipped rectangles broadcast
    instances: int          # cell instances the walk expanded


@dataclass
class StripeResult:
    frames_value: int
    flags: int
    frames: list


class Stripe:
    def __init__(self, records, width):
        self.width = width
        self.library = [decode(record) for record in records]
        headers = [address for address, item in enumerate(self.library) if isinstance(item, Header)]
        self.root = headers[-1] if headers else None
        self.bodies = {}
        self.root_extents = {}

    # Records after the root's body belong to no cell and are ignored
    def malformed(self):
        return self.root is None or self.root + self.library[self.root].length >= len(self.library)

    def body(self, address):
        if address not in self.bodies:
            self.bodies[address] = parse_body(self.library, address)
        return self.bodies[address]

    # The root's body is checked in full once a stripe, while records inside cells raise
    # their flags only when a frame's walk meets them. The root's own box is never used,
    # as 9 bits can't hold a stripe.
    def root_placements(self):
        placements, flags = [], 0
        for entry in self.body(self.root):
            if isinstance(entry, Placement) and entry.child_box is not None:
                placements.append(entry)
            else:
                flags |= FORMAT
        return placements, flags

    def broken_rules(self, frames, placements):
        """Numbers of the stripe rules that the stripe breaks."""
        frame_qp = 4 * self.width
        broken = []

        # Rule 1, every HEADER but the root's, used or not
        for address, item in enumerate(self.library):
            if isinstance(item, Header) and address != self.root:
                x0, y0, x1, y1 = item.box
                if x1 - x0 > frame_qp or y1 - y0 > frame_qp:
                    broken.append(1)
                    break

        # Rule 2, all root placements including those past the last frame
        extents = []
        for placement in placements:
            _, lefts, rights = element_extents_x(IDENTITY, placement)
            extents.append((int(lefts.min()), int(rights.max()), placement.is_array))
        left_edges = [left for left, _, _ in extents]
        if left_edges != sorted(left_edges):
            broken.append(2)

        # Rule 3, right edges of frames 0 to F-1, the stripe's end included
        edges = frame_qp * np.arange(1, frames + 1, dtype=np.int64)
        live = np.zeros(frames, dtype=np.int64)
        for left, right, is_array in extents:
            if is_array:
                live += (left < edges) & (edges < right)
        if (live > ACTIVE_ARRAYS).any():
            broken.append(3)
        return broken

    def walk(self, frame, placements):
        """Rectangles that the walk of one frame places, with instance count and flags."""
        frame_left = 4 * self.width * frame
        frame_right = frame_left + 4 * self.width
        result = {"rects": [], "instances": 0, "flags": 0}

        def elements(transform, placement, cull, extents=None):
            if not cull:
                yield element_transform(transform, placement, 0, 0)
                return
            axis, lefts, rights = extents or element_extents_x(transform, placement)
            for index in np.nonzero((lefts < frame_right) & (rights > frame_left))[0]:
                index = int(index)
                if axis == 0:
                    for row in range(placement.rows):
                        yield element_transform(transform, placement, index, row)
                else:
                    for col in range(placement.cols):
                        yield element_transform(transform, placement, col, index)

        def expand(address, transform, level):
            result["instances"] += 1
            for entry in self.body(address):
                if isinstance(entry, Rect):
                    x0, y0, x1, y1 = entry.box
                    if x0 < x1 and y0 < y1:
                        result["rects"].append(map_box(transform, entry.box))
                elif isinstance(entry, Skipped):
                    result["flags"] |= FORMAT
                    if level == MAX_LEVEL and entry.reason == "REF without its ARRAY":
                        # Still a REF at level 9
                        result["flags"] |= DEPTH
                elif level == MAX_LEVEL:
                    # DEPTH wins over a bad CHILD, which is never read
                    result["flags"] |= DEPTH
                elif entry.child_box is None:
                    result["flags"] |= FORMAT
                else:
                    # Inside a cell only array elements are culled, and only in x
                    for element in elements(transform, entry, cull=entry.is_array):
                        expand(entry.child, element, level + 1)

        for placement in placements:
            if placement not in self.root_extents:
                self.root_extents[placement] = element_extents_x(IDENTITY, placement)
            for element in elements(IDENTITY, placement, True, self.root_extents[placement]):
                expand(placement.child, element, 1)
        return result


def run_stripe(records, frames, width=None):
    width = width or frame_cols()

    # An overflowing packet is never parsed, so it flags OVERFLOW alone
    if len(records) > LIB_RECORDS:
        return StripeResult(frames, OVERFLOW, [])
    stripe = Stripe(records, width)
    if frames == 0 or stripe.malformed():
        return StripeResult(frames, FORMAT, [])

    placements, flags = stripe.root_placements()
    if stripe.broken_rules(frames, placements):
        flags |= SLOW

    output = []
    for frame in range(frames):
        walk = stripe.walk(frame, placements)
        flags |= walk["flags"]
        clipped = [box for box in (clip(placed, frame, width) for placed in walk["rects"]) if box]
        pixels = rasterize(clipped, width)
        output.append(Frame(pixels, pixel_beats(pixels), len(clipped), walk["instances"]))
    return StripeResult(frames, flags, output)


def broken_rules(records, frames, width=None):
    """Stripe rules that a well formed stripe breaks."""
    stripe = Stripe(records, width or frame_cols())
    if stripe.malformed():
        raise ValueError("malformed stripe")
    placements, _ = stripe.root_placements()
    return stripe.broken_rules(frames, placements)


def split_packets(beats):
    packets, current = [], []
    for last, record in beats:
        current.append(record)
        if last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends without layout_tlast")
    return packets


def run_stream(beats, frames_values, width=None):
    """Model a layout stream: beats of (tlast, record), one FRAMES value a stripe."""
    packets = split_packets(beats)
    if len(packets) != len(frames_values):
        raise ValueError(f"{len(packets)} stripes in the stream, {len(frames_values)} FRAMES values")
    return [run_stripe(packet, frames, width) for packet, frames in zip(packets, frames_values)]
