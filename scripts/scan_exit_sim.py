#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_exit_sim.py : bench run scan_exit with scan data in the registers
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT        = Path(__file__).resolve().parent.parent
BENCH       = ROOT / "tb/minivet_swa_tb.sv"
SCAN_STATE  = ROOT / "tests/scan/scan_state.sv"
GATE_MODEL  = ROOT / "tests/four_state/ICGx1_ASAP7_75t_L.sv"
TOKEN_MODEL = ROOT / "sim/fakeram7_64x256.sv"
KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
KIT_MODELS  = ("fakeram_256x128.v", "fakeram7_256x32.v")
SEEDS       = (1, 2, 3, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/scan_exit")
    parser.add_argument("--rtl", help="folder that holds the RTL files in place of rtl/")
    parser.add_argument("--state", default=str(SCAN_STATE), help="scan data model")
    args = parser.parse_args()
    scan_state = Path(args.state).resolve()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design  = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    if args.rtl:
        sources = [Path(args.rtl).resolve() / Path(name).name for name in design["files"]]

    # Kit models without their timing blocks. They OR a written word into the
    # old one, so the write is made plain, or the results are wrong.
    models = [GATE_MODEL, TOKEN_MODEL]
    for name in KIT_MODELS:
        text  = (KIT_VERILOG / name).read_text()
        text  = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
        text  = text.replace("(wd_in) | (mem[addr_in])", "(wd_in)")
        model = work / name
        model.write_text(text)
        models.append(model)
    missing = [str(path) for path in sources + models + [BENCH, scan_state] if not path.is_file()]
    if missing:
        print(f"scan-exit: FAIL, missing {', '.join(missing)}")
        return 1

    # Same build as the bench, with the scan data model bound to it
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(work / "obj"), "--cc", "--main", "--exe",
               "--build", "-j", "2", "--top-module", "minivet_swa_tb", "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", f"-I{ROOT / 'tb'}"]
    build = subprocess.run(command + [str(path) for path in models + sources + [BENCH, scan_state]],
                           capture_output=True, text=True, cwd=ROOT)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        print("scan-exit: FAIL, the bench does not build")
        return 1

    failed = 0
    for seed in SEEDS:
        log = work / f"scan_exit.seed{seed}.log"
        try:
            run = subprocess.run([str(work / "obj/bench"), f"+verilator+seed+{seed}", f"+seed={seed}",
                                  "+test=scan_exit", "+period_ns=0.941176"],
                                 capture_output=True, text=True, cwd=ROOT, timeout=300)
            text = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            text = "time-out after 300 s\n"
        log.write_text(text)
        asserted = [line for line in text.splitlines() if "Assertion failed" in line]
        summary  = re.search(r"^run test=scan_exit: .*$", text, flags=re.M)
        passed   = "BENCH PASS" in text and not asserted
        detail   = asserted[0] if asserted else (summary.group(0) if summary else "no summary line")
        print(f"scan-exit: seed {seed} {'pass' if passed else 'FAIL'}, {detail.strip()}")
        failed += 0 if passed else 1

    print(f"scan-exit: {'PASS' if failed == 0 else 'FAIL'}, {len(SEEDS) - failed} of {len(SEEDS)} seeds")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
