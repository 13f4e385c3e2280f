#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py : small PNG of a placed DEF, cells coloured by unit
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_array":   0x2b6cb0,
    "u_softmax": 0xd69e2e,
    "u_exp":     0xdd6b20,
    "u_out":     0x38a169,
    "u_stage":   0x805ad5,
    "u_window":  0xe53e3e,
    "u_seq":     0x319795,
    "u_regs":    0xb83280,
    "other":     0xa0aec0,
}
MACRO_COLOR = 0x4a5568
CLOCK_COLOR = 0x000000
CLOCK_PREFIXES = ("clkbuf_", "delaybuf_", "clkload")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if inside and match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--highlight", nargs="+", default=[],
                        help="name prefixes of cells drawn on top in cyan, at least 1.5 um wide")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    if die is None or not components:
        raise SystemExit(f"layout_image: no die or components in {args.def_file}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    names = ["clock"] + list(UNITS) + ["macro", "die", "highlight"]
    layers = {unit: layout.layer(number, 0) for number, unit in enumerate(names, 1)}
    x0, y0, x1, y1 = die
    edge = (x1 - x0) / 400
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(layers["die"]).insert(db.DBox(*box))
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if args.highlight and name.lstrip("\\").startswith(tuple(args.highlight)):
            half = 0.75
            cx, cy = x + width / 2, y + height / 2
            top.shapes(layers["highlight"]).insert(
                db.DBox(cx - max(half, width / 2), cy - max(half, height / 2),
                        cx + max(half, width / 2), cy + max(half, height / 2)))
            continue
        if master.startswith("fakeram"):
            layer = layers["macro"]
        elif master.startswith("ICG") or name.startswith(CLOCK_PREFIXES):
            layer = layers["clock"]
        else:
            unit = name.lstrip("\\").split(".")[0]
            layer = layers[unit if unit in UNITS else "other"]
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colors = dict(UNITS, clock=CLOCK_COLOR, macro=MACRO_COLOR, die=0x000000, highlight=0x00e5ff)
    for number, unit in enumerate(names, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colors[unit]
        properties.frame_color = colors[unit]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png_file, args.width, height)
    print(f"layout_image: {args.png_file} ({args.width} x {height}), {len(components)} components")


if __name__ == "__main__":
    main()
