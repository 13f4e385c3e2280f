#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff_sdc.py : hand-off constraints against the block's own
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import shlex
import subprocess
import sys

# The hand-off constraints write each port delay to 0.001 ps, so a port's
# slack may move by 0.0005 ps from rounding. On the products of flow run 09
# both sessions agreed to 0.001 ps at every port, so 0.01 ps leaves room for
# the timers' own arithmetic and nothing else.
TOLERANCE_PS = 0.01

# Warnings that the plain session may print before the constraints are read:
# the kit's own Liberty, and the physical cells of the netlist (fill, decap
# and tap cells), which have no timing view.
KNOWN = [re.compile(r"Warning( \d+)?: (?P<file>\S+\.lib(\.gz)?) line \d+, timing group from output port\.$"),
         re.compile(r"Warning( \d+)?: (?P<file>\S+\.v) line \d+, module (DECAP|FILLER|TAPCELL)\w* not found\. "
                    r"Creating black box for \S+\.$")]
MESSAGE = re.compile(r"\b(warning|error)\b", re.I)
SLACK = re.compile(r"SLACK (\S+) (\S+) (\S+)( searched)?$")


# ============================================================================
# Sessions
# ============================================================================
def number(text):
    if text == "INF":
        return math.inf
    if text == "-INF":
        return -math.inf
    return float(text)


def session(command, environment, timeout):
    try:
        run = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True,
                             timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, [f"{command[0]} ran past {timeout} s"]
    except OSError as error:
        return None, [f"{command[0]} did not start: {error}"]
    lines = (run.stdout + run.stderr).splitlines()
    failures = []
    if run.returncode != 0 or "port_slack: done" not in lines:
        failures.append(f"{command[0]} ended with status {run.returncode}: " + " | ".join(lines[-3:]))
    return lines, failures


def slacks(lines, name):
    found = {}
    failures = []
    inside = False
    for line in lines:
        if line == "port_slack: timing":
            inside = True
        elif line == "port_slack: done":
            inside = False
        elif inside:
            match = SLACK.match(line)
            try:
                found[match.group(1)] = (number(match.group(2)), number(match.group(3)), bool(match.group(4)))
            except (AttributeError, ValueError):
                failures.append(f"{name}: unparsed line: {line}")
    if not found:
        failures.append(f"{name}: no port slack")
    return found, failures


def messages(lines, platform):
    failures = []
    known = 0
    read = False
    for line in lines:
        if line == "port_slack: constraints":
            read = True
        if line.startswith("SLACK ") or not MESSAGE.search(line):
            continue
        match = next((pattern.match(line) for pattern in KNOWN if pattern.match(line)), None)
        if read or not match or (match.group("file").endswith((".lib", ".lib.gz"))
                                 and not match.group("file").startswith(platform)):
            failures.append(f"plain session: {line}")
        else:
            known += 1
    return known, failures


# ============================================================================
# Comparison
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--corner", required=True, choices=["ss", "ff"])
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    name = os.path.basename(arguments.handoff)
    missing = [path for path in (arguments.handoff, arguments.constraints, arguments.db, arguments.netlist,
                                 arguments.spef) if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"FAIL {path} is missing")
        return 1
    with open(arguments.handoff) as handle:
        text = handle.read()
    if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, re.M):
        print(f"FAIL {name} still uses the sign-off procedures")
        return 1

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_slack.tcl")
    common = {"CHECK_CORNER": arguments.corner, "CHECK_SPEF": arguments.spef}
    block_lines, failures = session(shlex.split(arguments.openroad) + [script],
                                    dict(common, CHECK_DB=arguments.db, CHECK_SDC=arguments.constraints),
                                    arguments.timeout)
    plain_lines, plain_failures = session(shlex.split(arguments.sta) + [script],
                                          dict(common, CHECK_NETLIST=arguments.netlist, CHECK_SDC=arguments.handoff),
                                          arguments.timeout)
    failures += plain_failures
    block, plain = {}, {}
    known = 0
    if block_lines is not None:
        block, found = slacks(block_lines, "block session")
        failures += found
    if plain_lines is not None:
        plain, found = slacks(plain_lines, "plain session")
        failures += found
        platform = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7") + os.sep
        known, found = messages(plain_lines, platform)
        failures += found

    for port in sorted(set(block) ^ set(plain)):
        failures.append(f"{port} is timed in only one session")
    compared = unconstrained = 0
    largest = (0.0, "--", "--")
    rows = []
    for port in sorted(set(block) & set(plain)):
        for index, kind in enumerate(("setup", "hold")):
            reference, handoff = block[port][index], plain[port][index]
            if math.isinf(reference) or math.isinf(handoff):
                unconstrained += 1
                difference = 0.0 if reference == handoff else math.inf
            else:
                compared += 1
                difference = handoff - reference
            rows.append(f"{port:28} {kind:5} {reference:12.4f} {handoff:12.4f} {difference:+9.4f}")
            if abs(difference) > abs(largest[0]):
                largest = (difference, kind, port)
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{kind} at {port}: block {reference:.4f} ps, hand-off {handoff:.4f} ps, "
                                f"{difference:+.4f} ps beyond {TOLERANCE_PS} ps")
    if block and not compared:
        failures.append("no port has a finite slack in both sessions")

    with open(arguments.report, "w") as handle:
        handle.write(f"{name} in a plain session against {arguments.constraints} at {arguments.corner.upper()}, "
                     f"slack in ps\n")
        handle.write(f"{'port':28} {'check':5} {'block':>12} {'hand-off':>12} {'diff':>9}\n")
        handle.write("\n".join(rows) + "\n")

    searched = sum(1 for port in plain if plain[port][2])
    print(f"{name}: {len(plain)} ports, {compared} slacks compared, {unconstrained} unconstrained, "
          f"{searched} ports searched for a path, {known} known warnings before the constraints")
    print(f"{name}: largest difference {largest[0]:+.4f} ps ({largest[1]} at {largest[2]}), "
          f"tolerance {TOLERANCE_PS} ps")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        print(f"check_handoff_sdc: {name} failed at {arguments.corner.upper()} with {len(failures)} failures")
        return 1
    print(f"check_handoff_sdc: {name} gives the block's slack at every port at {arguments.corner.upper()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
