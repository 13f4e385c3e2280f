# ----------------------------------------------------------------------------
# design_json.py : design file of the patched RTL copy
# ----------------------------------------------------------------------------

import json
import sys


def main():
    source, build = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [f"{build}/{name}" if name.startswith("rtl/") else name for name in design["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
