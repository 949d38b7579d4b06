#!/usr/bin/env python3
"""File lists, verdicts and the listed misses of the rate runs (make rates)."""

import argparse
import glob
import json
import os
import sys


def file_list(args):
    with open(args.design) as f:
        design = json.load(f)
    bench = design["bench"]
    lines = ["+define+%s=%s" % item for item in bench.get("defines", {}).items()]
    lines.append("+define+OFD_EXTRACTORS=%d" % args.extractors)
    lines += design["files"] + sorted(glob.glob("rtl/sim/*.sv")) + bench["files"]
    lines += ["+test=%s" % args.run, "+period_ns=%g" % design["clocks"][0]["period_ns"]]
    print("\n".join(lines))


def verdict(log_lines, status):
    """PASS, FAIL, or ERROR for a log without a clean verdict (a crash, a time-out, a failed assertion)."""
    if any(line.startswith("BENCH FAIL") for line in log_lines):
        return "FAIL"
    if status == 0 and any(line.strip() == "BENCH PASS" for line in log_lines):
        return "PASS"
    return "ERROR"


def summary(args):
    try:
        with open(args.log, errors="replace") as f:
            lines = f.read().splitlines()
    except OSError:
        lines = []
    result = verdict(lines, args.status)
    figures = [line.split()[2] for line in lines if line.startswith("FIGURE ") and len(line.split()) >= 3]
    text = "%s EXTRACTORS=%d %s" % (args.run, args.extractors, result)
    if figures:
        text += " records_per_cycle " + " ".join(figures)
    if result == "ERROR":
        text += " (exit status %d, no verdict in %s)" % (args.status, args.log)
    print(text)


def read_misses(path):
    misses = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or not fields[1].isdigit():
                raise SystemExit("%s:%d: expected a run, an EXTRACTORS value and a reason" % (path, number))
            misses[(fields[0], int(fields[1]))] = fields[2]
    return misses


def first_error(log):
    try:
        with open(log, errors="replace") as f:
            for line in f:
                if line.startswith("ERROR") or line.startswith("FATAL"):
                    return line.rstrip()
    except OSError:
        return "no log"
    return "no error line"


def judge(args):
    misses = read_misses(args.misses)
    lines = []
    problems = []
    seen = set()
    for name in args.runs:
        try:
            with open(os.path.join(args.dir, name + ".summary")) as f:
                line = f.read().strip()
        except OSError:
            line = ""
        fields = line.split()
        if len(fields) < 3 or not fields[1].startswith("EXTRACTORS=") or not fields[1][11:].isdigit():
            problems.append("%s: no summary" % name)
            continue
        key = (fields[0], int(fields[1][11:]))
        result = fields[2]
        lines.append(line)
        seen.add(key)
        log = os.path.join(args.dir, name + ".log")
        if result == "ERROR":
            problems.append("%s at %d has no verdict: %s" % (key + (first_error(log),)))
        elif result == "FAIL" and key not in misses:
            problems.append("%s at %d fails and is not listed: %s" % (key + (first_error(log),)))
        elif result == "PASS" and key in misses:
            problems.append("%s at %d passes but is listed as a miss" % key)
    for key in sorted(set(misses) - seen):
        problems.append("%s lists %s at %d, which make rates does not run" % ((args.misses,) + key))

    report = lines + ["rates: " + problem for problem in problems]
    report.append("rates: %d runs, %d listed misses, %d problems" % (len(args.runs), len(seen & set(misses)),
                                                                   len(problems)))
    with open(os.path.join(args.dir, "summary.txt"), "w") as f:
        f.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="the simulator's file list of one run")
    files.add_argument("--design", required=True)
    files.add_argument("--run", required=True)
    files.add_argument("--extractors", type=int, required=True)

    one = commands.add_parser("summary", help="the summary line of one run")
    one.add_argument("--run", required=True)
    one.add_argument("--extractors", type=int, required=True)
    one.add_argument("--log", required=True)
    one.add_argument("--status", type=int, required=True)

    every = commands.add_parser("judge", help="every run against the listed misses")
    every.add_argument("--misses", required=True)
    every.add_argument("--dir", required=True)
    every.add_argument("runs", nargs="+")

    args = parser.parse_args()
    if args.command == "files":
        file_list(args)
    elif args.command == "summary":
        summary(args)
    else:
        sys.exit(judge(args))


if __name__ == "__main__":
    main()
