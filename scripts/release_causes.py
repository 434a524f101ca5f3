#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import tomllib

GROUPS = [
    "macros",
    "correction",
    "lanes",
    "fma and requantization",
    "sequencer and anchor",
    "port registers",
    "clock tree",
    "hold cells",
    "everything else",
]

HOLD_CLASSES = ["input port", "macro input", "scan link", "scan link and data", "internal"]

# Flops that synthesis named after the net on the far side of a module
# port. The row and metadata write data registers are the partition's own
# input registers, named after the SRAM wrappers' inputs.
ALIASES = [
    (r"row_buffer\[\d+\]\.u_(row|meta)_ram\.write_data", ""),
    (r"correct_in_", "u_pair_seq"),
    (r"capture_", "u_pair_seq"),
    (r"pair_issue", "u_pair_seq"),
    (r"(anchor|pair)_(ba|ra|sa|bb|rb|sb|set|valid|last)(\[|_reg)", "u_pair_seq"),
    (r"buffer_scale\[", "u_pair_seq"),
    (r"correct_", "u_correct"),
    (r"d\[", "u_dot"),
    (r"fma_", "u_fma"),
]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


# CONNECTIVITY
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = collections.defaultdict(list)
        self.ports = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        sizes = {"port": 4, "cell": 3, "pin": 5}
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split("\t")
            if fields[0] not in sizes or len(fields) != sizes[fields[0]]:
                raise InputError(f"{path}:{number}: unparsed line '{line}'")
            if fields[0] == "port":
                _, name, direction, net = fields
                self.ports[name] = direction
                if direction == "INPUT":
                    self.set_driver(net, ("port", name), path, number)
                else:
                    self.loads[net].append(("port", name))
            elif fields[0] == "cell":
                _, name, master = fields
                if name in self.masters:
                    raise InputError(f"{path}:{number}: cell {name} twice")
                self.masters[name] = master
            else:
                _, cell, pin, direction, net = fields
                if cell not in self.masters:
                    raise InputError(f"{path}:{number}: pin of an unknown cell {cell}")
                self.pins[cell].append((pin, direction, net))
                if direction == "OUTPUT":
                    self.set_driver(net, (cell, pin), path, number)
                elif direction == "INPUT":
                    self.loads[net].append((cell, pin))
                else:
                    raise InputError(f"{path}:{number}: pin direction {direction}")
        if not self.masters:
            raise InputError(f"{path}: no cells")

    def set_driver(self, net, driver, path, number):
        if net in self.drivers:
            raise InputError(f"{path}:{number}: net {net} has two drivers")
        self.drivers[net] = driver

    def outputs(self, cell):
        return [net for pin, direction, net in self.pins[cell] if direction == "OUTPUT"]

    def inputs(self, cell):
        return [(pin, net) for pin, direction, net in self.pins[cell] if direction == "INPUT"]


