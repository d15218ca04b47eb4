#!/usr/bin/env python3
# Stage slack against the extracted sign-off slack

import argparse
import json
import re
import sys
from pathlib import Path

STAGES = ("place", "cts", "grt")


def read_stage(path, stage, group="core_clk"):
    text = Path(path).read_text()
    found = re.search(rf"^stage_wns: {stage} {group} (-?\d+(?:\.\d+)?)$", text, flags=re.M)
    if not found:
        raise ValueError(f"no {group} slack for {stage} in {path}")
    return float(found.group(1))


def read_flow_report(path):
    found = re.findall(r"^worst slack max (-?\d+(?:\.\d+)?)$", Path(path).read_text(), flags=re.M)
    if not found:
        raise ValueError(f"no worst slack in {path}")
    return float(found[-1])


def read_routed(path):
    """Setup slack at SS in the flow's extracted report of the routed level, before any ECO."""
    found = re.search(r"^slow setup (-?\d+(?:\.\d+)?) ", Path(path).read_text(), flags=re.M)
    if not found:
        raise ValueError(f"no slow setup slack in {path}")
    return float(found.group(1))


def derive(args):
    """Margin of each stage: its worst optimism over the levels' records, plus the guard."""
    records = [json.loads(Path(path).read_text()) for path in args.records]
    table = {"generated_by": "make stage-margin-table (tests/targets/stage_margins.py)", "run": args.run,
             "unit": "ps", "guard": args.guard, "setup_margin": {}, "levels": {}}
    for record in records:
        table["levels"][record["level"]] = record
    print(f"stage_margins: {'stage':6} " + " ".join(f"{record['level']:>12}" for record in records) + f" {'margin':>7}")
    for stage in STAGES:
        optimism = [record["stages"][stage] - record["signoff"] for record in records]
        margin = round(max(0.0, max(optimism)) + args.guard)
        table["setup_margin"][stage] = margin
        print(f"stage_margins: {stage:6} " + " ".join(f"{value:12.1f}" for value in optimism) + f" {margin:7d}")
    Path(args.table).write_text(json.dumps(table, indent=2) + "\n")
    print(f"stage_margins: table written to {args.table}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--derive", action="store_true", help="derive the margins from the levels' records")
    parser.add_argument("--records", nargs="+", help="records of the levels, with --derive")
    parser.add_argument("--guard", type=float, default=10.0, help="ps added to the worst optimism, with --derive")
    parser.add_argument("--run", help="name of the run behind the records, with --derive")
    parser.add_argument("--table", help="margin table to write, with --derive")
    parser.add_argument("--routed", help="the flow's extracted report of the routed level before any ECO")
    parser.add_argument("--record", help="JSON of this level's stage, routed and sign-off slack")
    args, _ = parser.parse_known_args()
    if args.derive:
        if not (args.records and args.run and args.table):
            raise ValueError("--derive needs --records, --run and --table")
        return derive(args)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage-logs", nargs=3, required=True, metavar=("PLACE", "CTS", "GRT"))
    parser.add_argument("--signoff", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--margins", required=True, help="stage_margins.json of the technology set-up")
    parser.add_argument("--flow-logs", nargs=2, metavar=("PLACE", "CTS"),
                        help="the flow's own placement and clock tree logs, to hold the re-timed stages to")
    args = parser.parse_args()

    # The flow reports no summary after global route, so every stage is timed again; the
    # flow's own figures at placement and CTS must agree with that to within 0.1 ps.
    if args.flow_logs:
        for stage, log, stage_log in zip(STAGES, args.flow_logs, args.stage_logs):
            flow, again = read_flow_report(log), read_stage(stage_log, stage, "all")
            print(f"stage_margins: {stage} worst slack {flow:.2f} ps in the flow's log, {again:.2f} ps timed again")
            if abs(flow - again) > 0.1:
                raise ValueError(f"the {stage} stage timed again differs from the flow's {log}")

    margins = json.loads(Path(args.margins).read_text())
    if margins.get("unit") != "ps":
        raise ValueError(f"margins in {margins.get('unit')}, expected ps")
    report = json.loads(Path(args.signoff).read_text())
    figures = report.get("figures", {})
    if "setup_slack_ns" not in figures:
        raise ValueError(f"{args.signoff} has no setup_slack_ns (verdict {report.get('verdict')}, not run {report.get('not_run')})")
    signoff = figures["setup_slack_ns"] * 1000.0
    print(f"stage_margins: {args.level} sign-off setup slack {signoff:.1f} ps from {args.signoff} (verdict {report.get('verdict')})")

    # The routed slack before an ECO shows what a large ECO may hide
    routed = read_routed(args.routed) if args.routed else None
    if routed is not None:
        print(f"stage_margins: {args.level} routed setup slack {routed:.1f} ps before any ECO, from {args.routed}")

    # A stage may read better than sign-off by at most its margin
    failed = 0
    stages = {}
    print(f"stage_margins: {'stage':6} {'slack ps':>9} {'optimism':>9} {'margin':>7}" + ("  vs routed" if routed is not None else ""))
    for stage, log in zip(STAGES, args.stage_logs):
        slack = read_stage(log, stage)
        stages[stage] = slack
        optimism = slack - signoff
        margin = float(margins["setup_margin"][stage])
        ok = optimism <= margin
        failed += not ok
        beside = f"  {slack - routed:9.1f}" if routed is not None else ""
        print(f"stage_margins: {stage:6} {slack:9.1f} {optimism:9.1f} {margin:7.1f} {'ok' if ok else 'FAIL'}{beside}")
    if args.record:
        Path(args.record).write_text(json.dumps({"level": args.level, "stages": stages, "routed": routed,
                                                 "signoff": signoff, "signoff_report": args.signoff}, indent=2) + "\n")

    if failed:
        print(f"stage_margins: FAIL, {args.level} has {failed} stages more optimistic than their margin")
        return 1
    print(f"stage_margins: PASS, {args.level}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, OSError, TypeError, ValueError) as error:
        print(f"stage_margins: FAIL, {error}")
        sys.exit(1)
