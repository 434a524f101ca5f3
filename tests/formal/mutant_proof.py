#!/usr/bin/env python3
"""Combinational equivalence of one RTL module against a mutated copy.

The mutated copy is the module's own source with one text replaced, which
must occur exactly once, and the module renamed to NAME_mutant. A miter
module (tests/formal/miter_*.sv) instantiates both and drives one output,
high where the two differ in what it compares. Yosys maps the miter to an
AIG and ABC's dprove decides it: UNSATISFIABLE means that no input makes
the output high (equivalent), SATISFIABLE that one does (different).
Anything else, a time-out, a crash or a missing tool, fails the run, as
does a verdict other than the expected one.

usage: mutant_proof.py NAME --rtl FILE --module M --find TEXT --replace TEXT
                       --miter FILE --top T --expect equivalent|different
                       --out DIR [--extra FILE ...] [--timeout S]
"""
import argparse
import os
import re
import subprocess
import sys
import time


def fail(name, message):
    print(f"MUTANT PROOF {name}: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--find", required=True)
    parser.add_argument("--replace", required=True)
    parser.add_argument("--miter", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", required=True, choices=["equivalent", "different"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    name = args.name

    with open(args.rtl) as handle:
        source = handle.read()
    found = source.count(args.find)
    if found != 1:
        fail(name, f"the text to mutate occurs {found} times in {args.rtl}, not once")
    header = re.compile(r"\bmodule\s+" + re.escape(args.module) + r"\b")
    if len(header.findall(source)) != 1:
        fail(name, f"module {args.module} is not declared once in {args.rtl}")
    mutated = header.sub(f"module {args.module}_mutant", source.replace(args.find, args.replace))

    os.makedirs(args.out, exist_ok=True)
    mutant_file = os.path.join(args.out, f"{name}_mutant.sv")
    aig_file = os.path.join(args.out, f"{name}.aig")
    log_file = os.path.join(args.out, f"{name}.log")
    with open(mutant_file, "w") as handle:
        handle.write(mutated)
    if os.path.exists(aig_file):
        os.remove(aig_file)

    files = " ".join([args.rtl, mutant_file] + args.extra + [args.miter])
    script = (f"read_slang {files} --top {args.top}; "
              f"synth -flatten -top {args.top} -noabc; aigmap; opt_clean; "
              f"stat; write_aiger {aig_file}")
    start = time.time()
    with open(log_file, "w") as log:
        try:
            yosys = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                   timeout=args.timeout)
        except FileNotFoundError:
            fail(name, "yosys is not on the path")
        except subprocess.TimeoutExpired:
            fail(name, f"yosys took more than {args.timeout} s")
    if yosys.returncode != 0 or not os.path.exists(aig_file):
        fail(name, f"yosys exited with {yosys.returncode}, see {log_file}")

    try:
        abc = subprocess.run(["yosys-abc", "-c", f"read_aiger {aig_file}; print_stats; strash; dprove"],
                             capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail(name, "yosys-abc is not on the path")
    except subprocess.TimeoutExpired:
        fail(name, f"dprove took more than {args.timeout} s, undecided")
    with open(log_file, "a") as log:
        log.write(abc.stdout + abc.stderr)
    outputs = re.search(r"i/o\s*=\s*\d+/\s*(\d+)", abc.stdout)
    if abc.returncode != 0 or not outputs:
        fail(name, f"dprove exited with {abc.returncode} or printed no statistics, see {log_file}")
    if outputs.group(1) != "1":
        fail(name, f"the miter has {outputs.group(1)} outputs, not 1")
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", abc.stdout, re.MULTILINE)
    if len(verdicts) != 1 or verdicts[0] == "UNDECIDED":
        fail(name, f"dprove gave {verdicts or 'no verdict'}, see {log_file}")
    result = "equivalent" if verdicts[0] == "UNSATISFIABLE" else "different"
    seconds = time.time() - start
    if result != args.expect:
        fail(name, f"expected {args.expect}, dprove found the mutant {result} ({seconds:.1f} s)")
    print(f"MUTANT PROOF {name}: {result} as expected, {seconds:.1f} s")


if __name__ == "__main__":
    main()
