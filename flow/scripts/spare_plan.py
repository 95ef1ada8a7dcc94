import argparse
import json
import math
import re
import sys

import numpy

from defread import read_def

NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def logic_points(design, sizes, prefix):
    points = []
    for name, component in design.components.items():
        master, location, _ = component
        if "ASAP7" not in master or NOT_LOGIC.match(master) or name.startswith(prefix):
            continue
        if master not in sizes:
            sys.exit(f"spare_plan: no size for {master}")
        width, height = sizes[master]
        if location is None:
            sys.exit(f"spare_plan: {name} is not placed")
        x, y = location[0], location[1]
        points.append((x + width / 2, y + height / 2))
    if not points:
        sys.exit("spare_plan: no standard cells in the layout")
    return numpy.array(points)


# one centre for each square of the grid that holds logic, largest squares first, unless its cells are all
# within reach of a centre already taken
def first_centres(points, square, reach):
    keys = numpy.floor(points / square).astype(int)
    squares = {}
    for key, point in zip(map(tuple, keys), points):
        squares.setdefault(key, []).append(point)
    centres = []
    for key in sorted(squares, key=lambda k: (-len(squares[k]), k)):
        cells = numpy.array(squares[key])
        if centres:
            distance = numpy.sqrt(((cells[:, None, :] - numpy.array(centres)[None, :, :]) ** 2).sum(axis=2))
            if (distance.min(axis=1) <= reach).all():
                continue
        low, high = cells.min(axis=0), cells.max(axis=0)
        centres.append((low + high) / 2)
    return numpy.array(centres)


# each centre moves to the middle of the smallest circle round the cells nearest to it
def refine(points, centres, rounds):
    for _ in range(rounds):
        nearest = nearest_centre(points, centres)
        for index in range(len(centres)):
            cells = points[nearest == index]
            if not len(cells):
                continue
            centre = centres[index].copy()
            for step in range(1, 100):
                far = cells[((cells - centre) ** 2).sum(axis=1).argmax()]
                centre += (far - centre) / (step + 1)
            centres[index] = centre
    return centres


# a centre over a macro would put its cluster at the macro's edge, so each centre moves onto the cell of its
# group, from a sample of about 400, that reaches the whole group best
def onto_cells(points, centres, rounds):
    for _ in range(rounds):
        nearest = nearest_centre(points, centres)
        for index in range(len(centres)):
            cells = points[nearest == index]
            if not len(cells):
                continue
            sample = cells[::max(1, len(cells) // 400)]
            reach = numpy.sqrt(((cells[:, None, :] - sample[None, :, :]) ** 2).sum(axis=2)).max(axis=0)
            centres[index] = sample[reach.argmin()]
    return centres


def nearest_centre(points, centres):
    best = numpy.full(len(points), numpy.inf)
    index = numpy.zeros(len(points), dtype=int)
    for number, centre in enumerate(centres):
        distance = ((points - centre) ** 2).sum(axis=1)
        closer = distance < best
        best[closer] = distance[closer]
        index[closer] = number
    return index


# the centres refined and moved onto cells, each cell's nearest centre and its distance to it
def settle(points, centres):
    centres = onto_cells(points, refine(points, centres, 40), 8)
    nearest = nearest_centre(points, centres)
    return centres, nearest, numpy.sqrt(((points - centres[nearest]) ** 2).sum(axis=1))


def main():
    parser = argparse.ArgumentParser(description="cluster centres of a level's spare cells")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    level = plan["levels"][args.level]
    square = level["square_um"]
    design = read_def(args.def_path)
    points = logic_points(design, lef_sizes(args.lef), plan["prefix"])

    per_cluster = sum(kind["count"] for kind in plan["kinds"]) + 2
    centres, nearest, reach = settle(points, first_centres(points, square, square / math.sqrt(2)))

    # sparse logic, such as the port cells at the foot of a channel, can leave a cell farther from its centre than
    # the plan allows once the centres have moved: a cluster goes to the farthest cell until none is
    while reach.max() > level["reach_um"]:
        if per_cluster * (len(centres) + 1) > level["share_pct"] / 100.0 * len(points):
            sys.exit(f"spare_plan: {len(centres)} clusters leave a cell {reach.max():.2f} um from its centre, and one "
                     f"more would pass {level['share_pct']}% of the logic cells")
        centres, nearest, reach = settle(points, numpy.vstack([centres, points[reach.argmax()]]))

    with open(args.tcl, "w") as out:
        out.write(f"set spare_prefix {plan['prefix']}\n")
        out.write("set spare_ties {hi %s lo %s}\n" % (plan["tie"]["hi"], plan["tie"]["lo"]))
        out.write("set spare_kinds {\n")
        for kind in plan["kinds"]:
            out.write(f"  {{{kind['kind']} {kind['master']} {kind['count']} {kind['tie']}}}\n")
        out.write("}\n")
        out.write("set spare_centres {\n")
        for index, (x, y) in enumerate(centres):
            out.write(f"  {{{index} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")
    with open(args.report, "w") as out:
        out.write(f"level {args.level}\n")
        out.write(f"logic_cells {len(points)}\n")
        out.write(f"square_um {square}\n")
        out.write(f"clusters {len(centres)}\n")
        out.write(f"cells_per_cluster {per_cluster}\n")
        out.write(f"spare_cells {per_cluster * len(centres)}\n")
        out.write(f"share_pct {100.0 * per_cluster * len(centres) / len(points):.2f}\n")
        out.write(f"centre_reach_um {reach.max():.2f}\n")
        for index, (x, y) in enumerate(centres):
            members = int((nearest == index).sum())
            out.write(f"cluster {index} x {x:.2f} y {y:.2f} cells {members} reach_um {reach[nearest == index].max():.2f}\n")
    print(open(args.report).read().split("cluster 0")[0], end="")


if __name__ == "__main__":
    main()
