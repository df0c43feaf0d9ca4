import hashlib
import json
import os
import re
import sys

import klayout.db as db

# SETTINGS
# klayout -rd NAME=VALUE puts each setting among the globals; under
# $PYTHON_EXE the same NAME=VALUE words follow the script.
arguments = dict(word.split("=", 1) for word in sys.argv[1:] if "=" in word)


def setting(name):
    value = globals().get(name, arguments.get(name))
    if not value:
        print(f"FAIL settings: {name} is not given")
        sys.exit(2)
    return value


top_gds = setting("top_gds")
tile_gds = setting("tile_gds")
top_def = setting("top_def")
lvs = setting("lvs")
if lvs not in ("on", "skip"):
    print(f"FAIL settings: lvs is '{lvs}', not on or skip")
    sys.exit(2)
signoff_run = setting("signoff_run") if lvs == "on" else None

# DEF orientations as GDS takes them: quarter turns, after a mirror at the x axis
DEF_ORIENTS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
               "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
ORIENT_NAMES = {(0, False): "R0", (1, False): "R90", (2, False): "R180", (3, False): "R270",
                (0, True): "MX", (1, True): "MXR90", (2, True): "MY", (3, True): "MYR90"}
CORNERS = {"R0": "north-west", "MY": "north-east", "MX": "south-west", "R180": "south-east"}
PLACEMENTS = 4

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def give_up(detail):
    print(f"FAIL read: {detail}")
    sys.exit(1)


def orient_text(key):
    angle, mirror = key
    return f"{ORIENT_NAMES[key]} (GDS angle {90 * angle}{', reflected' if mirror else ''})"


def read_gds(path):
    if not os.path.isfile(path):
        give_up(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"{path}: {error}")
    return layout


def read_def(path, macro):
    if not os.path.isfile(path):
        give_up(f"{path} is missing")
    design = units = die = None
    instances = []
    statement = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not in_components:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if len(statement) > 2 and statement[0] == "-" and statement[2] == macro:
                    instances.append(statement)
                statement = []
    if design is None or units is None or die is None or not in_components:
        give_up(f"{path} has no DESIGN, UNITS, DIEAREA or COMPONENTS")
    placed = []
    for words in instances:
        status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        try:
            placed.append((words[1], int(words[status + 2]), int(words[status + 3]), words[status + 5]))
        except (TypeError, IndexError, ValueError):
            give_up(f"{path}: the placement of {words[1]} can't be read: {' '.join(words)}")
        if placed[-1][3] not in DEF_ORIENTS:
            give_up(f"{path}: {words[1]} has the orientation {placed[-1][3]}")
    return design, units, die, placed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# LAYOUT COMPARISON
# Shapes are compared one for one, boxes and paths as polygons, texts by
# string, place and orientation. The hierarchical comparison also reports
# layers that only the top uses and kit cells that the merge renamed or
# nested otherwise, so it passes only where its events explain all it
# reports; any other difference is settled on flattened copies.
DIFF_FLAGS = (db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoProperties
              | db.LayoutDiff.NoTextDetails | db.LayoutDiff.NoLayerNames)
QUIET_EVENTS = {"on_begin_cell", "on_end_cell", "on_begin_layer", "on_end_layer", "on_layer_name_differs"}


def has_shapes(cell, layer):
    return layer is not None and layer >= 0 and not cell.begin_shapes_rec(layer).at_end()


def compare(cell_a, cell_b):
    differences = set()
    harmless = set()
    layer = ["-"]

    # KLayout drops an exception raised in an event, so each is caught here
    # and counts as a difference.
    def event(name, values):
        try:
            if name == "on_begin_layer":
                layer[0] = values[0].to_s()
            elif name == "on_cell_name_differs":
                harmless.add(name)
            elif name in ("on_cell_in_a_only", "on_cell_in_b_only") and values[0].cell_index() == \
                    (cell_a if name == "on_cell_in_a_only" else cell_b).cell_index():
                harmless.add(name)
            elif name in ("on_layer_in_a_only", "on_layer_in_b_only"):
                cell = cell_a if name == "on_layer_in_a_only" else cell_b
                if has_shapes(cell, cell.layout().find_layer(values[0])):
                    differences.add(f"{values[0].to_s()} in one only")
                else:
                    harmless.add(name)
            elif name.startswith("on_begin_") and name.endswith("_differences"):
                differences.add(f"{layer[0]} {name[len('on_begin_'):-len('_differences')].replace('_', ' ')}s")
            elif name not in QUIET_EVENTS and not name.startswith("on_end_"):
                differences.add(name[len("on_"):].replace("_", " "))
        except Exception as error:
            differences.add(f"{name} could not be read ({error})")

    # KLayout passes an event as many values as the handler takes, and none
    # to a handler of *values.
    def handler(name):
        return lambda: event(name, ())

    diff = db.LayoutDiff()
    for name in dir(diff):
        if name.startswith("on_"):
            setattr(diff, name, handler(name))
    diff.on_begin_layer = lambda info, index_a, index_b: event("on_begin_layer", (info,))
    diff.on_layer_in_a_only = lambda info: event("on_layer_in_a_only", (info,))
    diff.on_layer_in_b_only = lambda info: event("on_layer_in_b_only", (info,))
    diff.on_cell_in_a_only = lambda cell: event("on_cell_in_a_only", (cell,))
    diff.on_cell_in_b_only = lambda cell: event("on_cell_in_b_only", (cell,))
    same = diff.compare(cell_a, cell_b, DIFF_FLAGS)
    return same, differences, harmless


