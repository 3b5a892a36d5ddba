import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"]

CHAINS = 8
EXTRA_SHIFTS = 256
CLOCK_TO_OUTPUT = "50ps"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
STORAGE = ("DFF", "SDF", "DHL", "DLL")
LATCHES = ("DHL", "DLL")
INVERTERS = ("INV", "CKINV")
BUFFERS = ("BUF", "HB")

failures = []


def stop(name, message):
    print(f"{name}: FAIL ({message})")
    sys.exit(1)


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def run(command, log, timeout, name, what, **options):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        stop(name, f"{what} ran past {timeout} s, see {log}")
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout)
    return result


# KIT MODELS
def kit_ports(paths):
    ports = {}
    for path in paths:
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", path.read_text(),
                                 re.M | re.S):
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs.update(part.strip() for part in declaration.group(1).split(","))
            order = [part.strip() for part in match.group(2).split(",")]
            ports[match.group(1)] = (order, outputs)
    return ports


# NETLIST
def read_netlist(path):
    text = path.read_text()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases[net_name(left)] = net_name(right)
            continue
        header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not header:
            raise ValueError(f"cannot read statement: {statement[:80]}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", header.group(3))}
        instances[net_name(header.group(2))] = (header.group(1), pins)
    return instances, aliases


def pin_nets(text):
    if text.startswith("{"):
        return [net_name(part) for part in text.strip("{}").split(",")]
    return [text]


def macro_ports(paths):
    return {path.stem: set(re.findall(r"^\s*output\s+logic\s*(?:\[[^]]*\])?\s*(\w+)", path.read_text(), re.M))
            for path in paths}


