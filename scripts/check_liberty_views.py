#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_liberty_views.py : timing models against the block's own timing
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

# kind, port, clock, load in fF outside the block (the func constraints' load)
FIGURES = [
    ("setup", "s_axis_tok_tdata[0]", "clk_core", 0),
    ("hold", "s_axis_tok_tdata[0]", "clk_core", 0),
    ("setup", "m_axis_res_tready", "clk_core", 0),
    ("hold", "m_axis_res_tready", "clk_core", 0),
    ("setup", "s_axil_wdata[0]", "clk_ctrl", 0),
    ("hold", "s_axil_wdata[0]", "clk_ctrl", 0),
    ("output", "m_axis_res_tvalid", "clk_core", 5),
    ("output", "s_axil_rvalid", "clk_ctrl", 10),
    ("clock", "clk_ctrl_out", "clk_core", 10),
]

# Each figure is held to the block's derated timing, which the model carries.
# Setup and hold figures are single numbers in the model and must agree to
# rounding. Output tables run over the whole net's load and are read at the
# outside load plus the pin's own. The writer's tables follow the driver
# alone; the model's generator adds the port wire's resistance times the
# outside load, an Elmore bound that leaves the model up to 7.4 ps late at the
# checked loads of flow run 09. Without it the model was 8.2 ps early at
# m_axis_res_tvalid at FF in flow run 08, whose port wire is the longest
# checked.
TOLERANCE_PS = {"setup": 1.0, "hold": 1.0, "output": 8.0, "clock": 8.0}

CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


def parse_body(stream, group):
    while True:
        name = next(stream)
        if name == "}":
            return group
        mark = next(stream)
        if mark == ":":
            value = next(stream)
            if next(stream) != ";":
                raise ValueError(f"no ';' after attribute {name}")
            group.attributes[name] = value
            continue
        if mark != "(":
            raise ValueError(f"unexpected '{mark}' after {name}")
        args = []
        for token in stream:
            if token == ")":
                break
            if token != ",":
                args.append(token)
        end = next(stream)
        if end == "{":
            group.groups.append(parse_body(stream, Group(name, args)))
        elif end == ";":
            group.complex[name] = args
        else:
            raise ValueError(f"unexpected '{end}' after {name}(...)")


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    if next(stream) != "library" or next(stream) != "(":
        raise ValueError("no library group")
    name = next(stream)
    if next(stream) != ")" or next(stream) != "{":
        raise ValueError("malformed library header")
    return parse_body(stream, Group("library", [name]))