def flat_copy(cell):
    source = cell.layout()
    layout = db.Layout()
    layout.dbu = source.dbu
    flat = layout.create_cell("flat")
    for index in source.layer_indexes():
        if has_shapes(cell, index):
            flat.shapes(layout.layer(source.get_info(index))).insert(cell.begin_shapes_rec(index))
    return layout, flat


flat_copies = {}


def same_content(cell_a, key_a, cell_b, key_b):
    same, differences, harmless = compare(cell_a, cell_b)
    if same or (not differences and harmless):
        return True, ""
    for cell, key in ((cell_a, key_a), (cell_b, key_b)):
        if key not in flat_copies:
            flat_copies[key] = flat_copy(cell)
    (layout_a, flat_a), (layout_b, flat_b) = flat_copies[key_a], flat_copies[key_b]
    same, differences, _ = compare(flat_a, flat_b)
    if same:
        return True, ""
    places = []
    for index in layout_a.layer_indexes():
        name = layout_a.get_info(index).to_s()
        other = layout_b.find_layer(layout_a.get_info(index))
        if other is None or other < 0 or not any(text.startswith(name + " ") for text in differences):
            continue
        changed = db.Region(flat_a.shapes(index)) ^ db.Region(flat_b.shapes(other))
        if not changed.is_empty():
            places.append(f"{name} over {changed.area() * dbu * dbu:.4f} um2 within {changed.bbox().to_dtype(dbu)}")
    return False, "; ".join(sorted(differences) + places) or "LayoutDiff names no difference"


# READ
top_layout = read_gds(top_gds)
tile_layout = read_gds(tile_gds)
tile_tops = tile_layout.top_cells()
if len(tile_tops) != 1:
    give_up(f"{tile_gds} has {len(tile_tops)} top structures, not one")
tile_name = tile_tops[0].name
tile_own = tile_tops[0]
design, def_units, die, def_tiles = read_def(top_def, tile_name)
if abs(top_layout.dbu - tile_layout.dbu) > 1e-12:
    give_up(f"database units differ: {top_layout.dbu} um in {top_gds}, {tile_layout.dbu} um in {tile_gds}")
dbu = top_layout.dbu


def from_def(value):
    return round(value / def_units / dbu)


# TOP STRUCTURE
top_names = [cell.name for cell in top_layout.top_cells()]
if not top_names:
    give_up(f"{top_gds} holds no structure")
check("top_cell", top_names == [design],
      f"{top_gds} has the top structure{'s' if len(top_names) != 1 else ''} {', '.join(top_names)} "
      f"(the DEF's design is {design})")
top = top_layout.cell(design) if top_layout.has_cell(design) else top_layout.top_cells()[0]

# ONE TILE STRUCTURE
# The reader refuses a second structure of one name, so a copy can only be
# found by its content. It has the tile's bounding box.
tile = top_layout.cell(tile_name) if top_layout.has_cell(tile_name) else None
if tile is None:
    check("tile_structure", False, f"{top_gds} has no structure named {tile_name}")
else:
    copies = []
    for cell in top_layout.each_cell():
        if cell.cell_index() in (tile.cell_index(), top.cell_index()) or cell.bbox() != tile.bbox():
            continue
        equal, _ = same_content(cell, ("top", cell.cell_index()), tile, ("top", tile.cell_index()))
        if equal:
            copies.append(cell.name)
    check("tile_structure", not copies,
          f"{', '.join(copies)} has the same content as {tile_name}" if copies
          else f"one structure {tile_name}, {len(list(tile.each_child_cell()))} child structures; no other structure has its content")

# REFERENCES
references = []
stray = []
if tile is not None:
    for parent_index in tile.each_parent_cell():
        parent = top_layout.cell(parent_index)
        for instance in parent.each_inst():
            if instance.cell_index != tile.cell_index():
                continue
            if parent_index != top.cell_index():
                stray.append((instance.size(), f"{instance.size()} in {parent.name}"))
            elif instance.is_regular_array():
                stray.append((instance.size(), f"an array of {instance.size()} in {parent.name}"))
            elif instance.is_complex():
                stray.append((1, f"one at {instance.cplx_trans} in {parent.name}"))
            else:
                references.append(instance.trans)
    count = len(references) + sum(size for size, _ in stray)
    check("tile_references", count == PLACEMENTS and not stray,
          f"{tile_name} is placed {count} times, all from {top.name} in single references"
          + (f", but for {', '.join(text for _, text in stray)}" if stray else "")
          + f" (must be {PLACEMENTS})")
else:
    check("tile_references", False, f"no structure {tile_name} to count")

