#!/usr/bin/env python3
# Prints the figures of the integration notes from a build folder and the
# hand-off folder built from it:
#   scripts/integration_figures.py BUILD HANDOFF [HANDOFF_WORK]
# Every figure is read from a sign-off report, a flow report, an own check's
# report or a hand-off file; a missing file, field or line stops it with
# exit status 1.
import json
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]
SUPPLY_VOLTAGE = 0.7                   # TT, the corner of the power figures


class Missing(Exception):
    pass


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"missing file {path}")
    with open(path) as file:
        return file.read()


def search(pattern, text, path, flags=re.MULTILINE):
    match = re.search(pattern, text, flags)
    if not match:
        raise Missing(f"{path}: no line matches '{pattern}'")
    return match


def field(mapping, key, path):
    if key not in mapping:
        raise Missing(f"{path}: no field '{key}'")
    return mapping[key]


# SIGN-OFF REPORTS
class Report:
    def __init__(self, build, config):
        self.path = os.path.join(build, "signoff", config, "report.json")
        self.data = json.loads(read_text(self.path))

    def figure(self, key):
        return field(field(self.data, "figures", self.path), key, self.path)

    def check(self, name):
        return field(field(self.data, "checks", self.path), name, self.path)

    def item(self, check, name):
        for item in field(self.check(check), "items", self.path):
            if item.get("name") == name:
                return field(item, "text", self.path)
        raise Missing(f"{self.path}: check '{check}' has no item '{name}'")

    def failed(self):
        checks = field(self.data, "checks", self.path)
        return sorted(name for name, check in checks.items() if check.get("status") in ("fail", "open", "error"))


