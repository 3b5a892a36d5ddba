import argparse
import json
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# A function that is 1 (or 0) on fewer patterns than this is too rare to be matched safely.
MIN_ONES = 24

DOMAIN_CLOCKS = {"clk_core": "core_clk", "clk_mc": "mc_clk", "clk_meta": "meta_clk", "clk_ring": "ring_clk"}


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY FUNCTIONS
def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+&|^()]|1|0", text)


def to_python(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(MASK ^ {primary()})"
        if item == "(":
            value = expression()
            if take() != ")":
                raise ValueError(text)
            return value
        if item == "1":
            return "MASK"
        if item == "0":
            return "0"
        return f"v[{item!r}]"

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    result = expression()
    if position != len(items):
        raise ValueError(text)
    return result


def to_verilog(text, names):
    expression = to_python(text)
    expression = expression.replace("MASK ^ ", "~").replace("MASK", "1'b1")
    return re.sub(r"v\['([A-Za-z0-9_]+)'\]", lambda match: names[match.group(1)], expression)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\s*[(:]", body))
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential,
                           "code": {pin: compile(to_python(function), name, "eval")
                                    for pin, function in outputs.items() if function and not sequential}}
    return cells


# NETLISTS
class Netlist:
    def __init__(self, path, cells):
        data = json.load(open(path))
        self.dbu = data["dbu"]
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for name, master, x, y, pins in data["instances"]:
            self.instances[name] = (master, x, y, pins)
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, direction, net in data["ports"]:
            self.ports[name] = (direction, net)
            if direction == "INPUT" and net:
                self.driver.setdefault(net, ("PORT", name))


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Simulator:
    """Bit-parallel values of every net, from random register states and inputs."""

    def __init__(self, netlist, cells, states, inputs, held):
        self.netlist = netlist
        self.cells = cells
        self.states = states
        self.inputs = inputs
        self.held = held
        self.values = {}
        self.alias = {}
        self.overrides = {}

    def register_state(self, name):
        key = base_name(name)
        key = self.alias.get(key, key)
        if key not in self.states:
            self.states[key] = random.getrandbits(WIDTH)
        return self.states[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                if pin in self.held:
                    self.values[current] = MASK if self.held[pin] else 0
                else:
                    self.values[current] = self.inputs.setdefault(pin, random.getrandbits(WIDTH))
                stack.pop()
                continue
            master, _, _, pins = self.netlist.instances[name]
            cell = self.cells.get(master)
            if master.startswith("TIEHI"):
                self.values[current] = MASK
            elif master.startswith("TIELO"):
                self.values[current] = 0
            elif is_register(master):
                self.values[current] = MASK ^ self.register_state(name) if pin == "QN" else self.register_state(name)
            elif cell is None or cell["sequential"] or pin not in cell["code"]:
                key = f"{name}/{pin}"
                self.values[current] = self.inputs.setdefault(key, random.getrandbits(WIDTH))
            else:
                missing = [pins[input_pin] for input_pin in cell["inputs"]
                           if input_pin in pins and pins[input_pin] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                local = {input_pin: self.overrides.get((name, input_pin), self.values[pins[input_pin]])
                         if input_pin in pins else 0 for input_pin in cell["inputs"]}
                self.values[current] = eval(cell["code"][pin], {"MASK": MASK}, {"v": local})
            stack.pop()
        return self.values[net]


def registers(netlist):
    return {name: item for name, item in netlist.instances.items() if is_register(item[0])}


def informative(value):
    ones = bin(value).count("1")
    return MIN_ONES <= ones <= WIDTH - MIN_ONES


# DERIVE
def derive(arguments):
    random.seed(1)
    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    held = {"scan_en": 0, "test_mode": 0}

    states = {}
    inputs = {}
    base_sim = Simulator(base, cells, states, inputs, held)
    new_sim = Simulator(new, cells, states, inputs, held)

    base_registers = {base_name(name): name for name in registers(base) if not name.startswith("spare_")}
    new_registers = {base_name(name): name for name in registers(new)}

    # Registers without a name of their own are matched by the function of their data input,
    # in rounds, since one's input can depend on another's output.
    anonymous_base = [key for key in base_registers if key.startswith("_")]
    anonymous_new = [key for key in new_registers if key.startswith("_")]
    for _ in range(4):
        by_function = {}
        for key in anonymous_base:
            by_function[base_sim.value(base.instances[base_registers[key]][3]["D"])] = key
        for key in anonymous_new:
            match = by_function.get(new_sim.value(new.instances[new_registers[key]][3]["D"]))
            if match is not None:
                new_sim.alias[key] = match
        base_sim.values.clear()
        new_sim.values.clear()
    unmatched = [key for key in anonymous_new if key not in new_sim.alias]
    if unmatched:
        fail(f"no register of the database matches the unnamed registers {unmatched}")
    for key in anonymous_new:
        new_registers[new_sim.alias[key]] = new_registers.pop(key)
    states.clear()
    inputs.clear()
    base_sim.values.clear()
    new_sim.values.clear()

    changed = []
    added = []
    for key, name in sorted(new_registers.items()):
        new_d = new_sim.value(new.instances[name][3]["D"])
        if key not in base_registers:
            added.append(key)
            continue
        if base_sim.value(base.instances[base_registers[key]][3]["D"]) != new_d:
            changed.append(key)
    removed = sorted(set(base_registers) - set(new_registers))
    if removed:
        fail(f"registers of the database missing from the new netlist: {removed[:10]}")
    for port, (direction, net) in new.ports.items():
        if port.startswith("scan_out"):
            continue
        if direction == "OUTPUT" and net and base.ports.get(port) and new_sim.value(net) != base_sim.value(base.ports[port][1]):
            fail(f"output port {port} changed outside any register's cone")
    print(f"changed registers: {len(changed)}, new registers: {len(added)}")
    for key in changed:
        print(f"  changed {key}")
    for key in added:
        print(f"  new {key}")

    # Functions carried by nets of the database, spare and tie nets aside.
    carriers = {}
    for net in base.driver:
        driver = base.driver[net][0]
        if driver.startswith("spare_"):
            continue
        value = base_sim.value(net)
        if informative(value):
            carriers.setdefault(value, []).append(net)
            carriers.setdefault(MASK ^ value, []).append("~" + net)

    # GATING AT THE DATA INPUT
    # Where a changed register's new next state is its old one ANDed or ORed with a new register,
    # one gate before its data input serves, and the logic in front of it keeps its timing.
    gated = {}
    for key in changed:
        name = base_registers[key]
        old_net = base.instances[name][3]["D"]
        old_value = base_sim.value(old_net)
        new_value = new_sim.value(new.instances[new_registers[key]][3]["D"])
        for register in added:
            state = new_sim.register_state(new_registers[register])
            for operation, inverted in (("&", True), ("&", False), ("|", True), ("|", False)):
                term = MASK ^ state if inverted else state
                result = old_value & term if operation == "&" else old_value | term
                if result == new_value and informative(old_value):
                    gated[key] = {"net": old_net, "register": register, "operation": operation, "inverted": inverted}
                    break
            if key in gated:
                break
    for key, gate in gated.items():
        print(f"gate at the data input: {key} = D {gate['operation']} {'~' if gate['inverted'] else ''}{gate['register']}")

    # REWIRING
    # Where a net that the new netlist lacks is a gate of nets that the database has, one of those
    # nets may be the point of change: its loads then take the new net instead, and the database's
    # logic behind them serves unchanged. A rewiring is kept when, by simulation, it gives every
    # register it reaches the new netlist's next state and changes no other register.
    def outputs_of(name):
        master = base.instances[name][0]
        cell = cells.get(master)
        return [net for pin, net in base.instances[name][3].items() if cell and pin in cell["outputs"]]

    def reached(pins):
        found = set()
        seen = set()
        stack = list(pins)
        while stack:
            name, pin = stack.pop()
            if (name, pin) in seen:
                continue
            seen.add((name, pin))
            master = base.instances[name][0]
            if is_register(master) or not cells.get(master) or cells[master]["sequential"]:
                found.add((name, pin))
                continue
            for net in outputs_of(name):
                stack.extend(base.loads.get(net, []))
                for port, (direction, port_net) in base.ports.items():
                    if port_net == net and direction == "OUTPUT":
                        found.add(("PORT", port))
        return found

    def fanout_nets(pins):
        nets = set()
        stack = list(pins)
        while stack:
            name, pin = stack.pop()
            master = base.instances[name][0]
            if is_register(master) or not cells.get(master) or cells[master]["sequential"]:
                continue
            for net in outputs_of(name):
                if net not in nets:
                    nets.add(net)
                    stack.extend(base.loads.get(net, []))
        return nets

    goal = {base_registers[key]: new_sim.value(new.instances[new_registers[key]][3]["D"]) for key in changed
            if key not in gated}
    rewires = []
    remaining = set(goal)

    def known(net):
        if new_sim.value(net) in carriers:
            return True
        driver = new.driver.get(net)
        if not driver or driver[0] == "PORT":
            return False
        master = new.instances[driver[0]][0]
        return master.startswith(("TIEHI", "TIELO")) or (is_register(master) and base_name(driver[0]) in added)

    # Candidate points of change: a net that the base lacks, made by one gate from nets that the
    # base has (or new registers), whose loads in the base take it in place of one of those nets.
    frontier = []
    seen_nets = set()
    stack = [new.instances[new_registers[key]][3]["D"] for key in changed if key not in gated]
    while stack:
        net = stack.pop()
        if net in seen_nets or known(net):
            continue
        seen_nets.add(net)
        driver = new.driver.get(net)
        if not driver or driver[0] == "PORT" or is_register(new.instances[driver[0]][0]):
            continue
        name, pin = driver
        master, _, _, pins = new.instances[name]
        inputs = [pins[input_pin] for input_pin in cells[master]["inputs"] if input_pin in pins]
        if all(known(item) for item in inputs):
            frontier.append((net, [item for item in inputs if new_sim.value(item) in carriers]))
        stack.extend(inputs)

    def trial_rewire(net, database_net):
        loads = [load for load in base.loads.get(database_net, []) if not load[0].startswith("spare_")]
        reach = {load: reached([load]) for load in loads}
        chosen = [load for load in loads if reach[load] and
                  all(point[0] in remaining and point[1] == "D" for point in reach[load])]
        if not chosen:
            return None
        points = set().union(*(reach[load] for load in chosen))
        new_value = new_sim.value(net)
        for value in (new_value, MASK ^ new_value):
            trial = Simulator(base, cells, states, inputs, held)
            affected = fanout_nets(chosen)
            trial.values = {key: item_value for key, item_value in base_sim.values.items() if key not in affected}
            trial.overrides = dict(base_sim.overrides)
            trial.overrides.update({load: value for load in chosen})
            if all(trial.value(base.instances[name][3]["D"]) == goal[name] for name, _ in points):
                return {"net": net, "inverted": value != new_value, "loads": chosen, "points": points,
                        "trial": trial, "database_net": database_net}
        return None

    candidates = []
    for net, items in frontier:
        for item in items:
            for database_net in carriers[new_sim.value(item)][:20]:
                result = trial_rewire(net, database_net.lstrip("~"))
                if result:
                    candidates.append(result)
    candidates.sort(key=lambda item: -len(item["points"]))
    for candidate in candidates:
        if not {name for name, _ in candidate["points"]} <= remaining:
            continue
        result = trial_rewire(candidate["net"], candidate["database_net"])
        if not result:
            continue
        rewires.append(result)
        remaining -= {name for name, _ in result["points"]}
        base_sim.values = result["trial"].values
        base_sim.overrides = result["trial"].overrides
        print(f"rewire: {len(result['loads'])} loads of {result['database_net']} take a new net, "
              f"{len(result['points'])} registers mended")
    changed_by_cone = [key for key in changed if key not in gated and base_registers[key] in remaining]
    behind_rewires = fanout_nets([load for rewire in rewires for load in rewire["loads"]])
    print(f"registers mended by rewiring: {len(changed) - len(changed_by_cone)}, by their own cone: {len(changed_by_cone)}")

    # CONES
    gates = {}
    leaves = {}
    pending = {}
    targets = []

    def cut(net):
        value = new_sim.value(net)
        driver = new.driver.get(net)
        if driver and driver[0] != "PORT" and is_register(new.instances[driver[0]][0]):
            key = base_name(driver[0])
            if key in added:
                pending[key] = True
                return ("register", key, driver[1])
        if value in carriers:
            return ("net", carriers[value])
        if driver is None or driver[0] == "PORT":
            fail(f"net {net} of the new netlist has no counterpart in the database")
        master = new.instances[driver[0]][0]
        if master.startswith("TIEHI"):
            return ("constant", 1)
        if master.startswith("TIELO"):
            return ("constant", 0)
        if is_register(master) or cells[master]["sequential"]:
            fail(f"net {net} comes from {driver[0]} ({master}), which the database lacks")
        return None

    def walk(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in gates or current in leaves:
                continue
            result = cut(current)
            if result is not None:
                leaves[current] = result
                continue
            name, pin = new.driver[current]
            master, _, _, pins = new.instances[name]
            gates[current] = (name, master, pin, pins)
            stack.extend(pins[input_pin] for input_pin in cells[master]["inputs"] if input_pin in pins)

    for key in changed_by_cone + added:
        name = new_registers[key]
        net = new.instances[name][3]["D"]
        walk(net)
        targets.append((key, net))
    for index, rewire in enumerate(rewires):
        walk(rewire["net"])
        targets.append((f"rewire{index}", rewire["net"]))
    print(f"patch cone: {len(gates)} gates of the new netlist, {len(leaves)} cut nets")

    # PATCH MODULE
    names = {}
    inputs_of = {}
    lines = []
    def signal(net):
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    for net, leaf in leaves.items():
        kind = leaf[0]
        if kind == "constant":
            names[net] = "1'b1" if leaf[1] else "1'b0"
            continue
        if kind == "register":
            port = f"r_{re.sub(r'[^A-Za-z0-9]', '_', leaf[1])}_{leaf[2]}"
            inputs_of[port] = {"register": leaf[1], "pin": leaf[2]}
            names[net] = port
            continue
        port = f"i{len(inputs_of)}"
        # A net behind a rewired load would close a loop through the patch.
        allowed = [candidate for candidate in leaf[1] if candidate.lstrip("~") not in behind_rewires]
        if not allowed:
            fail(f"every net of the database with the function of {net} lies behind a rewired load")
        plain = [candidate for candidate in allowed if not candidate.startswith("~")]
        if plain:
            inputs_of[port] = {"nets": plain}
            names[net] = port
        else:
            inputs_of[port] = {"nets": [candidate[1:] for candidate in allowed]}
            names[net] = f"(~{port})"
    for net, (name, master, pin, pins) in gates.items():
        function = cells[master]["outputs"][pin]
        local = {input_pin: signal(pins[input_pin]) if input_pin in pins else "1'b0" for input_pin in cells[master]["inputs"]}
        lines.append(f"  assign {signal(net)} = {to_verilog(function, local)};")
    def cone_ports(net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in leaves:
                port = names.get(current, "").strip("(~)")
                if port in inputs_of:
                    found.add(port)
                continue
            name, master, pin, pins = gates[current]
            stack.extend(pins[input_pin] for input_pin in cells[master]["inputs"] if input_pin in pins)
        return sorted(found)

    outputs = {}
    cones = {}
    for key, gate in gated.items():
        port = f"o{len(targets) + len(outputs)}"
        data = f"i{len(inputs_of)}"
        inputs_of[data] = {"nets": [gate["net"]]}
        register = f"r_{re.sub(r'[^A-Za-z0-9]', '_', gate['register'])}_QN"
        inputs_of.setdefault(register, {"register": gate["register"], "pin": "QN"})
        pending[gate["register"]] = True
        # QN is the inverse of the register's state.
        term = register if gate["inverted"] else f"~{register}"
        outputs[port] = key
        cones[port] = [data, register]
        lines.append(f"  assign {port} = {data} {gate['operation']} {term};")
    for index, (key, net) in enumerate(targets):
        cones[f"o{index}"] = cone_ports(net)
        outputs[f"o{index}"] = key
        inverted = key.startswith("rewire") and rewires[int(key[6:])]["inverted"]
        lines.append(f"  assign o{index} = {'~' if inverted else ''}{signal(net)};")
    wires = sorted(name for name in set(names.values()) - set(inputs_of) - {"1'b0", "1'b1"} if not name.startswith("("))
    with open(arguments.patch, "w") as output:
        ports = list(inputs_of) + list(outputs)
        output.write(f"module eco_patch ({', '.join(ports)});\n")
        for port in inputs_of:
            output.write(f"  input {port};\n")
        for port in outputs:
            output.write(f"  output {port};\n")
        for wire in wires:
            output.write(f"  wire {wire};\n")
        output.write("\n".join(lines) + "\nendmodule\n")
    domains = {}
    for key in added:
        clock = new.instances[new_registers[key]][3]["CLK"]
        if clock not in DOMAIN_CLOCKS:
            fail(f"new register {key} is clocked by {clock}, which is not a domain root")
        domains[key] = DOMAIN_CLOCKS[clock]
    json.dump({"inputs": inputs_of, "outputs": outputs, "changed": changed_by_cone + list(gated), "added": added,
               "domains": domains, "registers": {key: base_registers.get(key) for key in changed_by_cone + list(gated)},
               "rewires": {f"rewire{index}": rewire["loads"] for index, rewire in enumerate(rewires)}, "cones": cones},
              open(arguments.patch + ".json", "w"), indent=1)


# ASSIGN
def parse_mapped(path):
    text = open(path).read()
    gates = []
    for match in re.finditer(r"\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        gates.append((match.group(1), match.group(2), {pin: net.strip() for pin, net in pins.items()}))
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return gates, assigns


def assign(arguments):
    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    patch = json.load(open(arguments.patch + ".json"))
    gates, assigns = parse_mapped(arguments.mapped)
    dbu = base.dbu

    def location(name):
        _, x, y, _ = base.instances[name]
        return x, y

    def net_place(net):
        if net.startswith("~"):
            net = net[1:]
        driver = base.driver.get(net)
        if driver and driver[0] != "PORT":
            return location(driver[0])
        loads = base.loads.get(net, [])
        return location(loads[0][0]) if loads else None

    # Each cut takes, of the database nets with its function, the one of the wanted polarity
    # nearest to the register it serves.
    free_gates = {}
    free_registers = {}
    # A spare is free while an earlier ECO has left it alone: a gate with every input on its
    # island's tie net, a register whose data input is no ECO's net.
    for name, (master, x, y, pins) in base.instances.items():
        island = re.match(r"(spare_island\d+)_\d+$", name)
        if island:
            inputs = [net for pin, net in pins.items() if pin in cells[master]["inputs"]]
            if all(net == f"{island.group(1)}_tie_low" for net in inputs):
                free_gates.setdefault(master, []).append(name)
        elif re.match(r"spare_\w+_clk_reg\d+$", name):
            domain = re.match(r"spare_(\w+_clk)_reg", name).group(1)
            if not re.match(r"eco\d*_", pins.get("D", "")):
                free_registers.setdefault(domain, []).append(name)

    target_place = {}
    for port, key in patch["outputs"].items():
        existing = patch["registers"].get(key)
        if existing:
            target_place[port] = location(existing)

    for port, key in patch["outputs"].items():
        if key in patch["rewires"]:
            target_place[port] = location(patch["rewires"][key][0][0])

    # New registers go between the database nets of their own cone and the logic that reads them,
    # on a spare of their domain.
    spare_of = {}
    port_of = {key: port for port, key in patch["outputs"].items()}
    for key in patch["added"]:
        # Inputs that many nets of the database carry (a buffered reset, say) say nothing of place.
        own = [port for port in patch["cones"][port_of[key]] if "nets" in patch["inputs"][port]]
        single = [port for port in own if len(patch["inputs"][port]["nets"]) == 1]
        points = [net_place(patch["inputs"][port]["nets"][0]) for port in single or own]
        for port, inputs in patch["cones"].items():
            if any(patch["inputs"][item].get("register") == key for item in inputs) and port in target_place:
                points.append(target_place[port])
        points = [point for point in points if point]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        pool = free_registers.get(patch["domains"][key], [])
        if not pool:
            fail(f"no spare register left on {patch['domains'][key]}")
        best = min(pool, key=lambda name: abs(location(name)[0] - centre[0]) + abs(location(name)[1] - centre[1]))
        pool.remove(best)
        spare_of[key] = best
    for port, key in patch["outputs"].items():
        if key in spare_of:
            target_place[port] = location(spare_of[key])

    # Port nets of the patch module, in the database
    connections = []
    net_of = {}
    for port, item in patch["inputs"].items():
        if "register" in item:
            net_of[port] = base.instances[spare_of[item["register"]]][3]["QN"]
            continue
        centre_points = list(target_place.values())
        centre = (sum(x for x, _ in centre_points) / len(centre_points), sum(y for _, y in centre_points) / len(centre_points))
        net_of[port] = min(item["nets"], key=lambda net: abs((net_place(net) or centre)[0] - centre[0]) + abs((net_place(net) or centre)[1] - centre[1]))

    # GATES ONTO SPARES
    # Gates are placed from the outputs back, each on the free spare of its type nearest to the
    # pins that it connects to.
    created = []
    for master, name, pins in gates:
        for pin, net in pins.items():
            if net not in net_of and net not in patch["inputs"]:
                net_of.setdefault(net, f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]', '_', net)}")
    placed = {}
    remaining = list(gates)
    while remaining:
        best_choice = None
        for gate in remaining:
            master, name, pins = gate
            points = []
            for pin, net in pins.items():
                if net in target_place.keys():
                    points.append(target_place[net])
                for other, (other_master, other_name, other_pins) in placed.items():
                    if net in other_pins.values():
                        points.append(location(other))
                if net in patch["inputs"] and "nets" in patch["inputs"][net]:
                    point = net_place(net_of[net])
                    if point:
                        points.append(point)
            if points:
                best_choice = (gate, points)
                break
        if best_choice is None:
            best_choice = (remaining[0], list(target_place.values()))
        (master, name, pins), points = best_choice
        remaining.remove((master, name, pins))
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        pool = free_gates.get(master, [])
        if not pool:
            fail(f"no spare {master} left")
        spare = min(pool, key=lambda candidate: abs(location(candidate)[0] - centre[0]) + abs(location(candidate)[1] - centre[1]))
        pool.remove(spare)
        placed[spare] = (master, name, pins)
        distance = (abs(location(spare)[0] - centre[0]) + abs(location(spare)[1] - centre[1])) / dbu
        print(f"gate {name} {master} on {spare}, {distance:.1f} um from its pins")

    def database_net(net, spare=None, pin=None):
        while net in assigns and net not in net_of and net not in patch["outputs"]:
            net = assigns[net]
        if net in patch["outputs"] and net in assigns:
            return database_net(assigns[net], spare, pin)
        if net in ("1'b0", "1'h0"):
            if spare is None:
                fail("a patch output is constant 0")
            return base.instances[spare][3][pin]
        if net in patch["outputs"]:
            return f"{arguments.prefix}_{net}"
        return net_of[net]

    for spare, (master, name, pins) in placed.items():
        for pin, net in pins.items():
            connected = database_net(net, spare, pin)
            connections.append([spare, pin, connected])
            if connected.startswith(arguments.prefix + "_") and connected not in created:
                created.append(connected)

    # Changed registers take the new data net, and rewired loads the new net in place of the old.
    for port, key in patch["outputs"].items():
        connected = database_net(port)
        if not connected.startswith(arguments.prefix + "_"):
            fail(f"output {port} is a plain net of the database; no gate drives it")
        if key in patch["rewires"]:
            for name, pin in patch["rewires"][key]:
                connections.append([name, pin, connected])
        else:
            connections.append([patch["registers"].get(key) or spare_of[key], "D", connected])
    json.dump({"created": created, "connections": connections, "registers": spare_of,
               "gates": {spare: [master, name] for spare, (master, name, pins) in placed.items()}},
              open(arguments.edits, "w"), indent=1)
    print(f"{len(placed)} spare gates and {len(spare_of)} spare registers taken, {len(created)} new nets")
    for master in sorted(free_gates):
        print(f"spares left: {master} {len(free_gates[master])}")
    for domain in sorted(free_registers):
        print(f"spare registers left: {domain} {len(free_registers[domain])}")


# SPARE CELL LIBRARY
def library(arguments):
    wanted = set(arguments.cells)
    header = None
    groups = []
    for path in arguments.liberty:
        text = open(path).read()
        first = re.search(r"\n\s*cell\s*\(", text)
        if header is None:
            header = text[: first.start()]
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted:
                continue
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        groups.append(text[match.start(): position + 1])
                        wanted.discard(match.group(1))
                        break
    if wanted:
        fail(f"cells not found in the Liberty files: {sorted(wanted)}")
    with open(arguments.patch, "w") as output:
        output.write(header + "".join(groups) + "\n}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["derive", "library", "assign"])
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", help="JSON of the routed database")
    parser.add_argument("--new", help="JSON of the resynthesized netlist")
    parser.add_argument("--patch", required=True, help="patch module (Verilog)")
    parser.add_argument("--mapped", help="patch module mapped onto spare cell types")
    parser.add_argument("--edits", help="connections to make (JSON)")
    parser.add_argument("--prefix", default="eco1", help="name prefix of the ECO's new nets")
    arguments = parser.parse_args()
    if arguments.step == "derive":
        derive(arguments)
    elif arguments.step == "library":
        library(arguments)
    else:
        assign(arguments)


if __name__ == "__main__":
    main()
