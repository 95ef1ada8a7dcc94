#!/usr/bin/env python3
"""Parse reStructuredText documents and fail on any warning or error.

With --expect-fail each file must fail, which shows that the check bites.
"""
import argparse
import io
import sys

import docutils.core
import docutils.utils


def problems(path):
    stream = io.StringIO()
    text = open(path, encoding="utf-8").read()
    try:
        docutils.core.publish_doctree(
            text,
            source_path=path,
            settings_overrides={"warning_stream": stream, "halt_level": 5, "report_level": 2},
        )
    except docutils.utils.SystemMessage as message:
        stream.write(str(message))
    return stream.getvalue().strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    bad = 0
    for path in args.files:
        found = problems(path)
        if args.expect_fail:
            if not found:
                print(f"{path}: parsed cleanly, but a failure was expected")
                bad += 1
            continue
        if found:
            print(f"{path}:\n{found}")
            bad += 1
    print(f"documents: {len(args.files) - bad} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
