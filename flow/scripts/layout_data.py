# Netlist, LEF and interface readers for the floorplan scripts

import math
import re
from pathlib import Path

# Planned sizes and margins shared by both levels
TARGET_UTILIZATION = 0.62
STRIP_ASPECT = 4.0
CHANNEL_UM = 10.8
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN_X = 1.08
CORE_MARGIN_Y = 1.08

# The station's own cells fill well under a micron of band; the least band keeps 32 rows for the
# repeaters that repair adds and for the drops from the trunk to the slices' pins.
LEAST_BAND = 8.64

# Scan twins of the plain flops, swapped in after the floorplan
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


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
                sizes[macro] = {"width": 0.0, "height": 0.0, "class": "CORE"}
            elif macro and words[0] == "CLASS":
                sizes[macro]["class"] = words[1].rstrip(";")
            elif macro and words[0] == "SIZE":
                sizes[macro]["width"] = float(words[1])
                sizes[macro]["height"] = float(words[3])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_modules(netlist):
    """Split a structural netlist into modules: header ports and instances."""
    text = Path(netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        ports = []
        for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", body):
            direction, msb, lsb, names = decl.group(1), decl.group(3), decl.group(4), decl.group(5)
            for port in names.split(","):
                port = port.strip()
                if not port:
                    continue
                if msb is None:
                    ports.append((port, direction, None))
                else:
                    step = 1 if int(lsb) <= int(msb) else -1
                    for bit in range(int(lsb), int(msb) + step, step):
                        ports.append((port, direction, bit))
        instances = []
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


def flat_instances(modules, top, prefix=""):
    """Leaf instances of a module, with hierarchical names; undefined or empty modules are leaves."""
    leaves = []
    for master, name in modules[top]["instances"]:
        child = modules.get(master)
        if child and child["instances"]:
            leaves.extend(flat_instances(modules, master, prefix + name + "/"))
        else:
            leaves.append((master, prefix + name))
    return leaves


def cell_area(master, sizes, scan_twins=True):
    if scan_twins:
        flop = SCAN_TWIN.match(master)
        if flop:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
    size = sizes.get(master)
    if size is None:
        raise SystemExit(f"error: no LEF size for cell {master}")
    return size["width"] * size["height"]


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def strip_plan(slice_area, top_area, band_area, channel=CHANNEL_UM):
    """Solve the top's core height for a strip of STRIP_ASPECT:1.

    The core is eight slices, six channels of the slice height between them (three in each half),
    the band under the slices and the allocation column, both filled at the target utilization:
    W * H = 8 S + 6 c h + T  with W = 4 H and h = H - b.
    """
    band = band_area / TARGET_UTILIZATION
    total = top_area / TARGET_UTILIZATION
    band_height = LEAST_BAND
    for _ in range(50):
        a2 = STRIP_ASPECT
        b = -6 * channel
        c = -(8 * slice_area - 6 * channel * band_height + total)
        height = (-b + math.sqrt(b * b - 4 * a2 * c)) / (2 * a2)
        width = STRIP_ASPECT * height
        band_length = width - (total - band) / height
        new_band_height = max(LEAST_BAND, band / max(band_length, 1.0))
        if abs(new_band_height - band_height) < 1e-3:
            break
        band_height = new_band_height
    slice_height = height - band_height
    return {
        "core_height": height,
        "core_width": width,
        "band_height": band_height,
        "slice_height": slice_height,
        "slice_width": slice_area / slice_height,
    }


def read_package(path):
    """Integer localparams of the RTL package, evaluated in order."""
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
        expression = match.group(2)
        for name, value in values.items():
            expression = re.sub(rf"\b{name}\b", str(value), expression)
        values[match.group(1)] = int(eval(expression, {"__builtins__": {}}))
    return values


def tracks(layer_offset, pitch, start, end):
    first = math.ceil((start - layer_offset) / pitch - 1e-9)
    last = math.floor((end - layer_offset) / pitch + 1e-9)
    return [round(layer_offset + k * pitch, 4) for k in range(first, last + 1)]


def read_stripes(pdn_tcl, layer):
    """Width, spacing, pitch and offset of the straps that a grid script draws on one layer."""
    for line in Path(pdn_tcl).read_text().splitlines():
        if "add_pdn_stripe" in line and f"-layer {layer}" in line and "-followpins" not in line:
            values = {}
            for key in ("width", "spacing", "pitch", "offset"):
                found = re.search(rf"-{key}\s+\{{?([\d.]+)", line)
                values[key] = float(found.group(1)) if found else 0.0
            return values
    return None
