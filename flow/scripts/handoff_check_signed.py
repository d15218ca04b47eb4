#!/usr/bin/env python3
# Hand-off files against the inputs that a sign-off run recorded

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--file", nargs=2, action="append", required=True, metavar=("HANDOFF", "RECORDED"),
                        help="a hand-off file and the path that the sign-off recorded for it")
    args = parser.parse_args()

    report = json.load(open(args.report))
    inputs = report.get("inputs")
    if not inputs:
        raise ValueError(f"{args.report} records no inputs")
    print(f"handoff_check_signed: {args.report}, {report.get('name')}, verdict {report.get('verdict')}")

    # Hold every hand-off file to the file that the run read
    faults = []
    for handoff, recorded in args.file:
        digest = hashlib.sha256(open(handoff, "rb").read()).hexdigest()
        if recorded not in inputs:
            faults.append(f"the run recorded no {recorded}")
        elif inputs[recorded] != digest:
            faults.append(f"{handoff} differs from the {recorded} that the run read")
        else:
            print(f"handoff_check_signed: {handoff} is the {recorded} that the run read")

    for fault in faults:
        print(f"handoff_check_signed: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff_check_signed: PASS, {len(args.file)} files")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"handoff_check_signed: FAIL, {error}")
        sys.exit(1)