# PLACEMENTS
# A DEF placement is the lower left corner of the oriented outline, a GDS
# reference the place of the structure's origin.
outline = tile_own.bbox()
die_center_x = from_def((die[0] + die[2]) / 2)
die_center_y = from_def((die[1] + die[3]) / 2)
problems = []
matched = []
expected_places = []
for name, x, y, orient in def_tiles:
    key = DEF_ORIENTS[orient]
    rotation = db.Trans(key[0], key[1], 0, 0)
    moved = outline.transformed(rotation)
    expected = db.Trans(key[0], key[1], from_def(x) - moved.left, from_def(y) - moved.bottom)
    expected_places.append(expected)
    box = outline.transformed(expected)
    corner = ("north" if box.center().y > die_center_y else "south") + "-" + \
             ("west" if box.center().x < die_center_x else "east")
    wanted = CORNERS.get(ORIENT_NAMES[key])
    if wanted != corner:
        problems.append(f"{name} is {ORIENT_NAMES[key]} in the {corner} corner of the DEF, "
                        f"where the floorplan has {next(o for o, c in CORNERS.items() if c == corner)}")
    hits = [trans for trans in references if trans == expected]
    if len(hits) != 1:
        stand_ins = []
        for instance in top.each_inst():
            if (tile is None or instance.cell_index != tile.cell_index()) and not instance.is_complex() \
                    and instance.trans == expected and instance.cell.bbox() == outline:
                stand_ins.append(instance.cell.name)
        problems.append(f"{name} ({orient_text(key)}) has {len(hits)} references of {tile_name} at its place "
                        f"{expected.disp.x * dbu:.3f}, {expected.disp.y * dbu:.3f}"
                        + (f", and one of {', '.join(stand_ins)}" if stand_ins else ""))
    else:
        matched.append(f"{name} {ORIENT_NAMES[key]} {corner}")
for trans in references:
    if trans not in expected_places:
        problems.append(f"a reference {orient_text((trans.angle, trans.is_mirror()))} at "
                        f"{trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f} is no tile of the DEF")
orients = sorted(ORIENT_NAMES[DEF_ORIENTS[orient]] for _, _, _, orient in def_tiles)
if orients != sorted(CORNERS):
    problems.append(f"the DEF places {len(def_tiles)} tiles as {', '.join(orients) or 'none'}, "
                    f"not once each {', '.join(CORNERS)}")
check("tile_placements", not problems,
      "; ".join(problems) if problems else ", ".join(matched) + f" (as in {top_def})")

# TILE CONTENT
# The structure in the top, with all below it, against the top structure
# of the GDS that passed the tile's own sign-off.
if tile is not None:
    equal, differences = same_content(tile, ("top", tile.cell_index()), tile_own, ("tile", tile_own.cell_index()))
    check("tile_content", equal,
          f"{tile_name} in {top_gds} differs from {tile_gds}: {differences}" if not equal
          else f"{tile_name} in {top_gds} has the shapes of {tile_gds} on every layer")
else:
    check("tile_content", False, f"no structure {tile_name} to compare")

# SIGN-OFF LVS OF THE BLOCK
# Sign-off's top run takes the tile as a block whose own run passed on the
# same GDS; its report lists the digest of every file it read.
if lvs == "skip":
    print("SKIP lvs_block: no whole sign-off run in this job")
else:
    report_path = os.path.join(signoff_run, "report.json")
    if not os.path.isfile(report_path):
        check("lvs_block", False, f"no sign-off LVS report ({report_path})")
    else:
        try:
            with open(report_path) as stream:
                report = json.load(stream)
            result = report["checks"].get("lvs")
            inputs = dict(report["inputs"])
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            result = inputs = None
            check("lvs_block", False, f"{report_path} can't be read: {error}")
        if result is not None:
            items = [item for item in result.get("items", []) if item.get("name", "").split("/")[-1] == tile_name]
            notes = [note for note in result.get("notes", []) if re.search(rf"\b{re.escape(tile_name)} \(passed in ", note)]
            problems = [f"{item['name']} is {item.get('status')}: {item.get('text')}"
                        for item in items if item.get("status") != "pass"]
            if report.get("top") != design:
                problems.append(f"the report judges {report.get('top')}, not {design}")
            if not any(item["name"] == f"inside/{tile_name}" for item in items) and not notes:
                problems.append(f"no item or note says how the inside of {tile_name} was taken")
            named = []
            for path in (top_gds, tile_gds):
                digest = sha256(path)
                names = [name for name, value in inputs.items() if value == digest]
                if names:
                    named.append(f"{names[0]} {digest[:12]}")
                else:
                    problems.append(f"its inputs hold no file with the digest of {path} ({digest[:12]})")
            taken = [f"{item['name']} {item['status']}" for item in items] + notes
            check("lvs_block", not problems,
                  f"{report_path}: " + ("; ".join(problems) if problems else
                                        f"{'; '.join(taken)}; on {', '.join(named)} (sign-off's lvs check as a whole: {result.get('status')})"))
        elif inputs is not None:
            check("lvs_block", False, f"{report_path} holds no lvs result (not run: {', '.join(report.get('not_run', []))})")

sys.exit(1 if failures else 0)
