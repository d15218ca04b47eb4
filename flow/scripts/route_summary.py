#!/usr/bin/env python3
"""Routed level summary from the layout flow's logs and reports."""
import argparse
import pathlib
import re
import sys


def last_match(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit(f"route_summary: no {what} found")
    return found[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--eco", type=pathlib.Path, help="folder of a timing ECO on the routed level")
    parser.add_argument("--eco-logs", type=pathlib.Path, help="the ECO's logs of the fill and final report")
    args = parser.parse_args()

    def read(folder, name):
        path = folder / name
        if not path.exists():
            sys.exit(f"route_summary: missing {path}")
        return path.read_text(errors="replace")

    grt = read(args.logs, "5_1_grt.log")
    route = read(args.logs, "5_2_route.log")
    fill = read(args.logs, "5_3_fillcell.log")
    report = read(args.eco_logs or args.logs, "6_report.log")
    corners = read(args.reports, "6_corners.rpt")
    eco = read(args.eco, "routed_repair.log") if args.eco else None

    # Global route: overflow against the adjusted capacity after the last incremental route
    overflow_lines = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", grt)
    if overflow_lines:
        edges, overflow = overflow_lines[-1]
    elif re.search(r"GRT-0096\] Final congestion report", grt):
        overflow = last_match(grt, r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", "congestion total")
        edges = "?"
    else:
        sys.exit("route_summary: no overflow figure in the global route log")
    wire = last_match(grt, r"GRT-0018\] Total wirelength: (\d+) um", "global route wirelength")

    # Detailed route: violations of the last iteration
    violations = last_match(route, r"Number of violations = (\d+)", "router violation count")
    if "Complete detail routing" not in route:
        sys.exit("route_summary: detailed routing did not complete")

    # The ECO's own routing: markers that its last check left
    if eco is not None:
        violations = last_match(eco, r"^routed_repair: (\d+) router markers left", "router markers after the ECO")
        if "routed_repair: wrote" not in eco:
            sys.exit("route_summary: the timing ECO did not complete")

    # Placed cells without fill and taps, and the design area
    area = last_match(fill, r"Design area (\d+) um\^2 (\d+)% utilization", "design area")
    counts = dict(re.findall(r"^\s+(\S[\w ]*?)\s{2,}(\d+)\s+[\d.]+$", report, re.M))
    if "Total" not in counts:
        sys.exit("route_summary: no cell type report")
    cells = int(counts["Total"]) - int(counts.get("Fill cell", 0)) - int(counts.get("Tap cell", 0))

    # Timing at each corner
    rows = re.findall(r"^(\S+) setup (-?[\d.]+) hold (-?[\d.]+)$", corners, re.M)
    if not rows:
        sys.exit("route_summary: no corner rows in 6_corners.rpt")

    print(f"global route overflow: {overflow} tracks on {edges} gcell edges over the adjusted capacity")
    print(f"global route wirelength: {wire} um")
    print(f"router violations: {violations}")
    print(f"design area: {area[0]} um2 at {area[1]}% utilization{' before the ECO' if eco is not None else ''}")
    print(f"cells without fill and taps: {cells}")
    for corner, setup, hold in rows:
        print(f"{corner}: setup {setup} ps, hold {hold} ps")


if __name__ == "__main__":
    main()
