#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py : shifts a pattern through every scan chain
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_gate_coverage import read_netlist

ROOT     = Path(__file__).resolve().parent.parent
BENCH    = ROOT / "tests/scan/minivet_swa_scan_tb.sv"
LIBERTY  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
CHAINS   = 16
EXTRA    = 64

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS   = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

FLOP_CELL     = re.compile(r"^SDF")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_CELL   = re.compile(r"^(BUF|HB)")
INVERT_CELL   = re.compile(r"^(INV|CKINV)")

WRITE_TCL = """
read_db {database}
write_verilog {netlist}
"""


# ============================================================================
# Cell models from Liberty
# ============================================================================

def liberty_cells(path):
    """Pins, functions and state of every cell in one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells   = {}
    cell    = None
    pin     = None
    state   = None
    depth   = 0
    pin_at  = 0
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and depth == 1:
                cell = {"inputs": [], "outputs": {}, "ff": None, "gate": False}
                cells[match.group(1)] = cell
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match and depth == 2:
                    pin    = {"name": match.group(1), "direction": None, "function": None}
                    pin_at = depth
                match = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", text)
                if match and depth == 2:
                    state = {"names": match.groups(), "clocked_on": None, "next_state": None}
                    cell["ff"] = state
                if text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = "latch_posedge" in text
                match = re.match(r"(direction|function|clocked_on|next_state)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match:
                    key, value = match.groups()
                    if pin is not None and key in ("direction", "function"):
                        pin[key] = value.strip()
                    elif state is not None and key in ("clocked_on", "next_state"):
                        state[key] = value.strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_at:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if state is not None and depth <= 2:
                state = None
            if depth <= 1:
                cell = None
    return cells


def verilog_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"0": "1'b0", "1": "1'b1"}.get(text.strip(), text)


def cell_model(name, cell):
    ports = cell["inputs"] + list(cell["outputs"])
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in cell["inputs"]:
        lines.append(f"  input {port};")
    for port in cell["outputs"]:
        lines.append(f"  output {port};")

    # The enable latch is written with a blocking assignment, so that every
    # gated clock edge settles before any flop updates in zero-delay runs.
    if cell["gate"]:
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;"]
    else:
        if cell["ff"]:
            state, inverse = cell["ff"]["names"]
            lines += [f"  reg {state};",
                      f"  wire {inverse} = ~{state};",
                      f"  always @(posedge {cell['ff']['clocked_on']})",
                      f"    {state} <= {verilog_expression(cell['ff']['next_state'])};"]
        for port, function in cell["outputs"].items():
            if function is None:
                raise RuntimeError(f"{name}.{port} has no function in Liberty")
            lines.append(f"  assign {port} = {verilog_expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_cell_models(masters, path):
    wanted  = collections.defaultdict(set)
    macros  = []
    for master in masters:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if match:
            wanted[FLAVOURS[match.group(1)]].add(master)
        else:
            macros.append(master)

    models  = []
    outputs = {macro: {"rd_out"} for macro in macros}
    for flavour, names in wanted.items():
        found = {}
        for group in GROUPS:
            for lib in sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")):
                for name, cell in liberty_cells(lib).items():
                    if name in names:
                        found[name] = cell
        missing = names - set(found) - {n for n in names if PHYSICAL_CELL.match(n)}
        if missing:
            raise RuntimeError(f"no Liberty cell for {', '.join(sorted(missing))}")
        for name in sorted(names):
            outputs[name] = set(found[name]["outputs"]) if name in found else set()
            models.append(cell_model(name, found[name]) if name in found else f"module {name} ();\nendmodule\n")

    # Macros hold no scan flop, so a model with unknown read data serves.
    for macro in sorted(set(macros)):
        bits, words = macro_size(macro)
        address = max(1, (words - 1).bit_length())
        models.append(f"module {macro} (rd_out, addr_in, we_in, wd_in, clk, ce_in);\n"
                      f"  output [{bits - 1}:0] rd_out;\n"
                      f"  input [{address - 1}:0] addr_in;\n"
                      f"  input we_in;\n"
                      f"  input [{bits - 1}:0] wd_in;\n"
                      f"  input clk;\n"
                      f"  input ce_in;\n"
                      f"  assign rd_out = {{{bits}{{1'bx}}}};\n"
                      f"endmodule\n")
    path.write_text("// Generated by scan_shift_sim.py from the kit's Liberty\n\n" + "\n".join(models))
    return outputs


def macro_size(name):
    match = re.search(r"_(\d+)x(\d+)$", name)
    if not match:
        raise RuntimeError(f"unknown macro {name}")
    return int(match.group(2)), int(match.group(1))


# ============================================================================
# Chains in the netlist
# ============================================================================

def trace_chains(instances, aliases):
    """Flops and inversions from each scan_in to its scan_out."""
    sinks = collections.defaultdict(list)
    for name, cell, pins in instances:
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                sinks[net].append((name, cell, pin, pins))
    for target, source in aliases.items():
        sinks[source].append((target, "assign", "A", {"Y": target}))

    def step(net, chain, depth):
        if net == f"scan_out[{chain}]":
            return ("end", None, 0)
        if depth > 50:
            return None
        for _, cell, pin, pins in sinks.get(net, []):
            if pin == "SI" and FLOP_CELL.match(cell):
                return ("flop", pins["QN"], 0)
        for _, cell, pin, pins in sinks.get(net, []):
            if cell == "assign" or BUFFER_CELL.match(cell) or INVERT_CELL.match(cell):
                found = step(pins["Y"], chain, depth + 1)
                if found:
                    return (found[0], found[1], found[2] + (1 if INVERT_CELL.match(cell) else 0))
        return None

    chains = []
    for chain in range(CHAINS):
        net        = f"scan_in[{chain}]"
        length     = 0
        inversions = 0
        complete   = False
        while length < 100000:
            found = step(net, chain, 0)
            if found is None:
                break
            kind, net, inverters = found
            inversions += inverters
            if kind == "end":
                complete = True
                break
            length     += 1
            inversions += 1
        chains.append({"length": length, "inverted": inversions % 2 == 1, "complete": complete})
    return chains


# ============================================================================
# Shift run
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/minivet_swa/3_place.odb")
    parser.add_argument("--netlist", help="a netlist to shift instead of the database's")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlist
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        if not Path(args.odb).is_file():
            print(f"scan shift: FAIL, {args.odb} is missing")
            return 1
        netlist = work / "netlist.v"
        script  = work / "write_netlist.tcl"
        script.write_text(WRITE_TCL.format(database=Path(args.odb).resolve(), netlist=netlist.resolve()))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not netlist.is_file():
            print(f"scan shift: FAIL, openroad wrote no netlist: {result.stderr.strip()[-300:]}")
            return 1
    if not netlist.is_file():
        print(f"scan shift: FAIL, {netlist} is missing")
        return 1

    instances, aliases = read_netlist(netlist)
    flops  = sum(1 for _, cell, _ in instances if FLOP_CELL.match(cell))
    chains = trace_chains(instances, aliases)
    longest = max(chain["length"] for chain in chains)

    # Models and pattern
    try:
        outputs = write_cell_models({cell for _, cell, _ in instances}, work / "cells.v")
    except RuntimeError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    # A scan output with a second driver, such as a tie cell on a net that
    # kept the port's name, shows as unknown bits in the run below.
    drivers = collections.Counter(target for target in aliases)
    for _, cell, pins in instances:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] += 1
    for chain in range(CHAINS):
        if drivers[f"scan_out[{chain}]"] > 1:
            print(f"scan_out[{chain}] has {drivers[f'scan_out[{chain}]']} drivers in {netlist}")
    cycles  = longest + EXTRA
    random.seed(args.seed)
    pattern = [[random.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles + 1)]
    (work / "pattern.txt").write_text(
        "".join("".join(str(row[i]) for i in reversed(range(CHAINS))) + "\n" for row in pattern))

    # Compile and run
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "minivet_swa_scan_tb",
                            str(work / "cells.v"), str(netlist), str(BENCH)],
                           capture_output=True, text=True)
    if build.returncode != 0:
        (work / "compile.log").write_text(build.stdout + build.stderr)
        print(f"scan shift: FAIL, the netlist does not compile (see {work / 'compile.log'})")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", str(work / "shift.vvp"), f"+cycles={cycles}",
                              f"+pattern={work / 'pattern.txt'}"],
                             capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        print("scan shift: FAIL, the simulation ran past 3600 s")
        return 1
    (work / "shift.log").write_text(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SCAN":
            samples[int(words[1])] = words[2][::-1]
    if "SCAN DONE" not in run.stdout or len(samples) != cycles:
        print(f"scan shift: FAIL, the simulation stopped early (see {work / 'shift.log'})")
        return 1

    # Compare each chain
    # The sample after k edges shows the bit that entered k - length edges
    # before, inverted when the chain holds an odd number of inversions.
    failures = 0
    print(" chain  flops  polarity   compared  mismatches")
    for index, chain in enumerate(chains):
        length   = chain["length"]
        compared = 0
        wrong    = 0
        first    = None
        for k in range(length, cycles):
            expected = pattern[k - length][index] ^ int(chain["inverted"])
            compared += 1
            if samples[k][index] != str(expected):
                wrong += 1
                first = k if first is None else first
        good = chain["complete"] and length > 0 and wrong == 0
        failures += 0 if good else 1
        polarity = "inverted" if chain["inverted"] else "true"
        note = "" if chain["complete"] else "  no path to scan_out"
        note += f"  first at edge {first}" if first is not None else ""
        print(f" {index:5d}  {length:5d}  {polarity:<9} {compared:9d}  {wrong:10d}{note}")

    on_chains = sum(chain["length"] for chain in chains)
    if on_chains != flops:
        print(f"{flops - on_chains} of {flops} scan flops are on no chain")
    verdict = "PASS" if failures == 0 and on_chains == flops else "FAIL"
    print(f"scan shift: {verdict}, {CHAINS - failures} of {CHAINS} chains shift {cycles} cycles at 100 MHz, "
          f"{on_chains} of {flops} flops on chains")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