def driver_map(instances, ports, macro_outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = outputs_of(cell, ports, macro_outputs)
        for pin, text in pins.items():
            if pin in outputs:
                for net in pin_nets(text):
                    drivers[net] = name
    return drivers


def outputs_of(cell, ports, macro_outputs):
    if cell in macro_outputs:
        return macro_outputs[cell]
    model = f"{base_cell(cell)}_ASAP7_75t_R"
    return ports[model][1] if model in ports else set()


# SHIFT CONE
# Only the cells that can reach a scan_out port in shift mode are simulated: the clock and scan
# enable trees, the chains and the registers. The data input of every register and the enable of
# every clock gate are driven unknown instead of by their logic. With scan_en and test_mode set the
# kit models give a known output whatever these pins carry, so an unknown reaching scan_out means
# the shift depends on the functional logic, and the check fails.
CUT_PINS = {"SDF": ("D",), "ICG": ("ENA",)}


def shift_cone(instances, aliases, drivers, ports, macro_outputs, chains):
    cut = {}
    kept = set()
    pending = [f"scan_out[{index}]" for index in chains]
    while pending:
        net = pending.pop()
        while net in aliases:
            net = aliases[net]
        name = drivers.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        cell, pins = instances[name]
        outputs = outputs_of(cell, ports, macro_outputs)
        skipped = next((value for key, value in CUT_PINS.items() if (base_cell(cell) or "").startswith(key)), ())
        for pin, source in pins.items():
            if pin in outputs:
                continue
            if pin in skipped:
                cut[name] = cut.get(name, ()) + (pin,)
            else:
                pending.extend(pin_nets(source))
    return kept, cut


def base_cell(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else None


# CHAIN STRUCTURE
# Each chain is walked back from its scan_out port through buffers, inverters and lock-up latches to
# the scan flop that drives it, then on from that flop's SI pin, until a scan_in port is reached.
def trace_chains(instances, aliases, drivers):
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    chains = []
    for index in range(CHAINS):
        flops, inverters, latches = [], 0, 0
        net = resolve(f"scan_out[{index}]")
        visited = set()
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                if net != f"scan_in[{index}]":
                    fail(f"chain {index} starts at {net}")
                break
            name = drivers.get(net)
            if name is None:
                fail(f"chain {index} breaks at net {net}, which has no driver")
                break
            if name in visited:
                fail(f"chain {index} loops at {name}")
                break
            visited.add(name)
            cell, pins = instances[name]
            base = base_cell(cell) or cell
            if base.startswith("SDF"):
                flops.append(name)
                net = pins["SI"]
            elif base.startswith(LATCHES):
                latches += 1
                net = pins["D"]
            elif base.startswith(INVERTERS):
                inverters += 1
                net = pins["A"]
            elif base.startswith(BUFFERS):
                net = pins["A"]
            else:
                fail(f"chain {index} passes through {name} ({cell})")
                break
            net = resolve(net)
        flops.reverse()
        chains.append({"flops": flops, "inverters": inverters, "latches": latches})
    return chains


def read_chain_file(path):
    chains = [[] for _ in range(CHAINS)]
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "position", "instance"]:
        raise ValueError(f"{path} has no chain, position, instance header")
    for line in lines[1:]:
        chain, position, instance = line.split("\t")[:3]
        chains[int(chain)].append((int(position), unescape(instance)))
    return [[instance for _, instance in sorted(chain)] for chain in chains]


def read_unchained(path):
    unchained = {}
    for line in path.read_text().splitlines()[1:]:
        if line.strip():
            instance, reason = line.split("\t", 1)
            unchained[unescape(instance)] = reason
    return unchained


def check_structure(instances, traced, listed, unchained):
    for index in range(CHAINS):
        if not listed[index]:
            fail(f"chain {index} is missing from the chain file")
        for instance in listed[index]:
            if instance not in instances:
                fail(f"chain {index} lists {instance}, which is not in the netlist")
            elif not (base_cell(instances[instance][0]) or "").startswith("SDF"):
                fail(f"chain {index} lists {instance}, which is a {instances[instance][0]}")
        flops = traced[index]["flops"]
        if flops != listed[index]:
            position = next((i for i, (a, b) in enumerate(zip(flops, listed[index])) if a != b),
                            min(len(flops), len(listed[index])))
            fail(f"chain {index} in the netlist differs from the chain file from position {position} "
                 f"({len(flops)} registers against {len(listed[index])})")

    chain_of = {}
    for index in range(CHAINS):
        for instance in traced[index]["flops"]:
            if instance in chain_of:
                fail(f"{instance} is on chains {chain_of[instance]} and {index}")
            chain_of[instance] = index
    storage = [name for name, (cell, _) in instances.items()
               if (base_cell(cell) or "").startswith(STORAGE) and not base_cell(cell).startswith(LATCHES)]
    missing = [name for name in storage if name not in chain_of and name not in unchained]
    for name in missing[:10]:
        fail(f"{name} ({instances[name][0]}) is on no chain")
    if len(missing) > 10:
        fail(f"{len(missing) - 10} more registers are on no chain")
    for name in unchained:
        if name in chain_of:
            fail(f"{name} is listed as left out but is on chain {chain_of[name]}")
    return len(storage)


# BROKEN COPY
# The bad netlist bypasses one register in the middle of a chain, so the chain is one register
# shorter and its parity flips.
def break_chain(netlist, broken, instances, listed, index):
    chain = listed[index]
    skipped = chain[len(chain) // 2]
    follower = chain[len(chain) // 2 + 1]
    bypass = instances[skipped][1]["SI"]
    text = netlist.read_text()
    header = re.compile(r"(\s\\?" + re.escape(follower) + r"\s*\(.*?\.SI\()([^()]*)(\))", re.S)
    text, count = header.subn(lambda match: match.group(1) + bypass + " " + match.group(3), text, count=1)
    if count != 1:
        raise ValueError(f"cannot find {follower} in {netlist}")
    broken.write_text(text)
    return skipped


# SIMULATION NETLIST
# Every threshold voltage is simulated with the kit's RVT model, which has the same function. Each
# storage cell gets a 50 ps clock-to-output delay through a wrapper: the clock tree has no delay in
# simulation, so a register whose clock passes more buffers or a clock gate would otherwise sample
# its neighbour's new output in the same time step.
def simulation_netlist(netlist, target, wrapper_file, instances, ports, kept, cut):
    used = sorted({instances[name][0] for name in kept})
    missing = [cell for cell in used if cell not in MACRO_MODELS
               and f"{base_cell(cell)}_ASAP7_75t_R" not in ports]
    if missing:
        return missing
    storage = sorted({base_cell(cell) for cell in used
                      if cell not in MACRO_MODELS and base_cell(cell).startswith(STORAGE)})
    wrappers = ["`timescale 1ns / 1ps", ""]
    for base in storage:
        order, outputs = ports[f"{base}_ASAP7_75t_R"]
        declarations = [f"{'output' if port in outputs else 'input'} {port}" for port in order]
        connections = [f".{port}(model_{port})" if port in outputs else f".{port}({port})" for port in order]
        wrappers.append(f"module delayed_{base} ({', '.join(declarations)});")
        wrappers.append(f"  wire {', '.join(f'model_{port}' for port in order if port in outputs)};")
        wrappers.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")
        for port in order:
            if port in outputs:
                wrappers.append(f"  assign #{CLOCK_TO_OUTPUT} {port} = model_{port};")
        wrappers.append("endmodule")
        wrappers.append("")

    def rename(match):
        base = match.group(2)
        prefix = "delayed_" + base if base.startswith(STORAGE) else base + "_ASAP7_75t_R"
        return match.group(1) + prefix + match.group(4)

    text = netlist.read_text()
    head, body = text[:text.index(";") + 1], text[text.index(";") + 1:text.rindex("endmodule")]
    statements = []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] not in ("input", "output", "wire", "inout", "assign"):
            name = net_name(re.match(r"\s*\S+\s+(\\\S+|\S+)", statement).group(1))
            if name not in kept:
                continue
            for pin in cut.get(name, ()):
                statement = re.sub(r"(\." + pin + r"\()[^()]*(\))", r"\g<1>1'bx\2", statement)
        statements.append(statement)
    text = head + ";".join(statements) + ";\nendmodule\n"
    text = re.sub(r"(^\s*)(\w+)_ASAP7_75t_(L|R|SL)(\s)", rename, text, flags=re.M)
    target.write_text(text)
    wrapper_file.write_text("\n".join(wrappers))
    return []


# PATTERN
# Each chain gets alternating bits, a walking one and then a pseudo-random run, so that a chain one
# register short or long, or with the wrong parity, cannot match.
def make_pattern(shifts):
    bits = []
    for index in range(CHAINS):
        generator = random.Random(index + 1)
        head = [position % 2 for position in range(32)] + [int(position == 16) for position in range(32)]
        tail = [generator.randrange(2) for _ in range(shifts - len(head))]
        bits.append(head + tail)
    return [sum(bits[index][shift] << index for index in range(CHAINS)) for shift in range(shifts)]


def check_response(response, pattern, index, length, parity):
    samples = [line[CHAINS - 1 - index] for line in response]
    expected = [str(((pattern[shift - length] >> index) & 1) ^ parity) for shift in range(length, len(samples))]
    observed = samples[length:]
    mismatches = [shift for shift, (a, b) in enumerate(zip(observed, expected), length) if a != b]
    if len(observed) != len(expected) or not observed:
        return f"chain {index}: no response after {length} shifts"
    if not mismatches:
        return None

    # The delay and parity at which the response does match, to tell a wrong length from a broken chain
    found = "no delay matches"
    for delay in range(1, len(samples)):
        for guess in (0, 1):
            if all(samples[shift] == str(((pattern[shift - delay] >> index) & 1) ^ guess)
                   for shift in range(delay, len(samples))):
                found = f"the pattern comes out after {delay} shifts with parity {guess}"
                break
        else:
            continue
        break
    return (f"chain {index}: {len(mismatches)} of {len(expected)} samples wrong from shift {mismatches[0]} "
            f"for length {length} and parity {parity}, {found}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--unchained", type=Path, default=HERE / "unchained.tsv")
    parser.add_argument("--kit-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=540)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="check a copy of the netlist with one register of CHAIN bypassed, "
                             "and pass only when the check refuses exactly that chain")
    args = parser.parse_args()
    name = "check-scan-bad" if args.break_chain is not None else "check-scan"
    started = time.monotonic()
    deadline = started + args.timeout

    def remaining():
        left = int(deadline - time.monotonic())
        if left <= 0:
            stop(name, f"ran past {args.timeout} s")
        return left

    # TOOLS AND FILES
    for tool in ("openroad", "iverilog", "vvp"):
        if not shutil.which(tool):
            stop(name, f"missing tool {tool}")
    kit = [args.kit_dir / model for model in KIT_MODELS]
    macros = [ROOT / "rtl" / "models" / f"{macro}.sv" for macro in MACRO_MODELS]
    for path in [args.db, args.chains, args.unchained, HERE / "scan_tb.sv", HERE / "write_netlist.tcl"] + kit + macros:
        if not path.is_file():
            stop(name, f"missing file {path}")
    work = args.out if args.out.is_absolute() else ROOT / args.out
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # NETLIST FROM THE DATABASE
    netlist = work / "netlist.v"
    environment = dict(os.environ, SCAN_DB=str(args.db.resolve()), SCAN_NETLIST=str(netlist))
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                  str(HERE / "write_netlist.tcl")], work / "write_netlist.log", remaining(), name,
                 "openroad", env=environment, cwd=ROOT)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout[-2000:])
        stop(name, f"openroad could not write the netlist, see {work / 'write_netlist.log'}")
    ports = kit_ports(kit)
    macro_outputs = macro_ports(macros)
    instances, aliases = read_netlist(netlist)
    listed = read_chain_file(args.chains)
    unchained = read_unchained(args.unchained)
    print(f"{args.db}: {len(instances)} cells, chain file {args.chains}")

    skipped = None
    if args.break_chain is not None:
        broken = work / "netlist_broken.v"
        skipped = break_chain(netlist, broken, instances, listed, args.break_chain)
        print(f"bad netlist {broken}: chain {args.break_chain} bypasses {skipped}")
        netlist = broken
        instances, aliases = read_netlist(netlist)
    drivers = driver_map(instances, ports, macro_outputs)

    # STRUCTURE
    traced = trace_chains(instances, aliases, drivers)
    registers = check_structure(instances, traced, listed, unchained)
    for index, chain in enumerate(traced):
        print(f"chain {index}: {len(listed[index])} registers in the chain file, {len(chain['flops'])} traced, "
              f"{chain['inverters']} inverters, {chain['latches']} lock-up latches")
    print(f"{registers} registers in the netlist, {len(unchained)} left out by the flow")

    # SHIFT
    # Each chain is simulated alone, on the cone that reaches its scan_out, and up to four chains
    # run at a time. The cone holds everything that can change that port, so nothing is lost.
    longest = max(len(chain) for chain in listed)
    shifts = longest + EXTRA_SHIFTS
    pattern = make_pattern(shifts)
    (work / "pattern.hex").write_text("".join(f"{word:02x}\n" for word in pattern))
    wrappers = work / "delayed_cells.v"
    sizes = []
    jobs = []
    for index in range(CHAINS):
        kept, cut = shift_cone(instances, aliases, drivers, ports, macro_outputs, [index])
        simulated = work / f"netlist_shift{index}.v"
        missing = simulation_netlist(netlist, simulated, wrappers, instances, ports, kept, cut)
        if missing:
            stop(name, f"no kit model for {' '.join(missing)}")
        sizes.append(len(kept))
        jobs.append((index, simulated))
    print("cells in each chain's shift cone: " + " ".join(str(size) for size in sizes))

    def simulate(job):
        index, simulated = job
        image = work / f"scan_tb{index}.vvp"
        result = run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(image), str(HERE / "scan_tb.sv"),
                      str(wrappers), str(simulated)] + [str(path) for path in macros + kit],
                     work / f"compile{index}.log", remaining(), name, "iverilog")
        if result.returncode != 0 or not image.is_file():
            print("\n".join(line for line in result.stdout.splitlines() if "error" in line)[:3000])
            return f"iverilog failed on chain {index}, see {work / f'compile{index}.log'}"
        response_file = work / f"response{index}.txt"
        result = run(["vvp", "-n", str(image), f"+pattern={work / 'pattern.hex'}", f"+response={response_file}",
                      f"+shifts={shifts}"], work / f"sim{index}.log", remaining(), name, "simulation", cwd=work)
        if f"SCAN DONE {shifts} shifts" not in result.stdout:
            print(result.stdout[-2000:])
            return f"simulation of chain {index} ended without finishing the shift, see {work / f'sim{index}.log'}"
        response = response_file.read_text().split()
        if len(response) != shifts + 1 or any(len(line) != CHAINS for line in response):
            return f"response of chain {index} has {len(response)} samples, expected {shifts + 1}"
        # Every SDFH inverts, since it has only QN.
        parity = (len(listed[index]) + traced[index]["inverters"]) % 2
        return check_response(response, pattern, index, len(listed[index]), parity)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        problems = list(pool.map(simulate, jobs))

    # VERDICT
    for problem in problems:
        if problem:
            fail(problem)
    lengths = " ".join(str(len(chain)) for chain in listed)
    print(f"chain lengths {lengths}; {shifts} shifts; {time.monotonic() - started:.0f} s")

    # The bad netlist must fail in simulation and in structure on the broken chain, and nowhere else.
    if args.break_chain is not None:
        broken_chain = f"chain {args.break_chain}"
        expected = (f"{broken_chain}: ", f"{broken_chain} in the netlist", f"{skipped} (")
        simulated = any(problem.startswith(expected[0]) for problem in failures)
        traced_wrong = any(problem.startswith(expected[1]) for problem in failures)
        others = [problem for problem in failures if not problem.startswith(expected)]
        if not (simulated and traced_wrong) or others:
            stop(name, f"the check did not refuse chain {args.break_chain} alone in the bad netlist")
        print(f"{name}: PASS (the check refused chain {args.break_chain} with {skipped} bypassed)")
        return
    if failures:
        stop(name, f"{len(failures)} problems, first: {failures[0]}")
    print(f"{name}: PASS (8 chains, {sum(len(chain) for chain in listed)} registers)")


if __name__ == "__main__":
    main()
