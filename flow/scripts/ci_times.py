#!/usr/bin/env python3
# Times and verdict of a CI run

import argparse
import datetime
import sys
from pathlib import Path

STATUSES = ("pass", "fail", "skip")


def minutes(seconds):
    return f"{int(seconds) // 60}:{int(seconds) % 60:02d}"


def read(record, faults):
    rows = {}
    if not record.exists():
        faults.append(f"no record {record}")
        return rows
    for number, line in enumerate(record.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError(f"{len(fields)} fields, not 5")
            target, start, end, seconds, status = fields
            start = datetime.datetime.fromisoformat(start)
            end = datetime.datetime.fromisoformat(end)
            seconds = int(seconds)
            if status not in STATUSES:
                raise ValueError(f"status {status}")
            if end < start or abs((end - start).total_seconds() - seconds) > 1:
                raise ValueError("times out of order or not matching the seconds")
        except ValueError as error:
            faults.append(f"line {number} not read ({error}): {line!r}")
            continue
        if target in rows:
            faults.append(f"{target} recorded twice")
        rows[target] = (start, end, seconds, status)
    return rows


def main():
    parser = argparse.ArgumentParser(description="print the time of each CI target and fail unless all passed")
    parser.add_argument("--record", required=True, type=Path)
    parser.add_argument("--out", type=Path, help="also write the table here")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()

    # Read the record and hold it against the targets of the run
    faults = []
    rows = read(args.record, faults)
    faults += [f"{target} was not recorded" for target in args.targets if target not in rows]
    faults += [f"{target} is not a target of this run" for target in rows if target not in args.targets]
    faults += [f"{target} {rows[target][3]}" for target in args.targets if target in rows and rows[target][3] != "pass"]

    # Tabulate the targets from the first start
    lines = []
    if rows:
        first = min(start for start, _, _, _ in rows.values())
        last = max(end for _, end, _, _ in rows.values())
        lines.append(f"CI targets from {first.isoformat()}, minutes after that start")
        lines.append(f"{'target':<20} {'start':>7} {'end':>7} {'took':>7}  status")
        for target, (start, end, seconds, status) in sorted(rows.items(), key=lambda row: (row[1][0], row[0])):
            lines.append(f"{target:<20} {minutes((start - first).total_seconds()):>7} "
                         f"{minutes((end - first).total_seconds()):>7} {minutes(seconds):>7}  {status}")
        lines.append(f"wall time {minutes((last - first).total_seconds())} ({int((last - first).total_seconds())} s)")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("ci_times: FAIL" if faults else f"ci_times: PASS, {len(args.targets)} targets")
    print("\n".join(lines))
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
