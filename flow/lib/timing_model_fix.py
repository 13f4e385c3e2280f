#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_model_fix.py : repairs to the output of write_timing_model
# ----------------------------------------------------------------------------
# The writer leaves the cell's area without its semicolon, which stricter
# Liberty readers refuse, so every simple attribute is closed.
#
# It also gives the forwarded clock output a rising-edge and a falling-edge
# arc from the clock input, and fills the opposite output edge of each with a
# table that no path stands behind (negative delays). Both become one
# positive-unate arc, rise from the first and fall from the second, so that a
# clock reaches the output through the model and the top can define its
# generated clock there.
#
# Each output table holds the port's arrival with the port net's parasitics
# and no outside load, plus the driver's growth in delay from the net's own
# capacitance to the table's load as one lumped load. The wire's own
# distributed delay is therefore counted already, but the outside load is
# charged through the port wire's resistance, which the tables leave out. On
# a long port wire the model is then earlier than the block, so every
# clock-to-output and combinational table of an output gets the Elmore term
# of the outside load, the resistance from the driving pin to the port in the
# SPEF times the table's load less the pin's own capacitance. Rows below the
# pin's own capacitance get nothing. One set of extraction rules serves both
# corners, so the same resistance applies at SS and FF. On a mesh the
# shortest path's resistance is taken, which is never below the true one.
#
# The writer leaves the block's derates out. The model session measures the
# derated less the underated figure at every port. Each setup and hold value
# moves by that difference. An output's latest arrival with no outside load
# is its table read at the pin's own capacitance, and the table is scaled so
# that this point grows by the difference, since the late derate scales every
# delay on the path alike. The port wire term is added after the scaling and
# is not derated, because that Elmore bound already exceeds the wire's delay
# by more than the derate would add. Transition tables keep their values, and
# so do the clock tree arcs, which serve the SoC's clock tree builder.

import argparse
import heapq
import math
import re
import sys

SCALES = {"": 1.0, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def groups(text, start, end, pattern):
    found = []
    for match in re.compile(pattern).finditer(text, start, end):
        opening = text.index("{", match.start())
        closing = closing_brace(text, opening)
        if closing > end:
            raise ValueError(f"group at {match.start()} runs past its parent")
        found.append((match.start(), closing + 1))
    return found


def unit(number, name, base):
    prefix = name.lower()[:-len(base)] if name.lower().endswith(base) else None
    if prefix is None or prefix not in SCALES:
        raise ValueError(f"unknown unit {number} {name}")
    return float(number) * SCALES[prefix]


# ============================================================================
# Port nets in the SPEF
# ============================================================================
def path_resistance(resistors, source, target):
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        total, node = heapq.heappop(queue)
        if node == target:
            return total
        if total > distance[node]:
            continue
        for neighbour, value in resistors.get(node, ()):
            if total + value < distance.get(neighbour, float("inf")):
                distance[neighbour] = total + value
                heapq.heappush(queue, (total + value, neighbour))
    return None


def port_wires(path):
    names = {}
    wires = {}
    resistance_unit = capacitance_unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword.startswith("*") and not keyword[1:2].isdigit():
                if keyword == "*R_UNIT":
                    resistance_unit = unit(words[1], words[2], "ohm")
                elif keyword == "*C_UNIT":
                    capacitance_unit = unit(words[1], words[2], "f")
                elif keyword == "*D_NET":
                    net = {"capacitance": float(words[2]), "ports": [], "drivers": [], "resistors": {}}
                elif keyword == "*END" and net is not None:
                    for port in net["ports"]:
                        found = [path_resistance(net["resistors"], driver, port) for driver in net["drivers"]]
                        if not found or None in found:
                            raise ValueError(f"no resistive path from a driver to the port {port}")
                        wires[port.replace("\\", "")] = (max(found) * resistance_unit,
                                                          net["capacitance"] * capacitance_unit)
                    net = None
                elif keyword == "*P" and section == "*CONN" and net is not None:
                    if words[2] == "O":
                        net["ports"].append(names.get(words[1], words[1]))
                    continue
                elif keyword == "*I" and section == "*CONN" and net is not None:
                    if words[2] == "O":
                        net["drivers"].append(words[1])
                    continue
                section = keyword
                continue
            if section == "*NAME_MAP":
                names[keyword] = words[1]
            elif section == "*RES" and net is not None and net["ports"]:
                first, second = (names.get(node, node) for node in words[1:3])
                value = float(words[3])
                net["resistors"].setdefault(first, []).append((second, value))
                net["resistors"].setdefault(second, []).append((first, value))
    if resistance_unit is None or capacitance_unit is None:
        raise ValueError(f"{path} states no *R_UNIT or *C_UNIT")
    return wires


# ============================================================================
# Port wire delay in the output tables
# ============================================================================
def add_port_wires(text, wires):
    time_match = re.search(r'^\s*time_unit\s*:\s*"?([\d.]+)\s*([a-zA-Z]+)"?\s*;', text, re.M)
    load_match = re.search(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([a-zA-Z]+)\s*\)", text, re.M)
    if not time_match or not load_match:
        raise ValueError("no time_unit or capacitive_load_unit")
    time_unit = unit(*time_match.groups(), "s")
    load_unit = unit(*load_match.groups(), "f")

    slopes = {}
    pieces = []
    position = 0
    for start, end in groups(text, 0, len(text), r'\bpin\("?[^)"]+"?\)\s*\{'):
        pin = text[start:end]
        name = re.match(r'pin\("?([^)"]+)"?\)', pin).group(1)
        if not re.search(r"\bdirection\s*:\s*output\s*;", pin):
            continue
        if name not in wires:
            raise ValueError(f"the SPEF has no net for the output {name}")
        resistance, wire_capacitance = wires[name]

        # The pin's own capacitance is the wire's and that of any cell inputs
        # on the port net. Less than the wire alone means another SPEF.
        own = float(re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)\s*;", pin).group(1))
        if own * load_unit < 0.99 * wire_capacitance - 0.01 * load_unit:
            raise ValueError(f"{name} has {own} in the model, less than its wire's "
                             f"{wire_capacitance / load_unit:.4f} in the SPEF")

        def corrected(match):
            table = match.group(0)
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
            values = re.search(r'values\s*\(\s*"([^"]*)"', table)
            if not index or not values or "variable_2" in table or "index_2" in table:
                raise ValueError(f"a delay table of {name} is not one load axis")
            loads = [float(value) for value in index.group(1).split(",")]
            delays = [float(value) for value in values.group(1).split(",")]
            if len(loads) != len(delays):
                raise ValueError(f"a delay table of {name} has {len(delays)} values on {len(loads)} loads")
            added = [resistance * max(0.0, load - own) * load_unit / time_unit for load in loads]
            new = ",".join(f"{delay + extra:.5f}" for delay, extra in zip(delays, added))
            return table[:values.start(1)] + new + table[values.end(1):]

        pin, tables = re.subn(r"\bcell_(rise|fall)\([^)]*\)\s*\{[^{}]*\}", corrected, pin)
        if tables:
            slopes[name] = resistance * load_unit / time_unit
        pieces.append(text[position:start] + pin)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), slopes


