#!/usr/bin/env python3
# One timed CI step

import argparse
import datetime
import os
import signal
import subprocess
import sys
import time
from pathlib import Path


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def statuses(record):
    found = {}
    if record.exists():
        for line in record.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) == 5:
                found[fields[0]] = fields[4]
    return found


def stamp(seconds):
    return datetime.datetime.fromtimestamp(int(seconds)).astimezone().isoformat()


def write(record, target, start, end, status):
    line = f"{target}\t{stamp(start)}\t{stamp(end)}\t{int(end) - int(start)}\t{status}\n"
    with open(record, "a") as handle:
        handle.write(line)


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("ci_step: no command after --")
    split = argv.index("--")
    parser = argparse.ArgumentParser(description="run one CI step and append its times to the record")
    parser.add_argument("target")
    parser.add_argument("--record", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--needs", nargs="*", default=[])
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("ci_step: no command after --")

    # Pass a dry run of make straight through
    if dry_run():
        os.execvp(command[0], command)

    # Skip the step where a step whose results it reads did not pass
    start = time.time()
    found = statuses(args.record)
    missing = [need for need in args.needs if found.get(need) != "pass"]
    if missing:
        write(args.record, args.target, start, start, "skip")
        print(f"ci: {args.target} skipped, since {', '.join(missing)} did not pass", flush=True)
        return 0

    # Run the step with its output in its own log
    args.logs.mkdir(parents=True, exist_ok=True)
    log = args.logs / f"{args.target}.log"
    print(f"ci: {args.target} started, log in {log}", flush=True)
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            handle.write(f"ci_step: cannot start {command[0]}: {error}\n")
            process = None
        if process:
            for number in (signal.SIGTERM, signal.SIGINT):
                signal.signal(number, lambda number, frame: process.send_signal(number))
        code = process.wait() if process else 127
    end = time.time()

    # Record the step and return success, so that every lane goes on and the report at the end fails
    status = "pass" if code == 0 else "fail"
    write(args.record, args.target, start, end, status)
    if status == "pass":
        print(f"ci: {args.target} passed in {int(end) - int(start)} s", flush=True)
    else:
        print(f"ci: {args.target} FAILED with exit {code} in {int(end) - int(start)} s; end of {log}:", flush=True)
        for line in log.read_text(errors="replace").splitlines()[-40:]:
            print(f"  {line}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
