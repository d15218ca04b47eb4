#!/usr/bin/env python3
"""CI gate on a routed level"""

import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

SCRIPT = pathlib.Path(__file__).with_name("ci_gate.tcl")
SHOWN = 20


class Gate:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = []
        self.listed = []
        self.shown = {}

    def fail(self, check, item, text):
        key = f"{self.level}:{check}:{item}"
        reason = self.pending_reason(check, item)
        if reason is None:
            self.failures.append(f"{key}  {text}")
            self.shown[check] = self.shown.get(check, 0) + 1
            if self.shown[check] <= SHOWN:
                print(f"ci_gate: FAIL {key}  {text}", flush=True)
            elif self.shown[check] == SHOWN + 1:
                print(f"ci_gate: further {check} faults are listed in the summary only", flush=True)
        else:
            self.listed.append(f"{key}  {text}")
            print(f"ci_gate: pending {key}  {text} (listed: {reason})", flush=True)

    def pending_reason(self, check, item):
        for key, reason in self.pending:
            parts = key.split(":", 2)
            if len(parts) < 2 or not fnmatch.fnmatchcase(self.level, parts[0].replace("[", "[[]")):
                continue
            if parts[1] != check:
                continue
            if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2].replace("[", "[[]")):
                return reason
        return None


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        # Rows keyed without a colon belong to the project's own checks.
        if ":" not in fields[0]:
            continue
        rows.append((fields[0], fields[1] if len(fields) > 1 else ""))
    return rows


def read(path, what):
    if not path.is_file():
        sys.exit(f"ci_gate: missing {what} ({path})")
    return path.read_text(errors="replace")


def run_session(args, sdc, layout, tag):
    """Run the Tcl session on the final database for one SDC and return its records and log."""
    out = args.out / f"{tag}.txt"
    log = args.out / f"{tag}.log"
    for stale in args.out.glob(f"{tag}.txt*"):
        stale.unlink()
    env = dict(os.environ, GATE_DB=str(args.db), GATE_LIBS=" ".join(args.libs), GATE_SDC=str(sdc),
               GATE_LAYOUT="1" if layout else "0", GATE_OUT=str(out), GATE_FEEDS=read_feeds(args.feeds),
               GATE_EDIT=str(args.edit.resolve()) if args.edit else "")
    command = shlex.split(args.run) + [str(SCRIPT)]
    print(f"ci_gate: {args.level} session on {args.db.name} with {sdc}", flush=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"ci_gate: session timed out after {args.timeout} s, see {log}")
    text = read(log, "session log")
    records = [line.split("\t") for line in read(out, "session records").splitlines()]
    if status != 0 or ["done"] not in records:
        tail = "\n".join(text.splitlines()[-20:])
        sys.exit(f"ci_gate: session ended with status {status} before it finished, see {log}\n{tail}")
    return records, text


def check_sdc(gate, sdc, log):
    """Fail on every constraint whose object lists matched nothing."""
    match = re.search(r"^ci_gate: sdc begin .*?$(.*?)^ci_gate: sdc end$", log, re.M | re.S)
    if not match:
        sys.exit(f"ci_gate: the session log has no complete SDC read of {sdc}")
    count = 0
    for line in match.group(1).splitlines():
        found = re.search(r"\[(?:WARNING|ERROR) STA-\d+\] (\w+) '([^']*)' not found", line)
        empty = re.search(r"\[(?:WARNING|ERROR) STA-\d+\] (\w+) does nothing", line)
        if found:
            gate.fail("sdc", found.group(2), f"{found.group(1)} {found.group(2)} matches nothing in {sdc}")
            count += 1
        elif empty:
            gate.fail("sdc", empty.group(1), f"{empty.group(1)} has an empty list in {sdc}")
            count += 1
        elif re.search(r"\[(WARNING|ERROR) ", line):
            print(f"ci_gate: note from {sdc}: {line.strip()}")
    print(f"ci_gate: {gate.level} sdc {sdc}: {count} constraints that match nothing", flush=True)


def check_setup(gate, sdc, path, records):
    """Fail on every endpoint that the timer lists as unconstrained and that has no setup check either."""
    lines = read(path, "timing set-up report").splitlines()
    endpoints = []
    expected = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        head = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line)
        if head:
            expected += int(head.group(1))
            index += 1
            while index < len(lines) and lines[index].startswith("  "):
                endpoints.append(lines[index].strip())
                index += 1
            continue
        if line.strip():
            sys.exit(f"ci_gate: unread line in {path}: {line}")
        index += 1
    if len(endpoints) != expected:
        sys.exit(f"ci_gate: {path} counts {expected} unconstrained endpoints but lists {len(endpoints)}")
    lost = {record[1] for record in records if record[0] == "lost"}
    if lost:
        sys.exit(f"ci_gate: the session could not find {len(lost)} listed endpoints, such as {sorted(lost)[0]}")
    hold_cut = {record[1] for record in records if record[0] == "hold_cut"}
    for endpoint in endpoints:
        if endpoint in hold_cut:
            print(f"ci_gate: note: {endpoint} is timed for setup and its hold is cut by an exception under {sdc}")
        else:
            gate.fail("constrained", endpoint, f"unconstrained endpoint under {sdc}")
    print(f"ci_gate: {gate.level} constrained {sdc}: {len(endpoints) - len(hold_cut & set(endpoints))} "
          f"unconstrained endpoints, {len(hold_cut & set(endpoints))} with setup only", flush=True)


