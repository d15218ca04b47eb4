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


def main():
    parser = argparse.ArgumentParser()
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

    # A stage may read better than sign-off by at most its margin
    failed = 0
    print(f"stage_margins: {'stage':6} {'slack ps':>9} {'optimism':>9} {'margin':>7}")
    for stage, log in zip(STAGES, args.stage_logs):
        slack = read_stage(log, stage)
        optimism = slack - signoff
        margin = float(margins["setup_margin"][stage])
        ok = optimism <= margin
        failed += not ok
        print(f"stage_margins: {stage:6} {slack:9.1f} {optimism:9.1f} {margin:7.1f} {'ok' if ok else 'FAIL'}")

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