def find_pin(group, name):
    for child in group.groups:
        if child.kind == "pin" and child.args and child.args[0] == name:
            return child
        found = find_pin(child, name)
        if found:
            return found
    return None


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table_at(table, load):
    values = numbers(table.complex.get("values", []))
    index = numbers(table.complex.get("index_1", []))
    if len(values) == 1 and not index:
        return values[0]
    if len(values) != len(index) or len(index) < 2:
        raise ValueError(f"{table.kind} is not a table over one load axis")
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            break
    fraction = (load - index[lower]) / (index[lower + 1] - index[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


def model_figure(cell, kind, port, load):
    pin = find_pin(cell, port)
    if pin is None:
        raise LookupError(f"no pin {port}")
    wanted = {"setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
              "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
              "output": ("rising_edge", ("cell_rise", "cell_fall")),
              "clock": ("combinational", ("cell_rise",))}[kind]
    arcs = [timing for timing in pin.groups if timing.kind == "timing"
            and timing.attributes.get("timing_type", "combinational") == wanted[0]
            and timing.attributes.get("related_pin") == "clk_core"]
    if len(arcs) != 1:
        raise LookupError(f"{len(arcs)} {wanted[0]} arcs from clk_core at {port}")
    tables = [table for table in arcs[0].groups if table.kind in wanted[1]]
    if len(tables) != len(wanted[1]):
        raise LookupError(f"{port} has {len(tables)} of the tables {', '.join(wanted[1])}")
    if kind in ("output", "clock"):
        if "capacitance" not in pin.attributes:
            raise LookupError(f"{port} states no capacitance")
        load += float(pin.attributes["capacitance"])
    return max(table_at(table, load) for table in tables)


# ============================================================================
# Sessions
# ============================================================================
def read_back(arguments, script):
    with open(script, "w") as handle:
        handle.write(f"read_liberty {{{os.path.abspath(arguments.liberty)}}}\nputs \"read_back: done\"\n")
    try:
        run = subprocess.run(shlex.split(arguments.openroad) + [script], capture_output=True, text=True,
                             timeout=300)
    except (subprocess.TimeoutExpired, OSError) as error:
        return [f"the Liberty read-back did not finish: {error}"]
    output = run.stdout + run.stderr
    failures = [f"read_liberty: {line.strip()}" for line in output.splitlines()
                if re.match(r"\[(WARNING|ERROR|CRITICAL)", line)]
    if run.returncode != 0 or "read_back: done" not in output:
        failures.append(f"read_liberty stopped with status {run.returncode}")
    return failures


def block_figures(arguments, report):
    figures = " ".join(f"{kind} {port} {clock} {load}" for kind, port, clock, load in FIGURES)
    environment = dict(os.environ, CHECK_DB=arguments.db, CHECK_CORNER=arguments.corner,
                       CHECK_SPEF=arguments.spef, CHECK_SDC=arguments.sdc,
                       CHECK_REPORT=report, PORT_FIGURES=figures)
    command = shlex.split(arguments.openroad) + [os.path.join(os.path.dirname(__file__), "port_timing.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return {}, [f"the STA session ran past {arguments.timeout} s"]
    except OSError as error:
        return {}, [f"the STA session did not start: {error}"]
    found = {}
    failures = []
    for line in run.stdout.splitlines():
        if line.startswith("FAIL"):
            failures.append(line[5:])
        elif line.startswith("FIGURE"):
            words = line.split()
            try:
                derated = None if words[5] == "--" else float(words[5])
                found[(words[1], words[2])] = (derated, float(words[4]), " ".join(words[6:]))
            except (IndexError, ValueError):
                failures.append(f"unparsed line: {line}")
    if run.returncode != 0 or not run.stdout.rstrip().endswith("port_timing: done"):
        failures.append(f"the STA session ended with status {run.returncode}: "
                        + " | ".join((run.stdout + run.stderr).strip().splitlines()[-3:]))
    return found, failures


# ============================================================================
# Comparison
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    failures = []
    for path in (arguments.liberty, arguments.db, arguments.spef, arguments.sdc):
        if not os.path.exists(path):
            failures.append(f"{path} is missing")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    try:
        library = read_liberty(arguments.liberty)
    except (ValueError, StopIteration) as error:
        print(f"FAIL {arguments.liberty} is not readable Liberty: {error}")
        return 1
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        print(f"FAIL {arguments.liberty} holds {len(cells)} cells, not one")
        return 1
    cell = cells[0]

    voltage, temperature = CORNERS[arguments.corner]
    for name, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        stated = library.attributes.get(name)
        if stated is None or abs(float(stated) - value) > 1e-6:
            failures.append(f"{name} is {stated}, not {value:g} for {arguments.corner.upper()}")

    failures += read_back(arguments, os.path.splitext(arguments.report)[0] + ".read.tcl")
    block, session_failures = block_figures(arguments, arguments.report)
    failures += session_failures

    print(f"{'figure':7} {'port':20} {'clock':9} {'model ps':>9} {'block ps':>9} {'diff':>7} {'limit':>6} "
          f"{'underated':>9}  block path")
    for kind, port, clock, load in FIGURES:
        try:
            model = model_figure(cell, kind, port, load)
        except (LookupError, ValueError) as error:
            failures.append(f"{kind} at {port}: {error}")
            model = None
        measured, underated, detail = block.get((kind, port), (None, None, ""))
        if measured is None:
            failures.append(f"{kind} at {port}: no derated figure from the block's timing")
        model_text = "--" if model is None else f"{model:9.2f}"
        block_text = "--" if measured is None else f"{measured:9.2f}"
        underated_text = "--" if underated is None else f"{underated:9.2f}"
        difference = None if model is None or measured is None else model - measured
        difference_text = "--" if difference is None else f"{difference:+7.2f}"
        print(f"{kind:7} {port:20} {clock:9} {model_text:>9} {block_text:>9} {difference_text:>7} "
              f"{TOLERANCE_PS[kind]:6.1f} {underated_text:>9}  {detail}")
        if difference is not None and abs(difference) > TOLERANCE_PS[kind]:
            failures.append(f"{kind} at {port}: model {model:.2f} ps, derated block {measured:.2f} ps, "
                            f"{difference:+.2f} ps beyond {TOLERANCE_PS[kind]} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    name = os.path.basename(arguments.liberty)
    if failures:
        print(f"check_liberty_views: {name} failed at {arguments.corner.upper()} with {len(failures)} failures")
        return 1
    print(f"check_liberty_views: {name} agrees with the derated block at {arguments.corner.upper()} "
          f"in {len(FIGURES)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