def check_layout(gate, records):
    values = {}
    for record in records:
        kind = record[0]
        if kind == "placement":
            gate.fail("placement", "all", f"check_placement: {record[1]}")
        elif kind == "macro":
            gate.fail("macros", record[1], record[2])
        elif kind == "supply":
            gate.fail("grid", record[1], "supply pin on no net")
        elif kind == "grid":
            gate.fail("grid", record[1], f"check_power_grid fails with {record[2]}, see the session log")
        elif kind == "unrouted":
            gate.fail("routing", record[1], "net with two or more pins and no wire")
        elif kind in ("macros", "supply_pins", "routed"):
            values[kind] = int(record[1])
        elif kind in ("grid_ok", "setup", "hold_cut", "lost", "done"):
            values.setdefault(kind, []).append(record[1:])
        else:
            sys.exit(f"ci_gate: unread session record {record}")
    for kind in ("macros", "supply_pins", "routed"):
        if kind not in values:
            sys.exit(f"ci_gate: the session gave no {kind} record")
    supply_nets = sum(1 for record in records if record[0] in ("grid", "grid_ok"))
    if supply_nets == 0:
        gate.fail("grid", "all", "the database has no supply net")
    if values["routed"] == 0:
        gate.fail("routing", "all", "no signal net has a wire")
    print(f"ci_gate: {gate.level} macros: {values['macros']} checked", flush=True)
    print(f"ci_gate: {gate.level} grid: {values['supply_pins']} supply pins, {supply_nets} supply nets", flush=True)
    print(f"ci_gate: {gate.level} routing: {values['routed']} signal nets routed", flush=True)


def read_feeds(path):
    """Feed points of the supply nets as 'NET LAYER X Y' groups for the session, from a [power] table."""
    if path is None:
        return ""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"ci_gate: no power.sources in {path}")
    words = []
    for net, points in sources.items():
        for layer, x, y in points:
            words += [net, layer, f"{float(x):.3f}", f"{float(y):.3f}"]
    return " ".join(words)


def check_drc(gate, drc_report, route_log):
    """Fail on violations left by the router, from its report and the last count in its log."""
    report = read(drc_report, "router DRC report")
    found = len(re.findall(r"^\s*violation type:", report, re.M | re.I))
    if report.strip() and found == 0:
        sys.exit(f"ci_gate: {drc_report} is not empty and holds no violation the gate can read")
    counts = re.findall(r"Number of violations = (\d+)|(\d+) router markers left", read(route_log, "detailed route log"))
    if not counts:
        sys.exit(f"ci_gate: no violation count in {route_log}")
    counts = [first or second for first, second in counts]
    last = int(counts[-1])
    if found or last:
        gate.fail("routing", "drc", f"{found} violations in the router's report, {last} at its last iteration")
    print(f"ci_gate: {gate.level} router DRC: {found} in the report, {last} at the last iteration", flush=True)


def check_slack(gate, reports):
    """Fail on negative setup or hold slack at any corner of the final report."""
    path = reports / "6_corners.rpt"
    rows = 0
    for line in read(path, "final corner report").splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\S+) setup (-?[\d.]+) hold (-?[\d.]+)", line.strip())
        if not match:
            sys.exit(f"ci_gate: unread line in {path}: {line}")
        corner, setup, hold = match.group(1), float(match.group(2)), float(match.group(3))
        rows += 1
        for kind, value in (("setup", setup), ("hold", hold)):
            if value < 0:
                gate.fail("slack", f"{corner}_{kind}", f"{kind} slack {value} ps at {corner}")
        print(f"ci_gate: {gate.level} slack at {corner}: setup {setup} ps, hold {hold} ps", flush=True)
    if rows == 0:
        sys.exit(f"ci_gate: no corner in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True, type=pathlib.Path, help="final database")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--sdc", required=True, nargs="+", type=pathlib.Path,
                        help="one SDC a mode; the layout is checked in the first one's session")
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--drc-report", type=pathlib.Path, help="router report; default REPORTS/5_route_drc.rpt")
    parser.add_argument("--route-log", type=pathlib.Path, help="router log; default LOGS/5_2_route.log")
    parser.add_argument("--feeds", type=pathlib.Path,
                        help="TOML with power.sources, the feed points of a level whose supplies have no pins")
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--edit", type=pathlib.Path, help="Tcl that damages the database, for tests")
    args = parser.parse_args()

    if not args.db.is_file():
        sys.exit(f"ci_gate: missing final database ({args.db})")
    args.out.mkdir(parents=True, exist_ok=True)
    gate = Gate(args.level, read_pending(args.pending))

    # Constraints and layout from the final database
    for number, sdc in enumerate(args.sdc):
        records, log = run_session(args, sdc, number == 0, f"session_{sdc.stem}")
        check_sdc(gate, sdc, log)
        setup = [record for record in records if record[0] == "setup"]
        if len(setup) != 1:
            sys.exit("ci_gate: the session gave no timing set-up report")
        check_setup(gate, sdc, pathlib.Path(setup[0][1]), records)
        if number == 0:
            check_layout(gate, records)

    # Router and final timing reports
    check_drc(gate, args.drc_report or args.reports / "5_route_drc.rpt", args.route_log or args.logs / "5_2_route.log")
    check_slack(gate, args.reports)

    summary = args.out / "gate.txt"
    with open(summary, "w") as handle:
        for line in gate.failures:
            handle.write(f"FAIL {line}\n")
        for line in gate.listed:
            handle.write(f"pending {line}\n")
    if gate.failures:
        print(f"ci_gate: faults in {summary}", flush=True)
        print(f"ci_gate: {args.level} FAILED with {len(gate.failures)} unlisted faults, "
              f"{len(gate.listed)} listed in {args.pending}", flush=True)
        sys.exit(1)
    print(f"ci_gate: {args.level} passed, {len(gate.listed)} faults listed in {args.pending}", flush=True)


if __name__ == "__main__":
    main()
