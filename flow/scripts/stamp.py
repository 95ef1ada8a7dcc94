#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(text.encode() + b"\0")
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"

    # the stamp is rewritten only when the inputs' content changes, so that make
    # redoes a stage on content and not on file dates
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(value)


if __name__ == "__main__":
    main()
