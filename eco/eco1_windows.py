"""Lists the DRC windows that hold the ECO's cells and rerouted nets, and which
sign-off runs checked each.

usage: eco1_windows.py BASE_DEF ECO_DEF CELL_LEF [DRC_DIR ...]

The sign-off cuts the die into 39 x 10 windows and runs the deck on a drawn
sample of them. Each drawn window is found from the clipped GDS that the run
leaves in its drc folder.
"""
import glob
import os
import re
import sys

import klayout.db as kdb

COLUMNS = 39
ROWS = 10


def fail(message):
    print(f"ECO WINDOWS FAIL: {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail(f"{path} has no DIEAREA")
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM)\s+\( (-?\d+) (-?\d+) \)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = entry
    return units, [int(value) for value in die.groups()], components, nets


def read_sizes(path):
    sizes = {}
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def segments(entry, units):
    """Bounding boxes in um of the wires of one DEF net."""
    boxes = []
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is None:
                boxes.append((point[0], point[1], point[0], point[1]))
            else:
                boxes.append((min(previous[0], point[0]), min(previous[1], point[1]),
                              max(previous[0], point[0]), max(previous[1], point[1])))
            previous = point
    return [tuple(value / units for value in box) for box in boxes]


def tiles(box, width, height):
    x0, y0, x1, y1 = box
    step_x = width / COLUMNS
    step_y = height / ROWS
    found = set()
    for column in range(max(0, int(x0 // step_x)), min(COLUMNS - 1, int(x1 // step_x)) + 1):
        for row in range(max(0, int(y0 // step_y)), min(ROWS - 1, int(y1 // step_y)) + 1):
            found.add((column, row))
    return found


def drawn_windows(folder, width, height):
    """The window of each clipped GDS.

    A clipped GDS holds every shape that touches its window and a margin, so
    shapes of the neighbouring windows lie in thin strips along its edges. The
    window is the one over which the small shapes spread the farthest.
    """
    found = {}
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        fail(f"no window GDS in {folder}")
    step_x = width / COLUMNS
    step_y = height / ROWS
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        spans = {}
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if box.width() * layout.dbu < 2 and box.height() * layout.dbu < 2:
                    x = box.center().x * layout.dbu
                    y = box.center().y * layout.dbu
                    tile = (int(x // step_x), int(y // step_y))
                    span = spans.setdefault(tile, [x, y, x, y])
                    span[0] = min(span[0], x)
                    span[1] = min(span[1], y)
                    span[2] = max(span[2], x)
                    span[3] = max(span[3], y)
                shapes.next()
        if not spans:
            fail(f"{path} holds no small shape to place it by")
        tile = max(spans, key=lambda key: (spans[key][2] - spans[key][0]) * (spans[key][3] - spans[key][1]))
        if tile in found:
            fail(f"{path} and {found[tile]} both lie in window column {tile[0]} row {tile[1]}")
        found[tile] = os.path.basename(path)
    return found


def main():
    if len(sys.argv) < 4:
        fail("usage: eco1_windows.py BASE_DEF ECO_DEF CELL_LEF [DRC_DIR ...]")
    base_units, _, base_components, base_nets = read_def(sys.argv[1])
    units, die, components, nets = read_def(sys.argv[2])
    if units != base_units:
        fail("the two DEF files differ in units")
    sizes = {}
    for lef in sys.argv[3].split(","):
        sizes.update(read_sizes(lef))
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    where = {}

    def note(found, text):
        for tile in found:
            where.setdefault(tile, []).append(text)

    added = sorted(name for name in components if name not in base_components)
    moved = sorted(name for name in components if name in base_components and components[name] != base_components[name])
    removed = sorted(name for name in base_components if name not in components)
    for name in added:
        master, x, y, _ = components[name]
        if master not in sizes:
            fail(f"no size for {master}")
        size = sizes[master]
        note(tiles((x / units, y / units, x / units + size[0], y / units + size[1]), width, height), f"cell {name}")
    rerouted = sorted(name for name in nets if nets[name] != base_nets.get(name))
    for name in rerouted:
        found = set()
        for box in segments(nets[name], units):
            found |= tiles(box, width, height)
        note(found, f"net {name}")

    print(f"windows: {len(added)} cells added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(rerouted)} nets rerouted")
    for name in removed:
        print(f"windows: removed {name} ({base_components[name][0]})")

    draws = []
    for folder in sys.argv[4:]:
        draws.append((folder, drawn_windows(folder, width, height)))
    unchecked = 0
    for tile in sorted(where, key=lambda tile: (tile[1], tile[0])):
        column, row = tile
        box = (column * width / COLUMNS, row * height / ROWS, (column + 1) * width / COLUMNS, (row + 1) * height / ROWS)
        cells = sum(item.startswith("cell") for item in where[tile])
        wires = sum(item.startswith("net") for item in where[tile])
        checked = [f"{os.path.basename(os.path.dirname(os.path.normpath(folder)))} {drawn[tile]}"
                   for folder, drawn in draws if tile in drawn]
        if not checked:
            unchecked += 1
        print(f"window column {column:2d} row {row}: ({box[0]:.2f} {box[1]:.2f}) to ({box[2]:.2f} {box[3]:.2f}) um, "
              f"{cells} new cells, {wires} rerouted nets; "
              + (f"checked in {', '.join(checked)}" if checked else "not checked"))
    print(f"windows: {len(where)} hold the ECO, {len(where) - unchecked} checked, {unchecked} not checked")
    return 1 if unchecked and draws else 0


if __name__ == "__main__":
    sys.exit(main())
