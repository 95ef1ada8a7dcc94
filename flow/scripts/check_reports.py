#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def fail(what, lines):
    print(f"CHECK FAILED: {what}", file=sys.stderr)
    for line in lines[:20]:
        print(f"  {line}", file=sys.stderr)
    if len(lines) > 20:
        print(f"  ... and {len(lines) - 20} more", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}", [str(error)])


def check_macros(paths):
    for path in paths:
        core = None
        grid = None
        macros = []
        for line in read(path):
            words = line.split()
            if words[:1] == ["core"]:
                core = [float(value) for value in words[1:5]]
            elif words[:1] == ["grid"]:
                grid = float(words[1])
            elif words[:1] == ["macro"]:
                name, master, orientation, status = words[1:5]
                macros.append((name, master, orientation, status, [float(value) for value in words[5:9]]))
        if core is None or grid is None or not macros:
            fail(f"{path} names no core, grid or macro", [])
        problems = []
        for name, master, orientation, status, box in macros:
            x0, y0, x1, y1 = box
            if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
                problems.append(f"{name} at {box} leaves the core {core}")
            for value in box:
                if abs(value / grid - round(value / grid)) > 1e-3:
                    problems.append(f"{name} at {box} is off the {grid} um grid")
                    break
            if status not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{name} is {status}, not fixed")
        for index, (name, _, _, _, box) in enumerate(macros):
            for other, _, _, _, other_box in macros[index + 1:]:
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    problems.append(f"{name} overlaps {other}")
        if problems:
            fail(f"illegal macro placement in {path}", problems)
        print(f"macros: {len(macros)} legal in {path}")


def check_supply(paths):
    for path in paths:
        lines = read(path)
        problems = [line for line in lines if line.startswith(("unconnected", "wrong"))]
        problems += [line for line in lines if line.startswith("grid") and not line.endswith(" ok")]
        if not any(line.startswith("grid") for line in lines):
            problems.append("no grid check was recorded")
        if problems:
            fail(f"unconnected supply in {path}", problems)
        print(f"supply: every supply pin connected and each grid in one piece in {path}")


# the timer's warning for a name that matches nothing, and errors of any step
UNMATCHED = re.compile(r"not found|matches nothing|matched nothing|\[ERROR|\bError:", re.IGNORECASE)


def check_log(paths, patterns):
    extra = re.compile("|".join(patterns)) if patterns else None
    problems = []
    for path in paths:
        for number, line in enumerate(read(path), 1):
            if UNMATCHED.search(line) or (extra and extra.search(line)):
                problems.append(f"{path}:{number}: {line.strip()}")
    if problems:
        fail("a constraint or command matched nothing, or a step reported an error", problems)
    print(f"log: no unmatched constraint or error in {len(paths)} logs")


def check_unconstrained(paths, allowed):
    for path in paths:
        lines = [line for line in read(path) if line.strip()]
        pins = [line.strip() for line in lines if line.startswith(" ")]
        if pins and all(any(fnmatch.fnmatchcase(pin, pattern) for pattern in allowed) for pin in pins):
            print(f"constraints: {len(pins)} endpoints open by design ({' '.join(allowed)}) in {path}")
            continue
        if lines:
            fail(f"check_setup found unconstrained or unclocked items in {path}", lines)
        print(f"constraints: every endpoint constrained in {path}")


def check_scan(paths):
    for path in paths:
        lines = read(path)
        swapped = [int(line.split()[1]) for line in lines if line.startswith("swapped")]
        left = [line for line in lines if line.startswith("unswapped")]
        if not swapped or swapped[0] == 0:
            fail(f"no flop was swapped to a scan flop in {path}", lines)
        if left:
            fail(f"flops without a scan twin remain in {path}", left)
        print(f"scan: {swapped[0]} flops swapped in {path}")


def check_slack(paths, setup_floor, hold_floor):
    for path in paths:
        scenes = []
        problems = []
        for line in read(path):
            words = line.split()
            if words[:1] != ["scene"]:
                continue
            values = dict(zip(words[2::2], words[3::2]))
            setup, hold = float(values["setup_wns_ps"]), float(values["hold_wns_ps"])
            scenes.append(words[1])
            if setup < setup_floor:
                problems.append(f"{words[1]}: setup {setup} ps, under {setup_floor} ps")
            if hold < hold_floor:
                problems.append(f"{words[1]}: hold {hold} ps, under {hold_floor} ps")
        if not scenes:
            fail(f"{path} gives no slack of any scene", [])
        if problems:
            fail(f"slack under its floor in {path}", problems)
        print(f"slack: {len(scenes)} scenes at setup {setup_floor} ps and hold {hold_floor} ps or better in {path}")


