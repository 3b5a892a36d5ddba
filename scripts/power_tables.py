import argparse
import csv
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

SIGNOFF_COMMAND = "signoff run signoff/cmp_lane_fast.toml --record"

MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeram_256x64")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_NAME = re.compile(r"^(clk(buf|load)|eco_clock)|^u_clk_rst\.u_\w+_mux\.u_mux$")
CLOCK_DIVISORS = {1: "core_clk", 2: "mc_clk", 4: "meta_clk"}

# Cells that the flow made take a row by their name. Clock buffer names hold the unit that they
# drive, so they are tested before the hierarchy.
FLOW_ROWS = [
    ("clock tree", re.compile(r"^(clk(buf|load)|eco_clock)")),
    ("spares", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^(hold\d|eco_hold)")),
    ("repair buffers", re.compile(r"^(place|rebuffer|wire|load_slew|max_cap|clone|split)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan buffers", re.compile(r"^(scan_in|scan_en|test_mode)_buffer\d")),
]
UNNAMED = re.compile(r"^_\d+_(_\d+)?$")
UNIT = re.compile(r"^([A-Za-z]\w*(?:\[\d+\])?)\.")
NEIGHBOUR_NET_PINS = 16


def stop(message):
    print(f"power_tables: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file():
        stop(f"missing input {path}")
    return path


def mw(watts):
    return f"{watts * 1e3:.3f}"


def spread(values, scale, digits):
    low = f"{min(values) * scale:.{digits}f}"
    high = f"{max(values) * scale:.{digits}f}"
    return low if low == high else f"{low} to {high}"


def table(header, rows, aligns=None):
    text = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for number, row in enumerate(text):
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


# INPUTS
def read_instances(path):
    instances = {}
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            stop(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                stop(f"{path}:{number}: {len(row)} fields, expected 6")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                stop(f"{path}:{number}: power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                stop(f"{path}:{number}: total_w is not the sum of its parts")
            instances[row[0]] = {"cell": row[1], "internal": internal, "switching": switching,
                                 "leakage": leakage, "total": total}
    if not instances:
        stop(f"{path}: no instance")
    return instances


def read_report(path):
    figures = json.loads(need(path).read_text()).get("figures")
    if not isinstance(figures, dict):
        stop(f"{path}: no figures")
    names = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw")
    values = {}
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            stop(f"{path}: figure {name} is missing")
        values[name] = float(figures[name])
    return values


def read_macro_power(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    table_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(table_mw, dict):
        stop(f"{path}: no [power.macro_mw] table")
    for macro in MACROS:
        if not isinstance(table_mw.get(macro), (int, float)):
            stop(f"{path}: [power.macro_mw] has no {macro}")
    return {macro: float(table_mw[macro]) for macro in MACROS}


def read_activity(path):
    line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    applier = re.compile(r"^(foreach .*\{|set name \[string map .*\]|if \{\[info exists ::so::activity.*\}|\})$")
    activity = {}
    applying = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = line_format.match(line)

            # The file ends with the Tcl loop that hands the table to the timer, and nothing else may follow.
            if applying or not match:
                if match or not applier.match(line.strip()):
                    stop(f"{path}:{number}: unparsed line: {line[:80]}")
                applying = True
                continue
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                stop(f"{path}:{number}: activity that is not a number")
    if not activity:
        stop(f"{path}: no activity")
    return activity


def read_def_nets(path):
    """Instance pins of every net of a DEF, without the routes."""
    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    in_nets = False
    name = None
    collecting = False
    with open(need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                fields = stripped.split(None, 2)
                name = fields[1].replace("\\", "")
                nets[name] = []
                collecting = True
                stripped = fields[2] if len(fields) > 2 else ""
            if not collecting:
                continue
            head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
            for instance, pin in connection.findall(head[0]):
                nets[name].append((instance.replace("\\", ""), pin))
            if len(head) > 1:
                collecting = False
    if not nets:
        stop(f"{path}: no NETS section")
    return nets


def clock_pin_energy(path):
    """Energy of one transition of a macro's clk pin from its Liberty, in joules."""
    text = need(path).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not (cell and load and voltage and pin):
        stop(f"{path}: cell, capacitive_load_unit, voltage_unit or pin(clk) not found")
    scale = {"pf": 1e-12, "ff": 1e-15}.get(load.group(2).lower())
    if scale is None:
        stop(f"{path}: capacitive_load_unit {load.group(2)} not handled")
    energies = []
    for edge in ("rise_power", "fall_power"):
        group = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
        if not group:
            stop(f"{path}: pin(clk) has no {edge}")
        values = [float(value) for value in group.group(1).split(",")]
        if max(values) - min(values) > 1e-6:
            stop(f"{path}: pin(clk) {edge} depends on the slew, which this script does not look up")
        energies.append(values[0] * float(load.group(1)) * scale)
    return cell.group(1), energies


# CLASSES
def cell_class(name, cell):
    if cell in MACROS:
        return "sram"
    if CLOCK_NAME.search(name) or cell.startswith("ICG"):
        return "clock"
    if cell.startswith("SDFH"):
        return "sdfh"
    if SEQUENTIAL_CELL.match(cell):
        return "other_sequential"
    return "combinational"


def class_tables(instances, report, macro_power):
    dynamic = defaultdict(float)
    with_leakage = defaultdict(float)
    cells = Counter()
    leakage = 0.0
    physical = 0
    for name, instance in instances.items():
        if PHYSICAL_CELL.match(instance["cell"]):
            physical += 1
        kind = cell_class(name, instance["cell"])
        dynamic[kind] += instance["internal"] + instance["switching"]
        with_leakage[kind] += instance["total"]
        cells[kind] += 0 if PHYSICAL_CELL.match(instance["cell"]) else 1
        leakage += instance["leakage"]
    macro_count = Counter(instance["cell"] for instance in instances.values() if instance["cell"] in MACROS)
    fixed = sum(macro_power[macro] * count for macro, count in macro_count.items()) * 1e-3

    rows = [
        ("SRAM, Liberty (dynamic)", cells["sram"], mw(dynamic["sram"])),
        ("SRAM, fixed power of the specification", cells["sram"], mw(fixed)),
        ("registers, SDFH", cells["sdfh"], mw(dynamic["sdfh"])),
        ("registers, other sequential", cells["other_sequential"], mw(dynamic["other_sequential"])),
        ("clock network (buffers, loads, ICG, muxes)", cells["clock"], mw(dynamic["clock"])),
        ("combinational and flow buffers", cells["combinational"], mw(dynamic["combinational"])),
        ("leakage, every cell and SRAM", sum(cells.values()), mw(leakage)),
    ]
    total = sum(dynamic.values()) + fixed + leakage
    rows.append(("total", "", mw(total)))
    lines = table(["class", "cells", "mW"], rows)
    difference = total * 1e3 - report["power_mw"]
    lines.append(f"power_mw of report.json {report['power_mw']:.3f}; the unrounded rows sum to {total * 1e3:.6f} "
                 f"({difference:+.6f} mW), so the printed rows add up to it within 0.001 mW per row.")
    lines.append(f"Fixed SRAM power: {', '.join(f'{count} x {macro} at {macro_power[macro]} mW' for macro, count in sorted(macro_count.items()))}.")
    lines.append(f"Rows are internal plus switching power, with leakage in its own row; {physical} fill, tap and "
                 "decap cells carry no power and are not counted.")

    # Sign-off's own groups hold leakage, so the same grouping is repeated with it.
    lines.append("")
    checks = [
        ("macro_power_mw", with_leakage["sram"] + fixed),
        ("clock_power_mw", with_leakage["clock"]),
        ("sequential_power_mw", with_leakage["sdfh"] + with_leakage["other_sequential"]),
        ("combinational_power_mw", with_leakage["combinational"]),
        ("leakage_power_mw", leakage),
    ]
    rows = [(figure, f"{report[figure]:.3f}", mw(value), f"{value * 1e3 - report[figure]:+.6f}")
            for figure, value in checks]
    lines += table(["report.json figure", "report", "these classes", "difference"], rows)
    return lines, fixed


# UNITS
def unit_of(name):
    for row, pattern in FLOW_ROWS:
        if pattern.search(name):
            return row
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if UNNAMED.match(name):
        return None
    return "other flow cells"


def vote_units(units, nets):
    """Gives each unnamed gate the unit that most of its neighbours on small nets have."""
    fixed_rows = {row for row, _ in FLOW_ROWS} | {"other flow cells"}
    candidates = {name for name, unit in units.items() if unit is None}
    small_nets = []
    for members in nets.values():
        names = [instance for instance, pin in members if instance != "PIN"]
        if 2 <= len(names) <= NEIGHBOUR_NET_PINS and any(name in candidates for name in names):
            small_nets.append(names)
    voted = 0
    while candidates:
        votes = defaultdict(Counter)
        for names in small_nets:
            known = [units[name] for name in names
                     if name not in candidates and units.get(name) not in (None, *fixed_rows)]
            if not known:
                continue
            for name in names:
                if name in candidates:
                    votes[name].update(known)
        if not votes:
            break
        for name, counter in votes.items():
            units[name] = counter.most_common(1)[0][0]
            candidates.discard(name)
            voted += 1
    return voted, candidates


def unit_table(instances, nets, fixed):
    units = {}
    for name, instance in instances.items():
        if not PHYSICAL_CELL.match(instance["cell"]) and not instance["cell"].startswith("TIE"):
            units[name] = unit_of(name)
    unnamed = {name for name, unit in units.items() if unit is None}
    voted, left = vote_units(units, nets)
    for name in left:
        units[name] = "unnamed gates without a named neighbour"

    rows = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    for name, unit in units.items():
        instance = instances[name]
        row = rows[unit]
        row[0] += 1
        row[1] += instance["total"]
        if instance["cell"] in MACROS:
            row[2] += instance["total"]
        if name in unnamed:
            row[3] += 1
            row[4] += instance["total"]
    ties = [instance for instance in instances.values() if instance["cell"].startswith("TIE")]
    rows["tie cells"] = [len(ties), sum(instance["total"] for instance in ties), 0.0, 0, 0.0]

    fixed_rows = [row for row, _ in FLOW_ROWS] + ["other flow cells", "tie cells",
                                                  "unnamed gates without a named neighbour"]
    design_rows = sorted((unit for unit in rows if unit not in fixed_rows), key=lambda unit: -rows[unit][1])
    order = design_rows + [unit for unit in fixed_rows if unit in rows]
    printed = [(unit, rows[unit][0], mw(rows[unit][1]), mw(rows[unit][2]), rows[unit][3], mw(rows[unit][4]))
               for unit in order]
    printed.append(("SRAM fixed power of the specification", "", mw(fixed), mw(fixed), "", ""))
    total = sum(row[1] for row in rows.values()) + fixed
    printed.append(("total", sum(row[0] for row in rows.values()), mw(total), "", len(unnamed),
                    mw(sum(row[4] for row in rows.values()))))
    lines = table(["unit", "cells", "mW", "SRAM mW", "unnamed cells", "unnamed mW"], printed)
    lines.append(f"Unnamed gates (_NNNNNN_, {len(unnamed)} cells, from flattening) take the unit that most of "
                 f"their neighbours on nets of at most {NEIGHBOUR_NET_PINS} pins have, repeated until no vote is "
                 f"left: {voted} placed, {len(left)} left over. Their share is in the last two columns.")
    lines.append("SRAM mW is the macros' Liberty power inside the unit, and mW includes it and all leakage.")
    return lines


# SRAMS
def clock_name(toggles, core_toggles):
    ratio = core_toggles / toggles if toggles else 0.0
    for divisor, name in CLOCK_DIVISORS.items():
        if abs(ratio - divisor) < 0.02 * divisor:
            return name
    stop(f"a clock pin toggles {toggles:.4g}/s, which is no divided core_clk ({core_toggles:.4g}/s)")


def gate_power(reference, instances, activity, toggles):
    """One ICG's power, scaled from the reference gate by the clock rate it would see."""
    if reference not in instances:
        stop(f"reference gate {reference} is not in the instance table")
    clock = activity.get(f"{reference}.CLK")
    if clock is None or clock[0] <= 0:
        stop(f"no clock activity on {reference}.CLK")
    return instances[reference]["total"] * toggles / clock[0]


def sram_table(instances, activity, liberty_paths, reference, core_toggles):
    energies = {}
    for path in liberty_paths:
        cell, pair = clock_pin_energy(path)
        energies[cell] = pair
    rows = []
    totals = [0.0, 0.0, 0.0]
    shares = []
    for name in sorted(name for name, instance in instances.items() if instance["cell"] in MACROS):
        instance = instances[name]
        cell = instance["cell"]
        if cell not in energies:
            stop(f"no Liberty given for {cell}")
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        if clock is None or enable is None:
            stop(f"no activity for {name}.clk or {name}.ce_in")
        clock_pin = clock[0] / 2 * sum(energies[cell])
        shares.append(clock_pin / instance["internal"])
        gate = gate_power(reference, instances, activity, clock[0])
        saving = clock_pin * (1 - enable[1]) - gate
        rows.append((name, cell, clock_name(clock[0], core_toggles), mw(instance["total"]), mw(clock_pin),
                     f"{enable[1]:.3f}", mw(gate), mw(saving)))
        totals[0] += instance["total"]
        totals[1] += clock_pin
        totals[2] += saving
    if len(rows) != 10:
        stop(f"{len(rows)} SRAM instances, expected 10")
    rows.append(("total", "", "", mw(totals[0]), mw(totals[1]), "", "", mw(totals[2])))
    lines = table(["instance", "macro", "clock", "Liberty mW", "clk pin mW", "ce duty", "ICG mW", "saving mW"], rows)
    described = "; ".join(f"{cell} {pair[0] * 1e12:.3f} pJ rising, {pair[1] * 1e12:.3f} pJ falling"
                          for cell, pair in sorted(energies.items()))
    leakages = [instance["leakage"] for instance in instances.values() if instance["cell"] in MACROS]
    lines.append(f"clk pin mW is the Liberty clk energy per transition ({described}) times the clk toggle rate "
                 f"of activity.tcl. It is {min(shares) * 100:.2f} to {max(shares) * 100:.2f} % of each macro's "
                 f"internal power, and the rest of the Liberty power is leakage ({spread(leakages, 1e6, 1)} uW each) "
                 "and the switching of the rd_out nets.")
    lines.append("ce duty is the static probability of ce_in in activity.tcl. saving is clk pin power times "
                 f"(1 - duty) minus one ICG, whose power is {reference}'s in the instance table scaled by "
                 "the clock rate. The fixed power of the specification does not change with gating.")
    return lines


# REGISTER BANKS
def clock_pin_energy_of_registers(instances, activity):
    """Internal energy per clock transition of registers whose data pins never toggle."""
    energies = []
    for name, instance in sorted(instances.items()):
        if not instance["cell"].startswith("SDFH"):
            continue
        pins = [activity.get(f"{name}.{pin}") for pin in ("CLK", "D", "QN", "SI", "SE")]
        if None in pins or pins[0][0] <= 0:
            continue
        if all(pin[0] == 0 for pin in pins[1:]):
            energies.append(instance["internal"] / pins[0][0])
    if len(energies) < 20:
        stop(f"only {len(energies)} registers without data toggles, too few to measure the clock pin energy")
    return statistics.median(energies), energies


def leaf_shares(nets, instances):
    """Power of the cell that drives each register clock pin, shared among the pins of its net."""
    share = {}
    drivers = {}
    for members in nets.values():
        clock_pins = [instance for instance, pin in members if pin == "CLK"]
        if not clock_pins:
            continue
        driver = [instance for instance, pin in members if pin in ("Y", "GCLK") and instance in instances]
        if len(driver) != 1:
            continue
        instance = instances[driver[0]]
        sinks = len(members) - 1
        for name in clock_pins:
            share[name] = (instance["internal"] + instance["switching"]) / sinks
            drivers[name] = driver[0]
    return share, drivers


def ranges(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in runs)


def registers_label(names, width=90):
    """u_x.data[2][0]$_DFFE_PP_ ... u_x.data[2][127]$_DFFE_PP_ as u_x.data[2][0:127]."""
    bits = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name.split("$")[0])
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[name.split("$")[0]] = []
    parts = [f"{base}[{ranges(indices)}]" if indices else base for base, indices in sorted(bits.items())]
    label = " ".join(parts)
    while len(label) > width and len(parts) > 1:
        parts.pop()
        label = " ".join(parts) + f" and {len(bits) - len(parts)} more"
    return label


def bank_tables(instances, activity, nets, duty, reference):
    energy, sample = clock_pin_energy_of_registers(instances, activity)
    share, drivers = leaf_shares(nets, instances)
    every_clock_pin = 0.0
    every_internal = 0.0
    for name, instance in instances.items():
        if instance["cell"].startswith("SDFH"):
            pin = activity.get(f"{name}.CLK")
            if pin is None:
                stop(f"no activity for {name}.CLK")
            every_clock_pin += energy * pin[0]
            every_internal += instance["internal"]
    rows = []
    existing = []
    totals = [0, 0.0, 0.0, 0.0]
    unmatched = 0
    for gate in duty["gates"]:
        if gate["cycles"] <= 0:
            stop(f"gate {gate['gate']} saw no clock cycle")
        enabled = gate["enabled_cycles"] / gate["cycles"]
        registers = [name for name in gate["registers"] if name in instances]
        unmatched += len(gate["registers"]) - len(registers)
        if not gate["added"]:
            gclk = activity.get(f"{gate['gate']}.GCLK")
            clock = activity.get(f"{gate['gate']}.CLK")
            if gclk is None or clock is None or clock[0] <= 0:
                stop(f"no activity for existing gate {gate['gate']}")
            existing.append((gate["gate"], len(gate["registers"]), f"{enabled:.3f}", f"{gclk[0] / clock[0]:.3f}"))
            continue
        if not registers:
            stop(f"no register of gate {gate['gate']} is in the routed design")
        clock_pin = 0.0
        leaf = 0.0
        toggles = []
        for name in registers:
            pin = activity.get(f"{name}.CLK")
            if pin is None:
                stop(f"no activity for {name}.CLK")
            if name not in share:
                stop(f"no clock net driver found for {name}.CLK")
            toggles.append(pin[0])
            clock_pin += energy * pin[0]
            leaf += share[name]
        gate_w = gate_power(reference, instances, activity, max(toggles))
        saving = (clock_pin + leaf) * (1 - enabled) - gate_w
        leaves = len({drivers[name] for name in registers})
        rows.append([gate["clock"], len(registers), f"{enabled:.3f}", mw(clock_pin), mw(leaf), leaves,
                     mw(saving), registers_label(registers), saving])
        totals[0] += len(registers)
        totals[1] += clock_pin
        totals[2] += leaf
        totals[3] += saving
    rows.sort(key=lambda row: -row[-1])
    printed = [row[:-1] for row in rows]
    printed.append(("total", totals[0], "", mw(totals[1]), mw(totals[2]), "", mw(totals[3]), ""))
    lines = table(["clock", "flops", "duty", "clk pin mW", "leaf share mW", "leaves", "saving mW", "registers"],
                  printed, ["<", ">", ">", ">", ">", ">", ">", "<"])
    positive = sum(row[-1] for row in rows if row[-1] > 0)
    left = ", ".join(f"{count} {kind}" for kind, count in duty["enable_flops_left"].items())
    lines.append(f"{len(rows)} banks of at least {duty['min_bank']} flops; the banks with a positive saving give "
                 f"{positive * 1e3:.3f} mW. Each row is one enable net of the generic netlist, and duty is the share "
                 "of the cycles of the clock in the first column in which it is high.")
    lines.append(f"Flops that keep an enable: {left}. A synchronous reset that wins over the enable, or a bank "
                 f"under {duty['min_bank']} flops, keeps them from a gate.")
    lines.append(f"clk pin mW is {energy * 1e15:.3f} fJ per clock transition (median internal energy of the "
                 f"{len(sample)} SDFH whose D, QN, SI and SE never toggle, range {min(sample) * 1e15:.3f} to "
                 f"{max(sample) * 1e15:.3f} fJ) times each flop's CLK toggle rate in activity.tcl. Over every SDFH "
                 f"this gives {mw(every_clock_pin)} mW against their internal power of {mw(every_internal)} mW.")
    lines.append("leaf share mW is the dynamic power of the buffer or gate that drives each flop's clock net, "
                 "divided among the pins of that net. saving is both times (1 - duty) minus one ICG "
                 f"({reference}'s power scaled by the clock rate).")
    if unmatched:
        lines.append(f"{unmatched} flops of the generic netlist have no instance of that name in the routed design.")

    lines.append("")
    lines.append("Duty of the RTL's own gates, measured the same way, against sign-off's activity (GCLK over CLK toggles):")
    lines += table(["gate", "flops on GCLK", "duty here", "activity.tcl"], existing)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off power run")
    parser.add_argument("--run", required=True, help="run name for the header")
    parser.add_argument("--instances", type=Path, required=True, help="power/instances.tsv of sign-off")
    parser.add_argument("--report", type=Path, required=True, help="report.json of sign-off")
    parser.add_argument("--limits", type=Path, required=True, help="limits TOML with [power.macro_mw]")
    parser.add_argument("--activity", type=Path, help="activity/activity.tcl of sign-off, for the gating estimates")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the run")
    parser.add_argument("--sram-lib", type=Path, action="append", help="Liberty of a macro, for the gating estimates")
    parser.add_argument("--duty", type=Path, help="JSON written by scripts/enable_duty.py, for the gating estimates")
    parser.add_argument("--gate-reference", default="g_enc[0].u_enc_lane.u_clk_gate.u_icg")
    parser.add_argument("--core-period-ns", type=float, default=0.9)
    args = parser.parse_args()

    instances = read_instances(args.instances)
    report = read_report(args.report)
    macro_power = read_macro_power(args.limits)
    nets = read_def_nets(args.def_file)

    class_lines, fixed = class_tables(instances, report, macro_power)
    body = ["", "POWER BY CLASS", ""] + class_lines + ["", "POWER BY UNIT", ""] + unit_table(instances, nets, fixed)
    command = f"Generated by scripts/power_tables.py: python3 {' '.join(sys.argv)}"

    # CLASSES AND UNITS ONLY
    estimates = [args.activity, args.sram_lib, args.duty]
    if not any(estimates):
        print("\n".join([command,
                         f"Run {args.run}, sign-off's power run at TT on test workload: {args.instances}, "
                         f"{args.report}; fixed SRAM power from {args.limits}; nets from {args.def_file}."] + body))
        return
    if not all(estimates):
        stop("the gating estimates need --activity, --sram-lib and --duty together")

    activity = read_activity(args.activity)
    duty = json.loads(need(args.duty).read_text())
    for key in ("command", "synth_inputs", "test", "period_ns", "min_bank", "enable_flops_left", "gates"):
        if key not in duty:
            stop(f"{args.duty}: no {key}")
    for gate in duty["gates"]:
        for key in ("gate", "added", "clock", "registers", "cycles", "enabled_cycles"):
            if key not in gate:
                stop(f"{args.duty}: gate {gate.get('gate', '?')} has no {key}")
    core = activity.get("core_clk")
    if core is None:
        stop("no activity for port core_clk")
    if abs(2 / core[0] * 1e9 - args.core_period_ns) > 0.001:
        stop(f"core_clk toggles {core[0]:.5g}/s in activity.tcl, not a {args.core_period_ns} ns period")

    lines = [command,
             f"Run {args.run}, sign-off's power run at TT on test workload ({SIGNOFF_COMMAND}): {args.instances}, "
             f"{args.report}, {args.activity}; fixed SRAM power from {args.limits}; clock nets from {args.def_file}; "
             f"enable duty from {args.duty} ({duty['command']}: generic netlist of the RTL that "
             f"{duty['synth_inputs']} lists, one gate per enable, test {duty['test']} at {duty['period_ns']} ns)."]
    lines += body
    lines += ["", "SRAM CLOCK GATING", ""]
    lines += sram_table(instances, activity, args.sram_lib, args.gate_reference, core[0])
    lines += ["", "REGISTER BANK CLOCK GATING", ""]
    lines += bank_tables(instances, activity, nets, duty, args.gate_reference)
    print("\n".join(lines))

if __name__ == "__main__":
    main()
