#!/usr/bin/env python3
"""Violations left in a detailed router DRC report."""

import argparse
import re
import sys
from pathlib import Path

# Each violation is a type line followed by its sources, an optional comment and its box.
TYPE = re.compile(r"^violation type: \S.*$")
SOURCES = re.compile(r"^srcs:")
COMMENT = re.compile(r"^comment:")
BOX = re.compile(r"^bbox = .* on Layer \S+$")


class Unreadable(Exception):
    pass


def count_violations(path):
    violations = 0
    fields = None
    with open(path, errors="replace") as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if TYPE.match(text) and fields is None:
                fields = set()
            elif fields is not None and SOURCES.match(text) and not fields:
                fields.add("sources")
            elif fields is not None and COMMENT.match(text) and fields == {"sources"}:
                fields.add("comment")
            elif fields is not None and BOX.match(text) and "sources" in fields:
                violations += 1
                fields = None
            else:
                raise Unreadable(number)
    if fields is not None:
        raise Unreadable(number)
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="DRC report of the detailed router (-output_drc)")
    parser.add_argument("--stage", help="stage name for the line; the report's name by default")
    args = parser.parse_args()
    stage = args.stage or Path(args.report).name.removesuffix(".drc.rpt")

    # The router writes an empty report when nothing is left, so only a missing one is suspect.
    if not Path(args.report).is_file():
        print(f"FAIL router: {stage} report missing ({args.report})")
        return 1
    try:
        violations = count_violations(args.report)
    except Unreadable as error:
        print(f"FAIL router: {stage} report unreadable at line {error} ({args.report})")
        return 1
    except OSError as error:
        print(f"FAIL router: {stage} report unreadable, {error.strerror} ({args.report})")
        return 1

    if violations:
        print(f"FAIL router: {stage} {violations} violations ({args.report})")
        return 1
    print(f"PASS router: {stage} 0 violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