def check_sram(paths, least):
    for path in paths:
        paths_seen = 0
        problems = []
        for line in read(path):
            words = line.split()
            if not words or not words[0].startswith("sram_"):
                continue
            paths_seen += 1
            kind, macro, scene, slack = words
            if slack == "none":
                problems.append(f"{kind} {macro}: no path was timed at {scene}")
            elif float(slack) < least:
                problems.append(f"{kind} {macro}: {slack} ps at {scene}, under {least} ps")
        if not paths_seen:
            fail(f"{path} gives no sram path", [])
        if problems:
            fail(f"sram paths short of their slack in {path}", problems)
        print(f"sram: {paths_seen} sram path groups with {least} ps of setup slack or more in {path}")


def check_drc(paths):
    for path in paths:
        violations = [line.strip() for line in read(path) if line.startswith("violation type")]
        if violations:
            fail(f"{len(violations)} routing rule violations in {path}", violations)
        print(f"drc: no routing rule violation in {path}")


def check_electrical(paths):
    for path in paths:
        violations = [line.strip() for line in read(path) if "VIOLATED" in line]
        if violations:
            fail(f"{len(violations)} slew, capacitance or fanout violations in {path}", violations)
        print(f"electrical: no slew, capacitance or fanout violation in {path}")


def route_overflow(lines):
    """The Total rows of the congestion reports of a global route log, and the overflow of the last, or None."""
    totals = [line.split() for line in lines if line.startswith("Total ")]
    return totals, int(totals[-1][-1]) if totals else None


def check_overflow(paths, most):
    for path in paths:
        totals, overflow = route_overflow(read(path))
        if not totals:
            fail(f"{path} holds no congestion report of a global route", [])
        if overflow > most:
            fail(f"the last global route in {path} ends with overflow", [" ".join(totals[-1])])
        if overflow:
            print(f"overflow: the last of {len(totals)} global routes in {path} ends with {overflow} tracks over"
                  f" the adjusted capacity, at most {most:g}")
        else:
            print(f"overflow: the last of {len(totals)} global routes in {path} ends without overflow")


def check_limit(paths, key, most):
    for path in paths:
        values = [line.split()[1] for line in read(path) if line.split()[:1] == [key]]
        if not values:
            fail(f"{path} gives no {key}", [])
        if float(values[0]) > most:
            fail(f"{key} over its limit in {path}", [f"{key} {values[0]}, more than {most}"])
        print(f"limit: {key} {values[0]}, at most {most}, in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["macros", "supply", "log", "unconstrained", "scan", "slack", "sram", "drc", "limit", "electrical", "overflow"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--allow", action="append", default=[],
                        help="endpoint pattern that may stay unconstrained at this stage")
    parser.add_argument("--pattern", action="append", default=[],
                        help="a further message, as a regular expression, that fails a log")
    parser.add_argument("--setup-floor", type=float, default=0.0, help="least setup slack of any scene, in ps")
    parser.add_argument("--hold-floor", type=float, default=0.0, help="least hold slack of any scene, in ps")
    parser.add_argument("--least", type=float, default=0.0, help="least setup slack of an sram path, in ps")
    parser.add_argument("--key", help="the figure that a limit holds, as a report names it")
    parser.add_argument("--most", type=float, help="the largest value of that figure")
    args = parser.parse_args()
    if args.kind == "slack":
        check_slack(args.files, args.setup_floor, args.hold_floor)
    elif args.kind == "sram":
        check_sram(args.files, args.least)
    elif args.kind == "limit":
        if args.key is None or args.most is None:
            parser.error("limit needs --key and --most")
        check_limit(args.files, args.key, args.most)
    elif args.kind == "unconstrained":
        check_unconstrained(args.files, args.allow)
    elif args.kind == "log":
        check_log(args.files, args.pattern)
    elif args.kind == "overflow":
        check_overflow(args.files, args.most or 0)
    else:
        {"macros": check_macros, "supply": check_supply, "scan": check_scan, "drc": check_drc,
         "electrical": check_electrical}[args.kind](args.files)


if __name__ == "__main__":
    main()
