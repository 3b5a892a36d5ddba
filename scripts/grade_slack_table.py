import argparse
import re
import sys
from pathlib import Path

FIELDS = ["kind", "slack", "start", "end", "start_clock", "end_clock", "start_type", "end_type",
          "start_master", "end_master", "end_instance", "end_pin"]
KINDS = ["setup", "hold"]
PORTS = [("host_", "host port"), ("mc_", "mc port"), ("meta_", "meta port")]
DIVIDED_CLOCKS = {"mc_clk", "meta_clk"}
TOOL_MESSAGES = ("[INFO ", "[WARNING ")
FIXED_CLASSES = ["host port in", "host port out", "mc port in", "mc port out", "meta port in", "meta port out",
                 "other ports", "SRAM read", "SRAM write", "clock-gate enable", "core to mc/meta",
                 "mc/meta to core"]


def fail(text):
    sys.exit(f"grade_slack_table: {text}")


def read_log(path):
    paths = []
    clocks = {}
    totals = {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        where = f"{path}:{number}"
        try:
            if words[0] == "path":
                if len(words) != len(FIELDS) + 1 or words[1] not in KINDS:
                    raise ValueError
                item = dict(zip(FIELDS, words[1:]))
                item["slack"] = float(item["slack"])
                paths.append(item)
            elif words[0] == "clock":
                if len(words) != 4:
                    raise ValueError
                clocks[words[1]] = [None if value == "-" else float(value) for value in words[2:]]
            elif words[0] == "total":
                if len(words) != 3 or words[1] not in KINDS:
                    raise ValueError
                totals[words[1]] = int(words[2])
            elif line.strip() and not line.startswith(TOOL_MESSAGES):
                raise ValueError
        except ValueError:
            fail(f"{where}: cannot parse '{line.rstrip()}'")

    # Truncated log
    if not clocks:
        fail(f"{path} has no clock lines: the run did not finish")
    for kind in KINDS:
        if kind not in totals:
            fail(f"{path} has no total for {kind}: the run did not finish")
        found = sum(1 for item in paths if item["kind"] == kind)
        if found != totals[kind]:
            fail(f"{path} has {found} {kind} paths, its total says {totals[kind]}")
    endpoints = [(item["kind"], item["end"]) for item in paths]
    if len(set(endpoints)) != len(endpoints):
        fail(f"{path} names an endpoint twice")
    return paths, clocks


# Lane instances such as g_dec[0] to g_dec[3], or u_enc_lane_0 to u_enc_lane_3, count as one unit.
def unit(instance):
    name = instance.replace("\\", "")
    if "." not in name:
        return "top"
    first = name.split(".")[0]
    first = re.sub(r"\[\d+\]$", "[*]", first)
    return re.sub(r"_\d+$", "_*", first)


def classify(item):
    start_port = item["start_type"] == "port"
    end_port = item["end_type"] == "port"
    for prefix, label in PORTS:
        if start_port and item["start"].startswith(prefix):
            return f"{label} in"
        if end_port and item["end"].startswith(prefix):
            return f"{label} out"
    if start_port or end_port:
        return "other ports"
    if item["start_type"] == "macro":
        return "SRAM read"
    if item["end_type"] == "macro":
        return "SRAM write"
    if item["end_master"].startswith("ICG") and item["end_pin"] == "ENA":
        return "clock-gate enable"
    if item["start_clock"] == "core_clk" and item["end_clock"] in DIVIDED_CLOCKS:
        return "core to mc/meta"
    if item["start_clock"] in DIVIDED_CLOCKS and item["end_clock"] == "core_clk":
        return "mc/meta to core"
    return f"reg to reg {unit(item['end_instance'])}"


def corner_log(text):
    corner, separator, path = text.partition("=")
    if not separator or not corner or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=FILE")
    return corner, Path(path)


parser = argparse.ArgumentParser()
parser.add_argument("--log", type=corner_log, action="append", required=True, metavar="CORNER=FILE")
args = parser.parse_args()

corners = [corner for corner, _ in args.log]
if len(set(corners)) != len(corners):
    fail("a corner is named twice")
for corner, path in args.log:
    if not path.is_file():
        fail(f"no log {path} for corner {corner}")

# CLASSES
rows = {}
clock_rows = []
for corner, path in args.log:
    paths, clocks = read_log(path)
    for item in paths:
        row = rows.setdefault((classify(item), corner, item["kind"]), [])
        row.append(item["slack"])
    for kind in KINDS:
        counted = sum(len(slacks) for (_, row_corner, row_kind), slacks in rows.items()
                      if row_corner == corner and row_kind == kind)
        failing = [item["slack"] for item in paths if item["kind"] == kind]
        if counted != len(failing):
            fail(f"{path}: classes hold {counted} {kind} endpoints of {len(failing)}")
        rows[("all", corner, kind)] = failing
    for clock, (setup, hold) in sorted(clocks.items()):
        clock_rows.append((clock, corner, setup, hold))

# TABLE
units = sorted({name for name, _, _ in rows} - set(FIXED_CLASSES) - {"all"})
order = FIXED_CLASSES + units + ["all"]
lines = [("class", "corner", "kind", "failing", "tns_ps", "worst_ps")]
for name in order:
    for corner in corners:
        for kind in KINDS:
            slacks = rows.get((name, corner, kind), [])
            if not slacks and name != "all":
                continue
            worst = f"{min(slacks):.1f}" if slacks else "-"
            lines.append((name, corner, kind, str(len(slacks)), f"{sum(slacks):.1f}", worst))
widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
for line in lines:
    print("  ".join(text.ljust(width) if column < 3 else text.rjust(width)
                    for column, (text, width) in enumerate(zip(line, widths))))

# WORST SLACK BY CLOCK
print()
print(f"{'clock':10} {'corner':6} {'setup_ps':>9} {'hold_ps':>9}")
for clock, corner, setup, hold in clock_rows:
    setup_text = "-" if setup is None else f"{setup:.1f}"
    hold_text = "-" if hold is None else f"{hold:.1f}"
    print(f"{clock:10} {corner:6} {setup_text:>9} {hold_text:>9}")
