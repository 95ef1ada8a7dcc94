#!/usr/bin/env python3
import argparse
import csv
import sys

DEVELOPMENT = "not flat sign-off: "
SLACKS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
CROSSING = ["into_setup_ps", "into_hold_ps", "into_reg_setup_ps", "into_reg_hold_ps", "out_setup_ps", "out_hold_ps",
            "inside_setup_ps", "inside_hold_ps"]
LEVEL_CORNERS = {"SS": "slow", "FF": "fast"}


def fail(what, lines=()):
    print(f"FLAT SUMMARY FAILED: {what}", file=sys.stderr)
    for line in list(lines)[:20]:
        print(f"  {line}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def pairs(words, where):
    if len(words) % 2:
        fail(f"{where}: the names and values do not pair up", [" ".join(words)])
    return dict(zip(words[0::2], words[1::2]))


def read_session(folder, session):
    path = f"{folder}/{session}/summary.rpt"
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no report of session {session}", [str(error)])
    lines = text.splitlines()
    marked = [line.startswith(DEVELOPMENT) for line in lines]
    if any(marked) and not all(marked):
        fail(f"{path} is marked as development only in part")
    development = bool(lines) and all(marked)
    lines = [line[len(DEVELOPMENT):] if development else line for line in lines]
    found = {}
    for index, line in enumerate(lines, 1):
        words = line.split()
        if len(words) < 2:
            fail(f"{path}:{index}: cannot read '{line}'")
        if words[1] != session:
            fail(f"{path}:{index}: the line is of session {words[1]}, not {session}")
        found[words[0]] = words[2:]
    if not text.endswith("\n") or "end" not in found or lines[-1].split()[0] != "end":
        fail(f"{path} is cut short: it does not close with its end line")
    for kind in ("session", "crossing", "reference"):
        if kind not in found:
            fail(f"{path} has no {kind} line")
    row = {"session": session, "development": development}
    values = pairs(found["session"], path)
    for key in SLACKS:
        if key not in values:
            fail(f"{path} gives no {key}")
        row[key] = number(values[key], path)
    values = pairs(found["crossing"], path)
    for key in CROSSING:
        if key not in values:
            fail(f"{path} gives no {key}")
        row[key] = None if values[key] == "none" else number(values[key], path)
    values = pairs(found["reference"], path)
    row["clk_latency_ps"] = number(values["clk_latency_ps"], path) if "clk_latency_ps" in values else None
    return row


def read_level(spec):
    name, _, path = spec.partition("=")
    if not path:
        fail(f"--level wants NAME=PATH, not '{spec}'")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no own report of {name}", [str(error)])
    scenes = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["scene"] and len(words) >= 2:
            values = pairs(words[2:], path)
            scenes[words[1]] = {key: number(values[key], path) for key in SLACKS if key in values}
    if not scenes:
        fail(f"{path} names no scene")
    return name, scenes


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with one folder of reports per session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--level", action="append", default=[], help="NAME=PATH of a level's own summary")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    rows = [read_session(args.reports, f"{mode}_{corner}") for mode in args.modes for corner in args.corners]
    levels = [read_level(spec) for spec in args.level]
    columns = SLACKS + CROSSING + ["clk_latency_ps"]

    lines = []
    if any(row["development"] for row in rows):
        lines.append("NOT FLAT SIGN-OFF: development run, the top's wires are unannotated")
    lines.append(" ".join(["session".ljust(9)] + [column.rjust(len(column)) for column in columns]))
    for row in rows:
        cells = [row["session"].ljust(9)] + [show(row[column]).rjust(len(column)) for column in columns]
        lines.append(" ".join(cells) + ("  not flat sign-off" if row["development"] else ""))
    for name, scenes in levels:
        lines.append("")
        lines.append(f"{name}, its own timing")
        lines.append(" ".join(["session".ljust(9), "scene".ljust(12)] + SLACKS))
        for row in rows:
            mode, corner = row["session"].split("_")
            scene = f"{mode}_{LEVEL_CORNERS.get(corner, corner)}"
            if scene in scenes:
                own = scenes[scene]
                lines.append(" ".join([row["session"].ljust(9), scene.ljust(12)]
                                      + [show(own.get(key)).rjust(len(key)) for key in SLACKS]))
    text = "\n".join(lines) + "\n"
    with open(args.text, "w") as handle:
        handle.write(text)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["session", "mode", "corner"] + columns + ["signoff"])
        for row in rows:
            mode, corner = row["session"].split("_")
            writer.writerow([row["session"], mode, corner] + ["" if row[column] is None else f"{row[column]:.1f}"
                                                               for column in columns]
                            + ["no" if row["development"] else "yes"])
    sys.stdout.write(text)
    if any(row["development"] for row in rows):
        fail("development sessions are no flat sign-off",
             [row["session"] for row in rows if row["development"]])

    # a crossing with no path gives none, which is no violation
    negative = []
    for row in rows:
        figures = [f"{key} {row[key]:.1f}" for key in ["setup_wns_ps", "hold_wns_ps"] + CROSSING
                   if row[key] is not None and row[key] < 0]
        if figures:
            negative.append(f"{row['session']}: {', '.join(figures)}")
    if negative:
        fail(f"negative slack in {len(negative)} of {len(rows)} sessions", negative)


if __name__ == "__main__":
    main()
