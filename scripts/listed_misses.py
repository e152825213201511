#!/usr/bin/env python3

import argparse
import re
import sys

FAIL = re.compile(r"^FAIL(\s|$)")
NAMED = re.compile(r"^FAIL\s+([^:]*[^:\s])\s*:")
MAKE_ERROR = re.compile(r"^make(\[\d+\])?: \*\*\* ")
TARGET_ERROR = re.compile(r"^make(\[\d+\])?: \*\*\* \[[^\]]*:\d+: ([^\]]+)\] Error \d+$")
TOOL_ERROR = re.compile(r"^(Error: |\[ERROR [A-Z]+-\d+\])")
SUMMARY = re.compile(r"^(check_\w+): \d+ passed, (\d+) failed$")
CHECKS = {"check-flow": "check_flow", "check-floorplan": "check_floorplan", "check-cases": "check_cases"}
PREFIX = "floorplan_"


def pending_keys(path):
    with open(path) as rows:
        return {line.split()[0] for line in rows if line.strip()}


# Pending key of a verdict name, which holds any character but a colon
def key(name):
    return PREFIX + re.sub(r"\s", "_", name)


# Listed FAIL lines pass a failed target only when the check ran to its end, with
# its own summary line counting them all and no tool error in its part.
def unfinished(target, fails, tool_error, summaries):
    if fails == 0:
        return "failed without a FAIL line"
    if tool_error:
        return f"stopped on a tool error at line {tool_error[0]}: {tool_error[1]}"
    check = CHECKS.get(target)
    if check is None:
        return "failed, and only check-flow, check-floorplan and check-cases can fail on listed misses"
    if check not in summaries:
        return f"failed without its summary line ({check}: N passed, M failed)"
    number, failed = summaries[check]
    if failed != fails:
        return f"counts {failed} failed at line {number} against {fails} FAIL lines"
    return None


def main():
    parser = argparse.ArgumentParser(description="Failures in the log of make -k ci-flow "
                                     "that signoff/pending does not list")
    parser.add_argument("log")
    parser.add_argument("status", type=int, help="exit status of make")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if args.status == 0:
        print("PASS listed misses: make exited 0")
        return 0
    try:
        keys = pending_keys(args.pending)
        with open(args.log, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"FAIL listed misses: {error}")
        return 1

    # VERDICTS BY TARGET
    # The log is split at make's error lines, each part ending with the output of
    # the target that failed. That holds while make runs one recipe at a time.
    unlisted = 0
    listed = 0
    errors = 0
    fails = 0
    listed_fails = 0
    tool_error = None
    summaries = {}
    for number, line in enumerate(lines, 1):
        if FAIL.match(line):
            fails += 1
            named = NAMED.match(line)
            if not named:
                print(f"UNLISTED FAILURE at line {number}, no name before a colon: {line}")
                unlisted += 1
            elif key(named.group(1)) in keys:
                print(f"LISTED MISS {named.group(1)} ({key(named.group(1))} in {args.pending})")
                listed += 1
                listed_fails += 1
            else:
                print(f"UNLISTED FAILURE {named.group(1)} (no {key(named.group(1))} in {args.pending})")
                unlisted += 1
        elif MAKE_ERROR.match(line):
            errors += 1
            target = TARGET_ERROR.match(line)
            if not target:
                print(f"UNLISTED FAILURE at line {number}: {line}")
                unlisted += 1
            elif listed_fails == fails:
                reason = unfinished(target.group(2), fails, tool_error, summaries)
                if reason:
                    print(f"UNLISTED FAILURE {target.group(2)} {reason}")
                    unlisted += 1
            fails = 0
            listed_fails = 0
            tool_error = None
            summaries = {}
        else:
            if TOOL_ERROR.match(line) and not tool_error:
                tool_error = (number, line)
            summary = SUMMARY.match(line)
            if summary:
                summaries[summary.group(1)] = (number, int(summary.group(2)))

    if errors == 0:
        print(f"UNLISTED FAILURE make exited {args.status} without an error line")
        unlisted += 1
    if unlisted:
        print(f"FAIL listed misses: {unlisted} unlisted, {listed} listed")
        return 1
    print(f"PASS listed misses: {listed} listed, make exited {args.status}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
