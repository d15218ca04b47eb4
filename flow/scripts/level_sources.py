#!/usr/bin/env python3
"""Content stamp of the RTL that one level is built from.

Each RTL file holds one module named as the file. Starting at the level's top module, every
module that is instantiated is followed through the files of design.json, and the package and
the extra files given are added. Blocks that are built on their own are not followed. The stamp lists each file with its SHA-256 checksum, and is
written only when it differs from the one in place, so that a make rule that depends on it is
redone when the content of its inputs changes, not their dates.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

IDENTIFIER = re.compile(r"\b([A-Za-z_][A-Za-z0-9_]*)\s*(?:#\s*\(|\b[A-Za-z_][A-Za-z0-9_]*\s*\()")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", required=True, help="the level's top module")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules built on their own, not followed")
    parser.add_argument("--extra", nargs="*", default=[], help="other inputs of the step")
    parser.add_argument("--out", required=True, help="stamp file")
    args = parser.parse_args()

    files = json.loads(Path(args.design).read_text())["files"]
    modules = {Path(name).stem: name for name in files}
    if args.top not in modules:
        raise SystemExit(f"error: no file of module {args.top} in {args.design}")
    needed = [name for name in files if name.endswith("_pkg.sv")]
    queue = [args.top]
    seen = set()
    while queue:
        module = queue.pop()
        if module in seen:
            continue
        seen.add(module)
        needed.append(modules[module])
        text = strip_comments(Path(modules[module]).read_text())
        for match in IDENTIFIER.finditer(text):
            name = match.group(1)
            if name in modules and name not in seen and name not in args.blackbox:
                queue.append(name)

    lines = []
    for name in sorted(set(needed)) + list(args.extra):
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"error: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    stamp = "\n".join(lines) + "\n"
    out = Path(args.out)
    if out.is_file() and out.read_text() == stamp:
        print(f"level_sources: {args.top} unchanged ({len(lines)} inputs)")
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(stamp)
    print(f"level_sources: {args.top} changed, stamp written to {out} ({len(lines)} inputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
