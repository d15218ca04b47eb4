#!/usr/bin/env python3
# Ten worst paths in short: start, end, slack, logic depth and wire

import json
import sys
from pathlib import Path


def summarize(check):
    points = check["source_path"]
    if not points:
        raise SystemExit(f"error: path to {check['endpoint']} has no points")
    cells = {p["instance"] for p in points[1:-1] if p.get("instance")}
    wire_delay = 0.0
    wire_length = 0.0
    for before, after in zip(points, points[1:]):
        if before.get("instance") != after.get("instance"):
            wire_delay += after["arrival"] - before["arrival"]
            wire_length += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
    span = abs(points[-1]["x"] - points[0]["x"]) + abs(points[-1]["y"] - points[0]["y"])
    return {
        "slack_ps": check["slack"] * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "depth": len(cells),
        "arrival_ps": check["data_arrival_time"] * 1e12,
        "wire_ps": wire_delay * 1e12,
        "wire_um": wire_length * 1e6,
        "span_um": span * 1e6,
    }


def main():
    path = Path(sys.argv[1])
    checks = json.loads(path.read_text()).get("checks")
    if not checks:
        raise SystemExit(f"error: no timing paths in {path}")
    rows = sorted((summarize(check) for check in checks), key=lambda row: row["slack_ps"])[:10]
    lines = [f"{'slack ps':>9} {'depth':>5} {'arrival':>8} {'wire ps':>8} {'wire um':>8} {'span um':>8}  start -> end"]
    for row in rows:
        lines.append(f"{row['slack_ps']:9.1f} {row['depth']:5d} {row['arrival_ps']:8.1f} {row['wire_ps']:8.1f} "
                     f"{row['wire_um']:8.1f} {row['span_um']:8.1f}  {row['start']} -> {row['end']}")
    text = "\n".join(lines) + "\n"
    out = path.with_suffix(".summary.txt")
    out.write_text(text)
    print(text, end="")
    print(f"timing_summary: worst setup slack {rows[0]['slack_ps']:.1f} ps, wrote {out}")


if __name__ == "__main__":
    main()
