#!/usr/bin/env python3
"""Check that every clock gate cell passes the clock whatever its enable
carries while its test pin is high, from the state table in its Liberty."""
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def cells(text):
    for match in re.finditer(r"cell \((ICG\w+)\)", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        yield match.group(1), text[start:end if end > 0 else len(text)]


def check(name, body):
    table = re.search(r'statetable \("([^"]+)", "(\w+)"\)\s*\{\s*\\?\s*table : "([^"]+)"', body, re.S)
    gate = re.search(r'pin \(GCLK\).*?state_function : "([^"]+)"', body, re.S)
    if not table or not gate:
        return f"{name}: no state table or GCLK function"
    inputs = table.group(1).split()
    node = table.group(2)
    if inputs != ["CLK", "ENA", "SE"]:
        return f"{name}: state table inputs {inputs}"
    if gate.group(1).replace(" ", "") != f"CLK&{node}":
        return f"{name}: GCLK is {gate.group(1)}"
    rows = [row.replace("\\", "").split(":") for row in table.group(3).split(",")]
    covered = set()
    for row in rows:
        if len(row) != 3:
            return f"{name}: unparsed row {row}"
        clk, ena, se = row[0].split()
        state = row[2].strip()
        if clk == "L" and se == "H":
            if state != "H":
                return f"{name}: CLK=L ENA={ena} SE=H gives {state}"
            covered.add(ena)
        elif clk == "H" and state != "N":
            return f"{name}: CLK=H gives {state}, not a hold"
    if covered not in ({"L", "H"}, {"-"}):
        return f"{name}: rows with SE=H cover ENA {sorted(covered)}"
    return None


failures = []
count = 0
for path in sys.argv[1:]:
    for name, body in cells(read(path)):
        count += 1
        fault = check(name, body)
        if fault:
            failures.append(f"{path}: {fault}")
for line in failures:
    print(line)
if count == 0:
    print("no clock gate cell found")
    sys.exit(1)
print(f"{count - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
