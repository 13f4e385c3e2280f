# ----------------------------------------------------------------------------
# compare_routes.py : nets whose wiring an ECO changed
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def net_wiring(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- ") and name is None:
                name = text.split()[1].replace("\\", "")
                lines = []
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                wiring = " ".join(lines)
                start = wiring.find("+ ROUTED")
                nets[name] = re.sub(r"\s+", " ", wiring[start:]) if start >= 0 else ""
                name = None
    if not inside:
        raise SystemExit(f"FAIL {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", required=True, help="nets that the ECO routed again, one a line")
    parser.add_argument("--released", help="untouched nets that the ECO let the router move, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = net_wiring(args.start)
    final = net_wiring(args.final)
    touched = {line.strip().replace("\\", "") for line in open(args.touched) if line.strip()}
    if not start or not final or not touched:
        print("FAIL a DEF or the touched list is empty")
        return 1

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    released = set()
    if args.released:
        released = {line.strip().replace("\\", "") for line in open(args.released) if line.strip()}
    moved = [name for name in changed if name in released and name not in touched]
    outside = [name for name in changed if name not in touched and name not in released]
    tapers = [name for name in outside if start[name].replace(" TAPER", "") == final[name].replace(" TAPER", "")]

    with open(args.report, "w") as report:
        report.write(f"nets in the start DEF      {len(start):8d}\n")
        report.write(f"nets in the final DEF      {len(final):8d}\n")
        report.write(f"nets removed               {len(removed):8d}\n")
        report.write(f"nets added                 {len(added):8d}\n")
        report.write(f"nets with changed wiring   {len(changed):8d}\n")
        report.write(f"of those, let go by the ECO {len(moved):7d}   (held nets in the router's way)\n")
        report.write(f"of those, not touched      {len(outside):8d}\n")
        report.write(f"  with the same shapes     {len(tapers):8d}   (TAPER keywords only)\n")
        for name in outside:
            kind = "taper" if name in tapers else "wiring"
            report.write(f"untouched net {kind:6s}       {name}\n")
        for name in moved:
            report.write(f"let-go net rewired          {name}\n")
    print(open(args.report).read(), end="")
    if outside:
        print(f"FAIL {len(outside)} nets outside the ECO's list were routed again")
        return 1
    print(f"PASS every rewired net is one of the {len(touched)} nets that the ECO routed again"
          f" or of the {len(released)} that it let the router move")
    return 0


if __name__ == "__main__":
    sys.exit(main())
