#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X)


class Failure(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width)
        self.instances = {}      # name -> (master, {pin: [net bits, msb first]})


def parse_select(stream, position):
    """Reads an optional [msb:lsb] or [bit] at position, returns (text, next)."""
    if position < len(stream) and stream[position][1] == "[":
        end = position
        while stream[end][1] != "]":
            end += 1
        return "".join(value for _, value in stream[position:end + 1]), end + 1
    return "", position


def expand(name, select, ports):
    if select and ":" in select:
        msb, lsb = (int(value) for value in select[1:-1].split(":"))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if not select and name in ports and ports[name][1] > 1:
        width = ports[name][1]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [name + select]


def parse_netlist(path, modules):
    with open(path) as file:
        stream = list(tokens(file.read()))
    position = 0
    while position < len(stream):
        if stream[position][1] != "module":
            position += 1
            continue
        module = Module(stream[position + 1][1])
        position += 2
        while stream[position][1] != ";":
            position += 1
        position += 1
        while stream[position][1] != "endmodule":
            start = position
            while stream[position][1] != ";":
                position += 1
            statement = stream[start:position]
            position += 1
            parse_statement(module, statement)
        modules[module.name] = module
        position += 1


def parse_statement(module, statement):
    keyword = statement[0][1]
    if keyword in ("input", "output", "inout"):
        select, rest = parse_select(statement, 1)
        width = 1
        if select:
            msb, lsb = (int(value) for value in select[1:-1].split(":"))
            width = abs(msb - lsb) + 1
        for kind, value in statement[rest:]:
            if kind in ("name", "escaped"):
                module.ports[value] = (keyword, width)
        return
    if keyword in ("wire", "reg", "supply0", "supply1"):
        return
    if keyword == "assign":
        raise Failure(f"{module.name}: assign statements are not traced")
    master, name = statement[0][1], statement[1][1]
    pins = {}
    position = 3
    while position < len(statement) and statement[position][1] != ")":
        if statement[position][1] != ".":
            position += 1
            continue
        pin = statement[position + 1][1]
        position += 3
        bits = []
        depth = 0
        while True:
            kind, value = statement[position]
            if value == "(" or value == "{":
                depth += 1
            elif value == ")" and depth == 0:
                break
            elif value in (")", "}"):
                depth -= 1
            elif kind in ("name", "escaped"):
                select, position = parse_select(statement, position + 1)
                bits.extend(expand(value, select, module.ports))
                continue
            elif kind == "number":
                bits.append("'" + value)
            position += 1
        pins[pin] = bits
        position += 1
    module.instances[name] = (master, pins)