def print_signoff(build):
    reports = {config: Report(build, config) for config in ["piu", "piu_eco", "piu_part", "piu_part_eco"]}
    print("SIGN-OFF")
    for config, report in reports.items():
        verdict = field(report.data, "verdict", report.path)
        print(f"  {config}: verdict {verdict}, not passed: {', '.join(report.failed()) or 'none'}")
    top = reports["piu"]
    part = reports["piu_part_eco"]
    for config, report in reports.items():
        for item in field(report.check("drc"), "items", report.path):
            if field(item, "status", report.path) != "pass":
                print(f"  {config} drc {field(item, 'name', report.path)}: {field(item, 'text', report.path)[:80]}")
    print(f"  piu die: {top.figure('die_width_um'):.3f} x {top.figure('die_height_um'):.3f} um")
    print(f"  piu_part_eco die: {part.figure('die_width_um'):.3f} x {part.figure('die_height_um'):.3f} um")
    layers = [layer for layer in [f"M{index}" for index in range(1, 10)] if top.figure(f"wire_length_{layer}_um") > 0]
    print(f"  piu signal wire layers: {', '.join(layers)}"
          f" ({layers[-1]} {top.figure(f'wire_length_{layers[-1]}_um'):.1f} um)")
    for name, report in [("piu", top), ("piu_part_eco", part)]:
        print(f"  {name} setup func SS {1000 * report.figure('setup_slack_func_SS_ns'):+.1f} ps,"
              f" hold func FF {1000 * report.figure('hold_slack_func_FF_ns'):+.1f} ps,"
              f" port skew {1000 * report.figure('port_skew_ns'):.1f} ps")
        print(f"  {name} port_skew/func/SS/clk: {report.item('clocks', 'port_skew/func/SS/clk')}")

    # Partition placements
    def_path = os.path.join(build, "piu", "6_final.def")
    if not os.path.isfile(def_path):
        raise Missing(f"missing file {def_path}")
    placements = {}
    units = None
    with open(def_path) as file:
        for line in file:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^\s*- (u_part\d) piu_part \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;", line)
            if match:
                placements[match.group(1)] = match.groups()[1:]
            if len(placements) == 4:
                break
    if units is None or sorted(placements) != [f"u_part{index}" for index in range(4)]:
        raise Missing(f"{def_path}: units or the four partition placements not found")
    for name, (x, y, orientation) in sorted(placements.items()):
        print(f"  {name} at ({int(x) / units:.3f}, {int(y) / units:.3f}) um, {orientation}")

    # Clock arrivals
    for clock in ["clk", "reg_clk"]:
        values = [1000 * top.figure(f"clock_arrival_{clock}_func_{corner.upper()}_ns") for corner in CORNERS]
        print(f"  piu mean arrival {clock} SS/TT/FF: " + " / ".join(f"{value:.1f}" for value in values) + " ps")
    values = [1000 * part.figure(f"clock_arrival_clk_func_{corner.upper()}_ns") for corner in CORNERS]
    print("  piu_part_eco mean arrival clk SS/TT/FF: " + " / ".join(f"{value:.1f}" for value in values) + " ps")
    for corner in CORNERS:
        path = os.path.join(build, "piu_part_eco", "reports", f"clock_latency_{corner}.rpt")
        latency = search(rf"^mean latency ([\d.]+) ps at {corner}, clock port undriven", read_text(path), path).group(1)
        print(f"  piu_part_eco view latency {corner}: {latency} ps, clock port undriven")

    # Power and IR drop
    part_power = reports["piu_part"].figure("power_mw")
    eco_power = part.figure("power_mw")
    top_power = top.figure("power_mw")
    output_srams = top.figure("macro_power_mw") - 4 * part_power
    own = sum(top.figure(key) for key in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"])
    print(f"  power piu_part {part_power:.2f} mW, piu_part_eco {eco_power:.2f} mW"
          f" ({eco_power / SUPPLY_VOLTAGE:.1f} mA at {SUPPLY_VOLTAGE} V)")
    print(f"  power piu {top_power:.2f} mW ({top_power / SUPPLY_VOLTAGE:.1f} mA):"
          f" partitions {4 * part_power:.2f}, output SRAMs {output_srams:.2f}, own cells {own:.2f}")
    print(f"  power piu_eco {reports['piu_eco'].figure('power_mw'):.2f} mW"
          f" (macro power {reports['piu_eco'].figure('macro_power_mw'):.2f} mW)")
    for name in ["piu", "piu_eco", "piu_part_eco"]:
        for net in ["VDD", "VSS"]:
            print(f"  {name} ir drop/{net}: {reports[name].item('ir', f'drop/{net}')}")


# FLAT TIMING
def print_flat(build):
    print("FLAT TIMING")
    summary_path = os.path.join(build, "flat", "summary.txt")
    summary = read_text(summary_path)
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            line = search(rf"^{mode}\s+{corner}\s+.*$", summary, summary_path).group(0)
            print(f"  {' '.join(line.split())}")
    print(f"  {search(r'^Flat timing of .*$', summary, summary_path).group(0)}")
    for corner in CORNERS:
        path = os.path.join(build, "flat", f"piu_func_{corner}", "skew.rpt")
        text = read_text(path)
        rows = re.findall(r"^(clk|reg_clk)\s+(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", text, re.MULTILINE)
        groups = {(clock, group) for clock, group, *_ in rows}
        expected = {("clk", "piu"), ("reg_clk", "piu")} | {("clk", f"u_part{index}") for index in range(4)}
        if not expected <= groups:
            raise Missing(f"{path}: latency table lacks {sorted(expected - groups)}")
        for clock, group, registers, early_min, early_mean, late_mean, late_max in rows:
            mean = (float(early_mean) + float(late_mean)) / 2
            print(f"  func {corner} {clock} {group}: mean {mean:.1f} ps (early min {early_min},"
                  f" late max {late_max}, {registers} registers)")
        for direction in ["into", "out of"]:
            for check in ["setup", "hold"]:
                match = search(rf"^{check} paths {direction} the partitions: (\d+) endpoints, worst slack ([-\d.]+) ps",
                               text, path)
                print(f"  func {corner} {check} paths {direction} the partitions: {match.group(1)} endpoints,"
                      f" worst {match.group(2)} ps")
        for index in range(4):
            match = search(rf"^clk: u_part{index} mean minus top mean, late ([-\d.]+) ps, early ([-\d.]+) ps", text, path)
            print(f"  func {corner} u_part{index} minus top: late {match.group(1)}, early {match.group(2)} ps")


# SCAN CHAINS
def print_scan(build):
    print("SCAN")
    path = os.path.join(build, "checks", "scan_piu", "chains.txt")
    chains = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 3:
            raise Missing(f"{path}: unparsed line '{line}'")
        chains[int(words[0])] = (int(words[1]), int(words[2]))
    if sorted(chains) != list(range(36)):
        raise Missing(f"{path}: chains {sorted(chains)} are not 0 to 35")
    partition = sorted({length for chain, (length, _) in chains.items() if chain < 32})
    inverting = sorted({length for chain, (length, invert) in chains.items() if chain < 32 and invert})
    print(f"  partition chains 0-31: lengths {partition}, inverting at {inverting}")
    for chain in range(8):
        print(f"  partition chain {chain}: {chains[chain][0]} flops, inverting {chains[chain][1]}")
    for chain in range(32, 36):
        print(f"  top chain {chain}: {chains[chain][0]} flops, inverting {chains[chain][1]}")


# HAND-OFF
def print_handoff(handoff, work):
    print("HAND-OFF")
    contents_path = os.path.join(handoff, "CONTENTS.txt")
    contents = read_text(contents_path)
    print(f"  {search(r'^PIU hand-off.*$', contents, contents_path).group(0)}")
    print(f"  {search(r'^partition from .*$', contents, contents_path).group(0)}")
    for level in ["piu", "piu_part"]:
        for mode in ["func", "shift"]:
            path = os.path.join(work, f"{level}_{mode}_check.rpt")
            text = read_text(path)
            setup = search(r"^ss\s+setup\s+(\S+)\s+(\S+)", text, path).group(2)
            hold = search(r"^ff\s+hold\s+(\S+)\s+(\S+)", text, path).group(2)
            ports = search(r"^port path endpoints compared .*: (\d+)", text, path).group(1)
            largest = search(r"^largest difference: ([\d.]+) ps", text, path).group(1)
            result = search(r"^RESULT: (\w+)", text, path).group(1)
            print(f"  {level} {mode}: setup SS {float(setup):+.3f}, hold FF {float(hold):+.3f} ps,"
                  f" {ports} port endpoints, largest difference {largest} ps, {result}")
            sdc_path = os.path.join(handoff, level, f"{level}_{mode}.sdc")
            references = re.findall(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]",
                                    read_text(sdc_path))
            if not references:
                raise Missing(f"{sdc_path}: no port delay with a reference pin")
            for clock, pin in sorted(set(references)):
                print(f"  {level}_{mode}.sdc: {clock} budgets count from {pin}")

    for level in ["piu", "piu_part"]:
        path = os.path.join(handoff, level, f"{level}_pins.txt")
        print(f"  {path}:")
        for line in read_text(path).splitlines():
            print(f"    {line}")

    lef_path = os.path.join(handoff, "piu", "piu.lef")
    lef = read_text(lef_path)
    obstruction = search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, lef_path, re.MULTILINE | re.DOTALL).group(1)
    layers = re.findall(r"LAYER (M\d) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", obstruction)
    if not layers:
        raise Missing(f"{lef_path}: no metal obstruction")
    print(f"  piu.lef obstruction: {layers[0][0]} to {layers[-1][0]}, x {layers[0][1]} to {layers[0][3]},"
          f" y {layers[0][2]} to {layers[0][4]}")
    shapes = {}
    for block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", lef, re.MULTILINE | re.DOTALL):
        if "USE SIGNAL" not in block[1]:
            continue
        match = search(r"LAYER (M\d) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", block[1], lef_path)
        layer, x0, y0, x1, y1 = match.groups()
        size = (round(float(x1) - float(x0), 3), round(float(y1) - float(y0), 3))
        shapes.setdefault((layer, size), 0)
        shapes[(layer, size)] += 1
    for (layer, (width, height)), count in sorted(shapes.items()):
        print(f"  piu.lef signal pins on {layer}: {count}, {width:.3f} x {height:.3f} um")

    # Clock tree paths of the Liberty views and their checks
    for level, clocks in [("piu", ["clk", "reg_clk"]), ("piu_part", ["clk"])]:
        for corner in CORNERS:
            path = os.path.join(handoff, level, f"{level}_{corner}.lib")
            text = read_text(path)
            for clock in clocks:
                pin = search(rf'^\s*pin\("{clock}"\) \{{(.*?)^\s*pin\(', text, path, re.MULTILINE | re.DOTALL).group(1)
                values = {}
                for kind in ["min", "max"]:
                    for edge in ["rise", "fall"]:
                        arc = search(rf"timing_type : {kind}_clock_tree_path;.*?cell_{edge}\(scalar\) \{{\s*values\(\"([-\d.]+)\"\)",
                                     pin, path, re.DOTALL)
                        values[kind, edge] = float(arc.group(1))
                print(f"  {level}_{corner}.lib {clock} clock tree path: rise {values['min', 'rise']:.1f} to"
                      f" {values['max', 'rise']:.1f}, fall {values['min', 'fall']:.1f} to {values['max', 'fall']:.1f} ps")
            check_path = os.path.join(work, f"{level}_{corner}_clock_check.rpt")
            check = read_text(check_path)
            largest = search(r"^largest difference: ([\d.]+) ps", check, check_path).group(1)
            result = search(r"^RESULT: (\w+)", check, check_path).group(1)
            print(f"  {level} {corner} clock check: largest difference {largest} ps, {result}")
            latency_path = os.path.join(work, level, f"clock_latency_{corner}.rpt")
            latency = read_text(latency_path)
            for clock in clocks:
                section = search(rf"^Clock {clock}\nrise -> rise\n(.*?)^-+\n", latency, latency_path,
                                 re.MULTILINE | re.DOTALL).group(1)
                late = search(r"^\s+([\d.]+) network latency (\S+)\n(?:\s*[\d.]+\s+([\d.]+) internal)?", section,
                              latency_path)
                inside = f", {late.group(3)} ps inside" if late.group(3) else ""
                print(f"  {level} {corner} {clock} latest register: {late.group(1)} ps to {late.group(2)}{inside}")


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: integration_figures.py BUILD HANDOFF [HANDOFF_WORK]")
    build, handoff = sys.argv[1], sys.argv[2]
    work = sys.argv[3] if len(sys.argv) == 4 else handoff.rstrip("/") + "_work"
    try:
        print_signoff(build)
        print_flat(build)
        print_scan(build)
        print_handoff(handoff, work)
    except Missing as error:
        fail(str(error))
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        fail(f"unreadable figure: {error!r}")


if __name__ == "__main__":
    main()
