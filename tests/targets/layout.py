# DEF and LEF readers for the target checks

import re
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


class CheckError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        raise CheckError(f"{path} has no units, die area or COMPONENTS section")
    scale = int(units.group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section, flags=re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            components[name] = {"master": master, "x": int(place.group(2)) / scale,
                                "y": int(place.group(3)) / scale, "orient": place.group(4)}
        else:
            components[name] = {"master": master, "x": None, "y": None, "orient": None}
    count = re.search(r"\nCOMPONENTS (\d+) ;", text)
    if not count or int(count.group(1)) != len(components):
        raise CheckError(f"{path}: read {len(components)} components, the header gives {count.group(1) if count else 'none'}")
    rows = [(int(x) / scale, int(y) / scale, int(nx) * int(sx) / scale, int(ny) * int(sy) / scale if int(sy) else 0)
            for x, y, nx, ny, sx, sy in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.M)]
    return {"die": [int(v) / scale for v in die.groups()], "components": components, "rows": rows}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = {"width": None, "height": None, "class": None}
            elif macro and words[0] == "CLASS":
                sizes[macro]["class"] = words[1].rstrip(";")
            elif macro and words[0] == "SIZE":
                sizes[macro]["width"] = float(words[1])
                sizes[macro]["height"] = float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def footprint(component, sizes):
    size = sizes.get(component["master"])
    if not size or size["width"] is None:
        raise CheckError(f"no LEF size for {component['master']}")
    width, height = size["width"], size["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return width, height