def output_pins(paths):
    """Output pin names of every module declared in the given model files."""
    outputs = {}
    declaration = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]")
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for found in declaration.finditer(match.group(2)):
                names.update(name.strip() for name in found.group(1).split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


# TRACING
# A chain is followed from its output back to its input through buffers,
# inverters, lockup latches, scan flops (QN from SI) and, at the top, the
# partition copies' own chains. Any other cell on the way is a failure.
class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        for name, module in modules.items():
            outputs.setdefault(name, {port for port, (direction, _) in module.ports.items() if direction == "output"})
        self.drivers = {}
        self.traces = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for name, (master, pins) in module.instances.items():
                if master not in self.outputs:
                    raise Failure(f"{module.name}: no model gives the pins of {master} ({name})")
                for pin, bits in pins.items():
                    if pin not in self.outputs[master]:
                        continue
                    width = len(bits)
                    for index, net in enumerate(bits):
                        label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                        if net in drivers:
                            raise Failure(f"{module.name}: net {net} has two drivers")
                        drivers[net] = (name, label)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def pin_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        base, _, bit = pin.partition("[")
        bits = pins.get(base)
        if not bits:
            raise Failure(f"{module.name}: {instance}/{pin} is not connected")
        if bit:
            return bits[len(bits) - 1 - int(bit[:-1])]
        return bits[0]

    def trace(self, module_name, chain):
        """Returns the first scan_in bit, flops, inversions and partition chains
        passed of the chain ending on scan_out[chain]."""
        key = (module_name, chain)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        net = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        path = []
        for _ in range(1000000):
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match and module.ports.get("scan_in", ("",))[0] == "input":
                result = (int(match.group(1)), flops, inversions, path)
                self.traces[key] = result
                return result
            if net not in drivers:
                raise Failure(f"{module_name} chain {chain}: net {net} has no driver")
            instance, pin = drivers[net]
            master = module.instances[instance][0]
            if re.match(r"(BUF|HB)\w*_ASAP7_75t_", master):
                net = self.pin_net(module, instance, "A")
            elif re.match(r"INV\w*_ASAP7_75t_", master):
                inversions += 1
                net = self.pin_net(module, instance, "A")
            elif re.match(r"(DLL|DHL)x\d_ASAP7_75t_", master) and pin == "Q":
                # A lockup latch passes its bit within the cycle
                net = self.pin_net(module, instance, "D")
            elif re.match(r"SDF[HL]\w*_ASAP7_75t_", master) and pin == "QN":
                flops += 1
                inversions += 1
                net = self.pin_net(module, instance, "SI")
            elif master in self.modules and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = int(pin[9:-1])
                start, inner_flops, inner_inversions, _ = self.trace(master, inner)
                path.append((instance, inner))
                flops += inner_flops
                inversions += inner_inversions
                net = self.pin_net(module, instance, f"scan_in[{start}]")
            else:
                raise Failure(f"{module_name} chain {chain}: net {net} is driven by {instance}/{pin}, a {master}")
        raise Failure(f"{module_name} chain {chain}: no end after a million stages")


def read_report(path):
    lengths = {}
    with open(path) as file:
        header = file.readline().split()
        if header[:5] != ["chain", "clock", "input", "output", "length"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line in file:
            fields = line.split("\t")
            if fields[0] == "unscanned":
                continue
            if len(fields) != 7 or not fields[0].isdigit() or not fields[4].isdigit():
                raise Failure(f"{path}: unreadable line {line.strip()}")
            chain = int(fields[0])
            if fields[2] != f"scan_in[{chain}]" or fields[3] != f"scan_out[{chain}]":
                raise Failure(f"{path}: chain {chain} is not on its own pins")
            lengths[chain] = int(fields[4])
    if not lengths:
        raise Failure(f"{path}: no chains")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition", default=None, help="partition module name")
    parser.add_argument("--partition-report", default=None)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            parse_netlist(path, modules)
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in the netlists")
        tracer = Tracer(modules, output_pins(arguments.models))

        # Chains the level expects: its own, and those of each partition copy.
        # The copies take the chains in the order of their instance names
        # (u_part0 has 0 to 7).
        expected = dict(read_report(arguments.report))
        top = modules[arguments.top]
        crossings = {}
        if arguments.partition:
            partition_lengths = read_report(arguments.partition_report)
            copies = sorted(name for name, (master, _) in top.instances.items() if master == arguments.partition)
            for copy, name in enumerate(copies):
                for bit, length in partition_lengths.items():
                    chain = copy * len(partition_lengths) + bit
                    if chain in expected:
                        raise Failure(f"chain {chain} is in both reports")
                    expected[chain] = length
                    crossings[chain] = [(name, bit)]
        width = top.ports.get("scan_out", ("", 0))[1]
        if sorted(expected) != list(range(width)):
            raise Failure(f"the reports give chains {sorted(expected)}, the netlist has {width} scan outputs")
    except (Failure, OSError) as error:
        print(f"scan_trace: {error}", file=sys.stderr)
        sys.exit(1)

    failures = 0
    rows = []
    for chain in sorted(expected):
        try:
            start, flops, inversions, path = tracer.trace(arguments.top, chain)
        except Failure as error:
            print(f"FAIL chain {chain}: {error}")
            failures += 1
            continue
        problems = []
        if start != chain:
            problems.append(f"starts at scan_in[{start}]")
        if path != crossings.get(chain, []):
            problems.append("passes " + (", ".join(f"{name} chain {inner}" for name, inner in path) or "no partition"))
        if flops != expected[chain]:
            problems.append(f"the report gives {expected[chain]}")
        state = "FAIL" if problems else "ok"
        print(f"{state} chain {chain}: {flops} flops, {inversions} inversions, {'inverting' if inversions % 2 else 'non-inverting'}"
              + (", " + ", ".join(problems) if problems else ""))
        failures += bool(problems)
        rows.append(f"{chain} {expected[chain]} {inversions % 2}")

    if failures:
        print(f"scan_trace: chains that fail: {failures}", file=sys.stderr)
        sys.exit(1)
    with open(arguments.out, "w") as file:
        file.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
