#!/usr/bin/env python3
# Supply feed points of cdm at the bump pitch, written as the sign-off [power] table
import argparse
import json
import math
import os
import pathlib
import subprocess
import sys
import tempfile

NETS = ("VDD", "VSS")
LAYER = "M9"
PITCH_UM = 43.2
PAD_UM = 20.0


class FeedError(Exception):
    pass


# layout reading, inside openroad -python

def dump_layout(layout_path, lef_paths, layer, nets, json_path):
    import odb

    db = odb.dbDatabase.create()
    if layout_path.endswith(".odb"):
        odb.read_db(db, layout_path)
    else:
        for lef in lef_paths:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), layout_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no block in {layout_path}")
    block = chip.getBlock()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    wires = {}
    for name in nets:
        net = block.findNet(name)
        shapes = []
        if net is not None:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia() and wire.getTechLayer().getName() == layer:
                        shapes.append(box(wire))
        wires[name] = shapes
    geometry = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "wires": wires,
    }
    with open(json_path, "w") as handle:
        json.dump(geometry, handle)


def platform_lefs():
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    tech = sorted(folder.glob("asap7_tech_*.lef"))
    cells = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    macros = sorted(folder.glob("fakeram*.lef"))
    return [str(path) for path in tech + cells + macros]


def read_layout(layout_path, lef_paths, layer, nets):
    if not os.path.isfile(layout_path):
        raise FeedError(f"no such layout: {layout_path}")
    openroad = os.environ.get("OPENROAD", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "geometry.json")
        command = [openroad, "-python", "-exit", "-no_splash", "-threads", "1",
                   os.path.abspath(__file__), "--dump", json_path, "--layer", layer,
                   "--nets", *nets]
        for lef in lef_paths:
            command += ["--lef", lef]
        command.append(os.path.abspath(layout_path))
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            raise FeedError(f"openroad could not run: {error}")
        if result.returncode != 0 or not os.path.isfile(json_path):
            raise FeedError(f"openroad could not read {layout_path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(json_path) as handle:
            return json.load(handle)


# straps

def centreline(rect):
    x0, y0, x1, y1 = rect
    if y1 - y0 >= x1 - x0:
        middle = (x0 + x1) // 2
        return (middle, y0), (middle, y1)
    middle = (y0 + y1) // 2
    return (x0, middle), (x1, middle)


def nearest_on_strap(rect, point):
    (ax, ay), (bx, by) = centreline(rect)
    x = min(max(point[0], ax), bx)
    y = min(max(point[1], ay), by)
    return x, y


def distance(first, second):
    return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5


def on_wire(point, rects):
    return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in rects)


def vertical(rects):
    return sum(1 for x0, y0, x1, y1 in rects if y1 - y0 >= x1 - x0) * 2 >= len(rects)


# bump grid