# ============================================================================
# Derates
# ============================================================================
# timing type: figure measured, tables it corrects
DERATED = {"setup_rising": ("setup", ("rise_constraint", "fall_constraint")),
           "hold_rising": ("hold", ("rise_constraint", "fall_constraint")),
           "rising_edge": ("delay", ("cell_rise", "cell_fall")),
           "falling_edge": ("delay", ("cell_rise", "cell_fall")),
           "combinational": ("delay", ("cell_rise", "cell_fall"))}
UNDERATED = ("min_clock_tree_path", "max_clock_tree_path")
NUMBER = re.compile(r"[-+]?\d+(\.\d*)?([eE][-+]?\d+)?")


def read_derates(path):
    figures = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[0] not in ("setup", "hold", "delay") or words[2] not in ("rise", "fall"):
                raise ValueError(f"{path} line {count} is not 'setup|hold|delay PORT rise|fall FIGURE'")
            if words[3] == "-":
                continue
            value = float(words[3])
            if not math.isfinite(value):
                raise ValueError(f"{path} line {count} has the figure {words[3]}")
            figures[(words[0], words[1], words[2])] = value
    if not figures:
        raise ValueError(f"{path} holds no derate figure")
    return figures


def table_at(loads, values, load):
    if len(loads) == 1:
        return values[0]
    lower = 0
    while lower < len(loads) - 2 and load > loads[lower + 1]:
        lower += 1
    fraction = (load - loads[lower]) / (loads[lower + 1] - loads[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


def apply_derates(text, figures, clock):
    changed = {"setup": [], "hold": [], "delay": []}
    pieces = []
    position = 0
    for start, end in groups(text, 0, len(text), r'\bpin\("?[^)"]+"?\)\s*\{'):
        pin = text[start:end]
        name = re.match(r'pin\("?([^)"]+)"?\)', pin).group(1)
        own = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)\s*;", pin)
        arcs = []
        cursor = 0
        for arc_start, arc_end in groups(pin, 0, len(pin), r"\btiming\(\)\s*\{"):
            arc = pin[arc_start:arc_end]
            kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", arc)
            kind = kind.group(1) if kind else "combinational"
            if kind in UNDERATED:
                continue
            if kind not in DERATED:
                raise ValueError(f"{name} has a {kind} arc, for which no derate is measured")
            related = re.search(r'\brelated_pin\s*:\s*"?(\w+)"?\s*;', arc)
            if kind == "combinational" and (not related or related.group(1) != clock):
                raise ValueError(f"{name} has a combinational arc that is not from {clock}")
            figure, tables = DERATED[kind]

            def corrected(match):
                edge = "rise" if match.group(1) in ("rise_constraint", "cell_rise") else "fall"
                key = (figure, name, edge)
                if key not in figures:
                    raise ValueError(f"no derated {figure} figure for the {edge} of {name}")
                table = match.group(0)
                values = re.search(r"\bvalues\s*\(([^;]*)\)\s*;", table)
                if not values:
                    raise ValueError(f"a {match.group(1)} table of {name} has no values")
                shift = figures[key]
                scale = 1.0
                if figure == "delay":
                    index = re.search(r'\bindex_1\s*\(\s*"([^"]*)"', table)
                    delays = [float(number.group(0)) for number in NUMBER.finditer(values.group(1))]
                    loads = [float(load) for load in index.group(1).split(",")] if index else [0.0]
                    if not own or len(loads) != len(delays) or "index_2" in table:
                        raise ValueError(f"a {match.group(1)} table of {name} is not one load axis")
                    start = table_at(loads, delays, float(own.group(1)))
                    if start <= 0:
                        raise ValueError(f"a {match.group(1)} table of {name} starts at {start:.3f}")
                    scale, shift = (start + shift) / start, 0.0
                changed[figure].append(figures[key])
                new = NUMBER.sub(lambda number: f"{float(number.group(0)) * scale + shift:.5f}", values.group(1))
                return table[:values.start(1)] + new + table[values.end(1):]

            arc, count = re.subn(r"\b(%s)\([^)]*\)\s*\{[^{}]*\}" % "|".join(tables), corrected, arc)
            if not count:
                raise ValueError(f"the {kind} arc of {name} has none of the tables {', '.join(tables)}")
            arcs.append(pin[cursor:arc_start] + arc)
            cursor = arc_end
        arcs.append(pin[cursor:])
        pieces.append(text[position:start] + "".join(arcs))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--port", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--derates", required=True)
    arguments = parser.parse_args()

    with open(arguments.liberty) as handle:
        text = handle.read()

    text, closed = re.subn(r"^(\s*\w+\s*:\s*[^;{}\s][^;{}\n]*?)[ \t]*$", r"\1;", text, flags=re.M)

    pins = [match for match in re.finditer(r'\bpin\("?%s"?\)\s*\{' % re.escape(arguments.port), text)]
    if len(pins) != 1:
        sys.exit(f"timing_model_fix: {len(pins)} pins named {arguments.port} in {arguments.liberty}")
    pin_open = text.index("{", pins[0].start())
    pin_close = closing_brace(text, pin_open)

    arcs = {}
    spans = groups(text, pin_open, pin_close, r"\btiming\(\)\s*\{")
    for start, end in spans:
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
        if not kind or not related or related.group(1) != arguments.clock:
            sys.exit(f"timing_model_fix: {arguments.port} has an arc that is not an edge arc from {arguments.clock}")
        arcs[kind.group(1)] = body
    if sorted(arcs) != ["falling_edge", "rising_edge"] or len(spans) != 2:
        sys.exit(f"timing_model_fix: {arguments.port} has the arcs {sorted(arcs)}, not one rising and one falling edge")
    if text[spans[0][1]:spans[1][0]].strip():
        sys.exit(f"timing_model_fix: the arcs of {arguments.port} are not adjacent")

    tables = []
    for kind, names in (("rising_edge", ("cell_rise", "rise_transition")),
                        ("falling_edge", ("cell_fall", "fall_transition"))):
        body = arcs[kind]
        for name in names:
            found = groups(body, 0, len(body), r"\b%s\([^)]*\)\s*\{" % name)
            if len(found) != 1:
                sys.exit(f"timing_model_fix: the {kind} arc of {arguments.port} has {len(found)} {name} tables")
            tables.append(body[found[0][0]:found[0][1]])

    indent = text[text.rindex("\n", 0, spans[0][0]) + 1:spans[0][0]]
    inner = indent + "  "
    arc = "\n".join([f"timing() {{",
                     f'{inner}related_pin : "{arguments.clock}";',
                     f"{inner}timing_sense : positive_unate;",
                     f"{inner}timing_type : combinational;"]
                    + [inner + table for table in tables]
                    + [f"{indent}}}"])
    text = text[:spans[0][0]] + arc + text[spans[1][1]:]

    try:
        text, changed = apply_derates(text, read_derates(arguments.derates), arguments.clock)
        for figure in changed:
            if not changed[figure]:
                raise ValueError(f"no {figure} table was derated")
        text, slopes = add_port_wires(text, port_wires(arguments.spef))
    except (OSError, ValueError) as error:
        sys.exit(f"timing_model_fix: {error}")

    with open(arguments.liberty, "w") as handle:
        handle.write(text)
    print(f"timing_model_fix: {closed} attributes closed, {arguments.port} follows {arguments.clock} "
          "through one positive-unate arc")
    for figure in ("setup", "hold", "delay"):
        values = changed[figure]
        print(f"timing_model_fix: {len(values)} {figure} tables derated, {min(values):+.2f} to {max(values):+.2f} ps "
              "with no outside load")
    print(f"timing_model_fix: port wire delay added to the delay tables of {len(slopes)} outputs, "
          "steepest in time units per load unit outside:")
    for name in sorted(slopes, key=slopes.get, reverse=True)[:10]:
        print(f"  {name:24} {slopes[name]:8.4f}")


if __name__ == "__main__":
    main()