def kind(master):
    if master.startswith("fakeram"):
        return "macro"
    if re.match(r"(SDF|DFF)", master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "physical"
    if "_ASAP7_75t_" in master:
        return "logic"
    raise InputError(f"unknown master {master}")


def is_hold(name):
    return re.match(r"(eco_hold_|hold)\d+$", name) is not None


# Every cell that passes the clock on, found from the clock port through
# buffers, inverters and clock gates, with the tree's dummy loads.
def clock_cells(netlist, port):
    found = set()
    pending = [net for net, driver in netlist.drivers.items() if driver == ("port", port)]
    if not pending:
        raise InputError(f"no clock port {port}")
    while pending:
        net = pending.pop()
        for cell, pin in netlist.loads[net]:
            if cell == "port" or cell in found:
                continue
            master = netlist.masters[cell]
            if kind(master) in ("flop", "macro"):
                continue
            if kind(master) == "gate" and pin != "CLK":
                continue
            if not re.match(r"(BUF|INV|CKINV|ICG|HB)", master):
                raise InputError(f"clock reaches {cell} ({master}) at {pin}")
            found.add(cell)
            pending.extend(netlist.outputs(cell))
    return found


# The leaf buffer that clocks a flop, and the clock gate above it, or
# "ungated" for a flop on the main tree.
def clock_place(netlist, cell):
    clock_nets = [net for pin, direction, net in netlist.pins[cell] if pin in ("CLK", "clk")]
    if len(clock_nets) != 1:
        raise InputError(f"{cell} has no single clock pin")
    if clock_nets[0] not in netlist.drivers:
        raise InputError(f"the clock of {cell} has no driver")
    leaf = netlist.drivers[clock_nets[0]][0]
    return leaf, gate_above(netlist, leaf)


# The clock gate at or above a cell of the clock tree
def gate_above(netlist, cell):
    current = cell
    while current != "port":
        if kind(netlist.masters[current]) == "gate":
            return current
        (pin, net), = [(pin, net) for pin, net in netlist.inputs(current) if pin in ("A", "CLK")]
        current = netlist.drivers[net][0]
    return "ungated"


def relation(netlist, source_cell, endpoint_cell):
    source_leaf, source_gate = clock_place(netlist, source_cell)
    endpoint_leaf, endpoint_gate = clock_place(netlist, endpoint_cell)
    if source_leaf == endpoint_leaf:
        return "one leaf"
    if source_gate == endpoint_gate == "ungated":
        return "two ungated leaves"
    if source_gate == endpoint_gate:
        return "two leaves under one gate"
    if "ungated" in (source_gate, endpoint_gate):
        return "gated and ungated"
    return "two gates"


def leaf_kind(netlist, register):
    leaf, gate = clock_place(netlist, register)
    if plain(leaf).startswith("clkbuf_port_leaf"):
        return "port leaf"
    return "ungated leaf" if gate == "ungated" else "gated leaf"


# Where the clocks of a hold cell's source and of a register that it
# delays stand in the tree. A path from a port has only the register's.
def clock_relation(netlist, source, register):
    if source[0] != "port" and kind(netlist.masters[source[0]]) == "flop":
        return relation(netlist, source[0], register)
    return leaf_kind(netlist, register)


# GROUPS BY NAME
def instance_of(name, instances):
    name = plain(name)
    for pattern, instance in ALIASES:
        if re.match(pattern, name):
            return instance
    parts = re.split(r"[./]", name)[:-1]
    for end in range(len(parts), 0, -1):
        candidate = ".".join(parts[:end])
        if candidate in instances:
            return candidate
    return ""


def group_of(name, instance):
    name = plain(name)
    top = instance.split(".")[0]
    if top == "u_correct":
        return "correction"
    if top == "u_dot":
        if re.match(r"u_dot\.(anchor|word)\[", name):
            return "sequencer and anchor"
        return "lanes"
    if top in ("u_fma", "u_requant"):
        return "fma and requantization"
    if top == "u_pair_seq":
        return "sequencer and anchor"
    if top == "" and not name.startswith("spare_"):
        return "port registers"
    return "everything else"


# A logic cell belongs to the registers that its output reaches first, so
# a cone of logic goes with the pipeline stage that captures it.
def nearest_owners(netlist, owner_of_endpoint):
    memo = {}

    def visit(start):
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in memo:
                continue
            loads = [load for net in netlist.outputs(cell) for load in netlist.loads[net]]
            followers = [load_cell for load_cell, _ in loads
                         if load_cell != "port" and load_cell not in owner_of_endpoint]
            if not expanded:
                stack.append((cell, True))
                stack.extend((follower, False) for follower in followers if follower not in memo)
                continue
            best = None
            nearest = collections.Counter()
            for load_cell, pin in loads:
                if load_cell == "port":
                    depth, found = 0, collections.Counter({("", "port registers"): 1})
                elif load_cell in owner_of_endpoint:
                    depth, found = 0, collections.Counter({owner_of_endpoint[load_cell]: 1})
                else:
                    depth, found = memo.get(load_cell, (None, None))
                    if depth is None:
                        continue
                    depth += 1
                if best is None or depth < best:
                    best, nearest = depth, collections.Counter(found)
                elif depth == best:
                    nearest.update(found)
            memo[cell] = (best, nearest)

    for cell in list(netlist.masters):
        if cell not in owner_of_endpoint and cell not in memo:
            visit(cell)
    return memo


# The clock gates whose output reaches an SRAM clock pin through buffers
# and inverters
def sram_gates(netlist):
    found = set()
    for cell, master in netlist.masters.items():
        if kind(master) != "gate":
            continue
        pending = list(netlist.outputs(cell))
        while pending and cell not in found:
            for load_cell, _ in netlist.loads[pending.pop()]:
                if load_cell == "port":
                    continue
                if kind(netlist.masters[load_cell]) == "macro":
                    found.add(cell)
                elif single_input(netlist, load_cell):
                    pending.extend(netlist.outputs(load_cell))
    return found


# Logic that drives an SRAM pin is the sequencer's address and enable logic.
# An SRAM's clock gate takes the same access enable, so its enable logic is
# the sequencer's too, while the gate itself stays in the clock tree.
def owners(netlist, instances, clock_port="clk"):
    clock = clock_cells(netlist, clock_port)
    gates = sram_gates(netlist)
    owner = {}
    for cell, master in netlist.masters.items():
        if kind(master) == "macro" or cell in gates:
            owner[cell] = ("u_pair_seq", "sequencer and anchor")
        elif kind(master) in ("flop", "gate"):
            instance = instance_of(cell, instances)
            owner[cell] = (instance, group_of(cell, instance))
    traced = nearest_owners(netlist, owner)
    result = {}
    unreached = 0
    for cell, master in netlist.masters.items():
        if cell in clock:
            result[cell] = ("clock", "clock tree")
        elif is_hold(cell):
            result[cell] = ("hold", "hold cells")
        elif kind(master) == "macro":
            result[cell] = (instance_of(cell, instances), "macros")
        elif kind(master) == "physical" or plain(cell).startswith("spare_"):
            result[cell] = ("", "everything else")
        elif cell in owner:
            result[cell] = owner[cell]
        else:
            depth, found = traced.get(cell, (None, None))
            if depth is None or not found:
                unreached += 1
                result[cell] = ("", "everything else")
                continue
            result[cell] = max(found.items(), key=lambda item: (item[1], item[0]))[0]
    return result, unreached, clock


# HIERARCHICAL NETLIST
def read_hierarchy(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    current = None
    declaration = re.compile(r"(input|output|inout|wire|reg|assign)\b")
    instance = re.compile(r"(\\?\S+)\s+(\\?\S+)\s*\((.*)\)$", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            name = re.match(r"module\s+\\?([^\s(]+)", statement).group(1)
            if name in modules:
                raise InputError(f"{path}: module {name} twice")
            current = modules[name] = []
            continue
        if current is None:
            raise InputError(f"{path}: statement outside a module '{statement[:80]}'")
        if declaration.match(statement):
            continue
        match = instance.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement '{statement[:80]}'")
        current.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if current is not None:
        raise InputError(f"{path}: last module has no endmodule")
    return modules


def hierarchy_counts(modules, top):
    counts = {}

    def walk(module, path):
        own = collections.Counter()
        for cell_type, name in modules[module]:
            if cell_type in modules:
                walk(cell_type, f"{path}.{name}" if path else name)
            elif "_ASAP7_75t_" in cell_type:
                own["cells"] += 1
                if re.match(r"(DFF|SDF)", cell_type):
                    own["flops"] += 1
            elif cell_type.startswith("fakeram"):
                own["macros"] += 1
            else:
                raise InputError(f"module {module}: unknown cell type {cell_type}")
        counts[path] = own

    if top not in modules:
        raise InputError(f"no module {top} in the netlist")
    walk(top, "")
    return counts


def report_total(path, level):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    match = re.search(rf"^level {level}\s+(\d+)\s+(\d+)\s", text, re.M)
    if not match:
        raise InputError(f"{path}: no 'level {level}' line")
    return int(match.group(1)), int(match.group(2))


# COMMANDS
def command_power(arguments):
    instances = set(hierarchy_counts(read_hierarchy(arguments.hierarchy), arguments.top))
    netlist = Netlist(arguments.connectivity)
    result, unreached, clock = owners(netlist, instances)
    by_plain = {plain(cell): cell for cell in netlist.masters}
    if len(by_plain) != len(netlist.masters):
        raise InputError("two cells share a name once escapes are removed")

    gates = sram_gates(netlist)
    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    branches = collections.Counter()
    gated_srams = [0, 0.0]
    total = 0.0
    seen = set()
    with open(arguments.instances) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{arguments.instances}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{arguments.instances}:{number}: unparsed line '{line.strip()}'")
            name, master = fields[0], fields[1]
            if name not in by_plain or netlist.masters[by_plain[name]] != master:
                raise InputError(f"{arguments.instances}:{number}: {name} ({master}) is not in the database")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{arguments.instances}:{number}: unparsed line '{line.strip()}'")
            if name in seen:
                raise InputError(f"{arguments.instances}:{number}: {name} twice")
            seen.add(name)
            row = power[result[by_plain[name]][1]]
            for index in range(4):
                row[index] += values[index] * 1e3
            row[4] += 1
            total += values[3] * 1e3
            if by_plain[name] in clock:
                gate = gate_above(netlist, by_plain[name])
                branch = "ungated" if gate == "ungated" else row_of(instance_of(gate, instances), instances, set())
                branches[branch] += values[3] * 1e3
                if gate in gates:
                    gated_srams[0] += 1
                    gated_srams[1] += values[3] * 1e3
    missing = set(by_plain) - seen
    if missing:
        raise InputError(f"{len(missing)} cells of the database have no power, first {sorted(missing)[:5]}")

    report = json.load(open(arguments.report))
    reported = report["figures"]["power_mw"]
    limits = tomllib.load(open(arguments.limits, "rb"))
    added_each = limits["power"]["macro_mw"]
    added = 0.0
    for cell, master in netlist.masters.items():
        if master in added_each:
            added += added_each[master]
    if abs(total + added - reported) > 0.01:
        raise InputError(f"table {total:.3f} mW and {added:.3f} mW added do not make the reported {reported:.3f} mW")

    print(f"Cells traced to no register: {unreached}")
    print(f"{'group':<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    for group in GROUPS:
        internal, switching, leakage, group_total, count = power[group]
        if group == "macros":
            group_total += added
        print(f"{group:<24} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.3f} {group_total:>9.4f} {share(group_total, reported):>6}")
    print(f"{'total':<24} {len(seen):>7} {'':>9} {'':>9} {'':>8} {total + added:>9.3f} (reported {reported:.3f})")
    print(f"macros: {power['macros'][3]:.3f} mW from the views (internal {power['macros'][0]:.3f}, "
          f"switching {power['macros'][1]:.3f}, leakage {power['macros'][2]:.3f}) and {added:.3f} mW added by sign-off")
    print("clock tree by the instance of the gate above: " +
          ", ".join(f"{branch or '(partition)'} {value:.3f}" for branch, value in branches.most_common()))
    print(f"SRAM clock gates: {len(gates)}, with the tree below them {gated_srams[0]} clock tree cells "
          f"and {gated_srams[1]:.4f} mW")


def single_input(netlist, cell):
    return kind(netlist.masters[cell]) == "logic" and len(netlist.inputs(cell)) == 1


# The start of a hold cell's path, looked through hold cells, buffers and
# inverters, so that a port buffer or a flop's output inverter is passed.
def hold_source(netlist, cell):
    while True:
        (pin, net), = netlist.inputs(cell)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise InputError(f"{cell} has an undriven input")
        if driver[0] == "port" or not single_input(netlist, driver[0]):
            return driver
        cell = driver[0]


# The endpoints that a hold cell delays: the register, SRAM and port pins
# that its output reaches, through buffers and inverters and, where it
# feeds a gate, through that gate's logic.
def hold_reach(netlist, cell, limit=5000):
    endpoints = set()
    through_logic = False
    pending = [cell]
    seen = {cell}
    while pending:
        current = pending.pop()
        for net in netlist.outputs(current):
            for load_cell, load_pin in netlist.loads[net]:
                if load_cell == "port":
                    endpoints.add(("port", netlist_port_of(netlist, net)))
                    continue
                if kind(netlist.masters[load_cell]) != "logic":
                    endpoints.add((load_cell, load_pin))
                    continue
                if load_cell in seen:
                    continue
                if not single_input(netlist, load_cell):
                    through_logic = True
                seen.add(load_cell)
                pending.append(load_cell)
        if len(seen) > limit:
            raise InputError(f"the logic after {cell} reaches more than {limit} cells")
    return endpoints, through_logic


def netlist_port_of(netlist, net):
    for load_cell, load_pin in netlist.loads[net]:
        if load_cell == "port":
            return load_pin
    raise InputError(f"net {net} has no port")


def from_input_ports(netlist, source):
    if source[0] == "port":
        return netlist.ports[source[1]] == "INPUT"
    if kind(netlist.masters[source[0]]) != "logic":
        return False
    # A strobe gated by the reset pin is one gate from its ports.
    for pin, net in netlist.inputs(source[0]):
        driver = netlist.drivers.get(net)
        while driver is not None and driver[0] != "port" and single_input(netlist, driver[0]):
            (_, net), = netlist.inputs(driver[0])
            driver = netlist.drivers.get(net)
        if driver is None or driver[0] != "port":
            return False
    return True


def hold_class(netlist, source, endpoints, through_logic):
    if from_input_ports(netlist, source):
        return "input port"
    if any(cell != "port" and kind(netlist.masters[cell]) == "macro" for cell, _ in endpoints):
        return "macro input"
    from_flop = source[0] != "port" and kind(netlist.masters[source[0]]) == "flop"
    pins = {"port" if cell == "port" else pin for cell, pin in endpoints}
    if from_flop and pins == {"SI"}:
        return "scan link"
    # A flop output that feeds the next flop in the chain and a data pin
    # straight, as in a delay line.
    if from_flop and not through_logic and pins == {"SI", "D"}:
        return "scan link and data"
    return "internal"


# A cell that serves a scan link and a data pin goes to the one whose hold
# slack is least, since hold repair stops when that endpoint meets its
# margin.
def bound_class(netlist, name, source, endpoints, worst):
    if name not in ("scan link and data", "internal"):
        registers = sorted(cell for cell, _ in endpoints
                           if cell != "port" and kind(netlist.masters[cell]) in ("flop", "macro"))
        return name, registers[0] if registers else "port"
    timed = []
    for cell, pin in endpoints:
        key = pin if cell == "port" else plain(f"{cell}/{pin}")
        if key not in worst:
            raise InputError(f"no hold path to {key}")
        timed.append((worst[key], cell, pin))
    _, cell, pin = min(timed)
    from_flop = source[0] != "port" and kind(netlist.masters[source[0]]) == "flop"
    return ("scan link" if from_flop and pin == "SI" else "internal"), cell


def command_hold(arguments):
    netlist = Netlist(arguments.connectivity)
    cells = collections.Counter()
    pins = collections.defaultdict(set)
    through = collections.Counter()
    pin_kinds = collections.defaultdict(collections.Counter)
    relations = collections.defaultdict(collections.Counter)
    worst = {}
    if arguments.paths:
        for _, _, endpoint, slack, *_ in read_hold_paths(arguments.paths):
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    bound = collections.Counter()
    bound_relations = collections.defaultdict(collections.Counter)
    for cell in netlist.masters:
        if not is_hold(cell):
            continue
        source = hold_source(netlist, cell)
        endpoints, through_logic = hold_reach(netlist, cell)
        if not endpoints:
            raise InputError(f"hold cell {cell} reaches no endpoint")
        name = hold_class(netlist, source, endpoints, through_logic)
        if worst:
            bound_name, bound_cell = bound_class(netlist, name, source, endpoints, worst)
            bound[bound_name] += 1
            if bound_cell != "port" and kind(netlist.masters[bound_cell]) in ("flop", "macro"):
                bound_relations[bound_name][clock_relation(netlist, source, bound_cell)] += 1
        cells[name] += 1
        through[name] += through_logic
        registers = sorted(endpoint_cell for endpoint_cell, _ in endpoints
                           if endpoint_cell != "port" and kind(netlist.masters[endpoint_cell]) in ("flop", "macro"))
        if registers:
            relations[name][clock_relation(netlist, source, registers[0])] += 1
        for endpoint_cell, endpoint_pin in endpoints:
            pin = endpoint_pin if endpoint_cell == "port" else f"{endpoint_cell}/{endpoint_pin}"
            pins[name].add(pin)
            pin_kinds[name][endpoint_pin if endpoint_cell != "port" else "port"] += 1
    total = sum(cells.values())
    print(f"Hold cells: {total}")
    print(f"{'class':<18} {'cells':>6} {'share':>6} {'endpoints':>9} {'through logic':>13}  endpoint pins")
    for name in HOLD_CLASSES:
        kinds = ", ".join(f"{pin} {count}" for pin, count in pin_kinds[name].most_common(4))
        print(f"{name:<18} {cells[name]:>6} {share(cells[name], total):>6} {len(pins[name]):>9} "
              f"{through[name]:>13}  {kinds}")
    print()
    for name in HOLD_CLASSES:
        print(f"{name}: " + ", ".join(f"{key} {count}" for key, count in relations[name].most_common()))
    if worst:
        print()
        print("By the endpoint of least slack")
        for name in HOLD_CLASSES:
            if bound[name]:
                print(f"{name}: {bound[name]} ({share(bound[name], total)}), " +
                      ", ".join(f"{key} {count}" for key, count in bound_relations[name].most_common()))
    if arguments.endpoints:
        with open(arguments.endpoints, "w") as file:
            for name in HOLD_CLASSES:
                for pin in sorted(pins[name]):
                    file.write(f"{name.replace(' ', '_')}\t{pin}\n")


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def read_hold_paths(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        expected = ["mode", "class", "endpoint", "startpoint", "slack_ps", "launch_ps", "capture_ps", "hold_cells_ps"]
        if header != expected:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                values = [float(value) for value in fields[4:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
            rows.append((fields[0], fields[1], fields[2], *values))
    if not rows:
        raise InputError(f"{path}: no paths")
    return rows


def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def command_hold_paths(arguments):
    rows = collections.defaultdict(list)
    captures = {}
    for mode, name, endpoint, slack, launch, capture, held in read_hold_paths(arguments.paths):
        rows[(mode, name)].append((slack, capture - launch, held))
        if mode == "func":
            captures[endpoint] = capture
    print(f"{'mode':<6} {'class':<18} {'paths':>6} {'slack min':>9}   capture later: {'p10':>5} {'median':>6} "
          f"{'p90':>5} {'max':>5}   hold cells median   without cells, min")
    for (mode, name), values in sorted(rows.items()):
        later = [value[1] for value in values]
        print(f"{mode:<6} {name:<18} {len(values):>6} {min(value[0] for value in values):>9.1f}"
              f"{'':>17}{percentile(later, 0.1):>5.1f} {median(later):>6.1f} {percentile(later, 0.9):>5.1f} "
              f"{max(later):>5.1f} {median(value[2] for value in values):>18.1f} "
              f"{min(value[0] - value[2] for value in values):>20.1f}")

    # Late clock arrival in func at the capturing registers, by where they hang
    if arguments.connectivity:
        netlist = Netlist(arguments.connectivity)
        by_plain = {plain(cell): cell for cell in netlist.masters}
        registers = {}
        for endpoint, capture in captures.items():
            cell = by_plain.get(endpoint.rsplit("/", 1)[0])
            if cell is not None and kind(netlist.masters[cell]) in ("flop", "macro"):
                registers[cell] = capture
        places = collections.defaultdict(list)
        for cell, capture in registers.items():
            places[leaf_kind(netlist, cell)].append(capture)
        for place, values in sorted(places.items()):
            print(f"capture clocks, {place}: {len(values)} registers, {min(values):.1f} to {max(values):.1f} ps, "
                  f"median {median(values):.1f}")


# A row is an instance of the partition, or an instance one level down for
# the instances that are expanded.
def row_of(path, instances, expand):
    if path in ("", "clock", "hold"):
        return path
    parts = path.split(".")
    ancestors = [".".join(parts[:end]) for end in range(1, len(parts) + 1)]
    ancestors = [ancestor for ancestor in ancestors if ancestor in instances]
    if not ancestors:
        raise InputError(f"{path} is not an instance")
    if ancestors[0] in expand and len(ancestors) > 1:
        return ancestors[1]
    return ancestors[0]


def command_modules(arguments):
    modules = read_hierarchy(arguments.hierarchy)
    counts = hierarchy_counts(modules, arguments.top)
    instances = set(counts) - {""}
    cells = sum(count["cells"] for count in counts.values())
    flops = sum(count["flops"] for count in counts.values())
    if (cells, flops) != report_total(arguments.report, arguments.top):
        raise InputError(f"netlist counts {cells} cells and {flops} flops, {arguments.report} differs")
    expand = set(arguments.expand)

    rolled = collections.defaultdict(collections.Counter)
    for path, count in counts.items():
        rolled[row_of(path, instances, expand)].update(count)

    flat = collections.defaultdict(collections.Counter)
    if arguments.flat:
        netlist = Netlist(arguments.flat)
        result, unreached, clock = owners(netlist, instances)
        for cell, (instance, _) in result.items():
            if kind(netlist.masters[cell]) in ("physical", "macro"):
                continue
            # Synthesis has no clock tree, only the clock gates of each module.
            if instance == "clock":
                instance = instance_of(cell, instances)
            row = flat[row_of(instance, instances, expand)]
            row["cells"] += 1
            if kind(netlist.masters[cell]) == "flop":
                row["flops"] += 1
        print(f"Flat netlist: {sum(row['cells'] for row in flat.values())} cells, "
              f"{unreached} traced to no register, {len(clock)} on the clock")

    print(f"{'instance':<32} {'cells':>7} {'flops':>6} {'flat cells':>10} {'flat flops':>10}")
    for key in sorted(set(rolled) | set(flat)):
        print(f"{key or '(partition)':<32} {rolled[key]['cells']:>7} {rolled[key]['flops']:>6} "
              f"{flat[key]['cells']:>10} {flat[key]['flops']:>10}")
    print(f"{'total':<32} {cells:>7} {flops:>6} {sum(row['cells'] for row in flat.values()):>10} "
          f"{sum(row['flops'] for row in flat.values()):>10}")


def main():
    parser = argparse.ArgumentParser(description="Cells, power and hold cells of a partition by cause")
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power", help="sign-off's instance power by group")
    power.add_argument("--connectivity", required=True)
    power.add_argument("--hierarchy", required=True, help="netlist synthesized with every module kept")
    power.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    power.add_argument("--report", required=True, help="sign-off's report.json")
    power.add_argument("--limits", required=True, help="the level's limits with [power] macro_mw")
    power.add_argument("--top", default="piu_part")

    hold = commands.add_parser("hold", help="hold cells by endpoint class")
    hold.add_argument("--connectivity", required=True)
    hold.add_argument("--endpoints", help="file of endpoint pins by class, for the timing session")
    hold.add_argument("--paths", help="the timing session's paths, to split the shared cells by slack")

    paths = commands.add_parser("hold-paths", help="hold paths of each class, from the timing session")
    paths.add_argument("--paths", required=True)
    paths.add_argument("--connectivity", help="the database's connectivity, for the capture clocks by place")

    modules = commands.add_parser("modules", help="cells and flops by module instance")
    modules.add_argument("--hierarchy", required=True, help="netlist synthesized with every module kept")
    modules.add_argument("--report", required=True, help="synthesis report of that netlist")
    modules.add_argument("--flat", help="connectivity of the flat netlist, traced to the same instances")
    modules.add_argument("--expand", nargs="*", default=[], help="instances shown by their own instances")
    modules.add_argument("--top", default="piu_part")

    arguments = parser.parse_args()
    handlers = {"power": command_power, "hold": command_hold, "hold-paths": command_hold_paths,
                "modules": command_modules}
    try:
        handlers[arguments.command](arguments)
    except (InputError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"release_causes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