def default_origin(geometry, pitch, nets):
    """Lower-left bump site: across the straps midway in the first pair of opposite nets, along them centred on the core."""
    first, second = (geometry["wires"][name] for name in nets)
    across = 0 if vertical(first + second) else 1

    def centres(rects):
        return sorted({(rect[across] + rect[across + 2]) // 2 for rect in rects})

    pairs = [(abs(a - b), (a + b) // 2) for a in centres(first) for b in centres(second)]
    gap = min(gap for gap, _ in pairs)
    start = min(middle for this_gap, middle in pairs if this_gap == gap)

    core = geometry["core"]
    along = 1 - across
    low, high = core[along], core[along + 2]
    rows = (high - low) // pitch + 1
    centred = (low + high) // 2 - (rows - 1) * pitch // 2

    origin = [0, 0]
    origin[across] = start
    origin[along] = centred
    die = geometry["die"]
    return tuple(die[axis] + (origin[axis] - die[axis]) % pitch for axis in (0, 1))


def bump_sites(die, pitch, origin):
    x0, y0, x1, y1 = die
    column_first = -((origin[0] - x0) // pitch)
    row_first = -((origin[1] - y0) // pitch)
    sites = []
    column = column_first
    while origin[0] + column * pitch < x1:
        row = row_first
        while origin[1] + row * pitch < y1:
            sites.append((column, row, origin[0] + column * pitch, origin[1] + row * pitch))
            row += 1
        column += 1
    return sites


def pad_contact(rect, bump, radius):
    """Points on a strap's centre line whose strap-wide squares lie inside a round pad."""
    x0, y0, x1, y1 = rect
    upright = y1 - y0 >= x1 - x0
    width = x1 - x0 if upright else y1 - y0
    half = width / 2
    across = (x0 + x1) / 2 if upright else (y0 + y1) / 2
    bump_across, bump_along = (bump[0], bump[1]) if upright else (bump[1], bump[0])
    low, high = (y0, y1) if upright else (x0, x1)
    offset = abs(across - bump_across) + half
    if offset >= radius:
        return []
    reach = math.sqrt(radius * radius - offset * offset) - half
    if reach < 0:
        return []
    count = int(2 * reach // width) + 1
    first = bump_along - (count - 1) * width / 2
    points = []
    for index in range(count):
        along = first + index * width
        if along - half < low or along + half > high:
            continue
        point = (round(across), round(along)) if upright else (round(along), round(across))
        points.append(point)
    return points


def feed_points(geometry, pitch_um=PITCH_UM, pad_um=PAD_UM, origin_um=None, nets=NETS, layer=LAYER):
    dbu = geometry["dbu"]
    pitch = round(pitch_um * dbu)
    if pitch <= 0:
        raise FeedError(f"pitch {pitch_um} um is not positive")
    for name in nets:
        if not geometry["wires"].get(name):
            raise FeedError(f"net {name} has no {layer} wire")

    if origin_um is None:
        origin = default_origin(geometry, pitch, nets)
    else:
        origin = tuple(round(value * dbu) for value in origin_um)

    # Each pad feeds every strap of its net that runs under it, along the part
    # of the strap that it covers.
    radius = pad_um * dbu / 2
    points = {name: [] for name in nets}
    bumps = {name: 0 for name in nets}
    for column, row, x, y in bump_sites(geometry["die"], pitch, origin):
        name = nets[(column + row) % 2]
        contact = []
        for rect in geometry["wires"][name]:
            contact += pad_contact(rect, (x, y), radius)
        if not contact:
            raise FeedError(f"{name} bump at ({x / dbu:.3f}, {y / dbu:.3f}) um has no {name} strap "
                            f"under its {pad_um} um pad")
        points[name] += contact
        bumps[name] += 1

    for name in nets:
        if not points[name]:
            raise FeedError(f"net {name} gets no bump at a pitch of {pitch_um} um")
    check_points(points, geometry)
    return origin, points, bumps


def check_points(points, geometry):
    for name, sources in points.items():
        for point in sources:
            if not on_wire(point, geometry["wires"][name]):
                dbu = geometry["dbu"]
                raise FeedError(f"{name} point ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}) um lies on no strap of {name}")


# output

def fragment(geometry, points, bumps, origin, pitch_um, pad_um, source, nets=NETS, layer=LAYER):
    dbu = geometry["dbu"]
    x0, y0, x1, y1 = geometry["die"]
    counts = " and ".join(f"{bumps[name]} {name}" for name in nets)
    lines = [
        f"# Generated by scripts/feed_points.py from {source}, do not edit by hand.",
        f"# Bumps at {pitch_um:g} um in a checkerboard with round {pad_um:g} um pads, the lower-left",
        f"# site at ({origin[0] / dbu:.3f}, {origin[1] / dbu:.3f}) um carries {nets[0]}. Each pad feeds the",
        f"# {layer} straps of its net under it, one point a strap width along each strap.",
        f"# Die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {counts} bumps.",
        "[power]",
    ]
    for name in nets:
        lines.append(f"sources.{name} = [")
        for x, y in points[name]:
            lines.append(f'  ["{layer}", {x / dbu:.3f}, {y / dbu:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main(argv):
    parser = argparse.ArgumentParser(description="Feed points of the supply nets under each bump pad, as the [power] table.")
    parser.add_argument("layout", help="placed or routed database (.odb) or DEF")
    parser.add_argument("-o", "--output", help="fragment file (default: standard output)")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=PAD_UM, help="bump pad diameter in um")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="a bump site of the first net, in um from the die origin (default: derived)")
    parser.add_argument("--first-net", choices=NETS, default=NETS[0], help="net of the site at the origin")
    parser.add_argument("--layer", default=LAYER)
    parser.add_argument("--lef", action="append", help="LEF for a DEF (default: the platform's)")
    parser.add_argument("--nets", nargs=2, default=list(NETS), help=argparse.SUPPRESS)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args(argv)

    # Under openroad the script only dumps the geometry for its own plain-Python run.
    if args.dump:
        dump_layout(args.layout, args.lef or [], args.layer, args.nets, args.dump)
        return 0

    nets = tuple(args.nets) if args.first_net == args.nets[0] else tuple(reversed(args.nets))
    try:
        lefs = args.lef or ([] if args.layout.endswith(".odb") else platform_lefs())
        geometry = read_layout(args.layout, lefs, args.layer, nets)
        origin, points, bumps = feed_points(geometry, args.pitch, args.pad, args.origin, nets, args.layer)
    except FeedError as error:
        print(f"feed_points: {error}", file=sys.stderr)
        return 1
    text = fragment(geometry, points, bumps, origin, args.pitch, args.pad, os.path.basename(args.layout), nets, args.layer)
    if args.output:
        pathlib.Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
