#!/usr/bin/env python3
"""Writes the design description of the patched copy: its RTL and bench files point into the copy."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        return copied if os.path.exists(copied) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        raise SystemExit("eco_design: missing " + " ".join(missing))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
