#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_constraints.py   Judge the constraint report of the placed design
# ---------------------------------------------------------------------------
"""Fail on a constraint that matches nothing or an unlisted unconstrained
endpoint in the log of scripts/constraint_report.tcl."""

import argparse
import fnmatch
import re
import sys


def judge(lines, allowed, expected_sdcs, unmatched):
    problems = []
    current = None
    finished = []
    in_list = False
    for line in lines:
        text = line.rstrip("\n")
        start = re.match(r"constraints: reading (\S+)", text)
        if start:
            current = start.group(1)
            in_list = False
            continue
        done = re.match(r"constraints: done (\S+)", text)
        if done:
            finished.append(done.group(1))
            in_list = False
            continue
        if unmatched.search(text):
            problems.append(f"{current}: {text.strip()}")
            continue
        if re.match(r"Warning: There (is|are) \d+ unconstrained endpoints?\.", text):
            in_list = True
            continue
        if in_list:
            if text.startswith("  "):
                endpoint = text.strip()
                if not any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in allowed):
                    problems.append(f"{current}: unconstrained endpoint {endpoint}")
                continue
            in_list = False
        if re.search(r"\b(ERROR|Error)\b", text):
            problems.append(f"{current}: {text.strip()}")
    for sdc in expected_sdcs:
        if sdc not in finished:
            problems.append(f"{sdc}: not read to its end")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--sdc", action="append", default=[], help="constraint file that must be read")
    parser.add_argument("--allow", action="append", default=[], help="endpoint pattern that may stay unconstrained")
    parser.add_argument("--unmatched", required=True, help="regular expression of the messages for a constraint without objects")
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"constraints: FAIL, {error}")
        return 1
    if not args.sdc:
        print("constraints: FAIL, no constraint file named")
        return 1
    problems = judge(lines, args.allow, args.sdc, re.compile(args.unmatched))
    for problem in problems:
        print(f"constraints: {problem}")
    if problems:
        print(f"constraints: FAIL, {len(problems)} problem(s)")
        return 1
    print(f"constraints: pass, {len(args.sdc)} files, every constraint matched, no unlisted unconstrained endpoint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
