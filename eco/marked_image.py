#!/usr/bin/env python3
"""Routed picture of the ECO top with the cells that the ECO added and removed marked.

The added and removed cells are the difference between the components of the released top's DEF and
the ECO top's DEF, filler cells left out (the ECO refills the rows it routed). The picture draws the
ECO top's cell outlines, macros and signal wiring faintly, a red box on each added cell and a blue box
where each removed cell stood.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M | re.S)
FILLER = re.compile(r"^sg13g2_(fill|decap)_")

# A marker is drawn this many micrometres wide, so that one cell shows on a 1,000-pixel picture of the die
MARK_UM = 12.0


def components(path):
    """Placed instances of a DEF, by name, with their master and location in database units."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    begin = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", begin)
    section = text[begin:end]
    found = {}
    parsed = 0
    for match in COMPONENT.finditer(section):
        name, master, x, y = match.groups()
        parsed += 1
        if not FILLER.match(master):
            found[name] = (master, int(x) / units, int(y) / units)
    declared = int(re.search(r"COMPONENTS (\d+)", section).group(1))
    if parsed != declared:
        sys.exit(f"marked_image: {path} declares {declared} components, but {parsed} were read with a location")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="DEF of the released top")
    parser.add_argument("--eco", required=True, help="DEF of the ECO top")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells, SRAMs and partition")
    args = parser.parse_args()

    released = components(args.released)
    eco = components(args.eco)
    added = sorted(set(eco) - set(released))
    removed = sorted(set(released) - set(eco))
    if not added:
        sys.exit("marked_image: no cell differs between the two DEFs, so there is nothing to mark")
    diodes = sum(1 for name in added if eco[name][0].startswith("sg13g2_antenna"))
    print(f"marked_image: {len(added)} cells added ({diodes} of them antenna diodes), {len(removed)} removed"
          " (fillers left out)")

    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.cell_outline_layer = "OUTLINE (0/0)"
    options.lefdef_config = config

    view = lay.LayoutView()
    index = view.load_layout(args.eco, options, True)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)

    # Markers on layers of their own, in the top cell
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    half = MARK_UM / 2.0
    for layer_name, number, names, source in (("ECO_ADDED", 1001, added, eco), ("ECO_REMOVED", 1002, removed, released)):
        layer = layout.layer(db.LayerInfo(number, 0, layer_name))
        for name in names:
            _, x, y = source[name]
            top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))
    view.add_missing_layers()

    # The layout faint, the markers strong and drawn last
    faint = {"OUTLINE": 0xa8b8d0, "Metal2": 0xe4dcef, "Metal3": 0xd8eff2, "Metal4": 0xeadfd8, "TopMetal1": 0xf2e4c4}
    strong = {"ECO_REMOVED": 0x1f5fd6, "ECO_ADDED": 0xd62020}
    palette = {**faint, **strong}
    nodes = view.begin_layers()
    while not nodes.at_end():
        style = nodes.current()
        layer_name = style.source.split("@")[0].strip()
        chosen = [palette[key] for key in palette if layer_name.startswith(key) and "PIN" not in layer_name]
        style.visible = bool(chosen)
        if chosen:
            style.fill_color = style.frame_color = chosen[-1]
            style.dither_pattern = 0 if layer_name.startswith("ECO_") else 1
        view.set_layer_properties(nodes, style)
        nodes.next()

    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    scale = 1000.0 / max(box.width(), box.height())
    view.save_image(args.out, max(200, round(box.width() * scale)), max(200, round(box.height() * scale)))
    print(f"marked_image: wrote {args.out}")


if __name__ == "__main__":
    main()
