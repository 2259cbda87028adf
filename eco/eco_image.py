"""Pictures of the ECO on the block: its cells and the nets whose wires differ from the start's.

Usage: eco_image.py START.def FINAL.def BLOCK.png ZOOM.png

The cells that the final layout has and the start has not are red. Nets whose routing differs are
blue where their pins changed (new nets, or nets that gained or lost a pin) and orange where only
the router moved them. Other cells are grey, macros light grey. The zoom frames the ECO's cells
with 8 um around them.
"""
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from layout_image import layout_view, lef_files  # noqa: E402


def def_nets(path):
    """Each net's pins and routing text, from the DEF's NETS section."""
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    nets = {}
    for chunk in body.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", chunk)
        if not match:
            continue
        head = chunk.split("+", 1)[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        routing = chunk[chunk.index("+ ROUTED"):] if "+ ROUTED" in chunk else ""
        nets[match.group(1)] = (pins, routing)
    return nets


def def_components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    body = text[start:text.index("END COMPONENTS", start)]
    return set(re.findall(r"^\s*-\s+(\S+)\s+\S+", body, re.M))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    start_def, final_def, block_png, zoom_png = sys.argv[1:]
    start_nets, final_nets = def_nets(start_def), def_nets(final_def)
    changed, moved = set(), set()
    for name, (pins, routing) in final_nets.items():
        if name not in start_nets or start_nets[name][0] != pins:
            changed.add(name)
        elif start_nets[name][1] != routing:
            moved.add(name)
    added = def_components(final_def) - def_components(start_def)
    added = {name for name in added if not name.startswith(("FILLER", "TAP"))}
    print(f"eco_image: {len(added)} cells added, {len(changed)} nets with changed pins, "
          f"{len(moved)} other nets with moved wires")

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.instance_property_name = "inst"
    layout = db.Layout()
    layout.read(final_def, options)
    top = layout.top_cell()

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("eco")
    kinds = ("die", "cells", "macros", "moved", "changed", "added")
    layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    canvas.shapes(layers["die"]).insert(top.bbox())
    box = db.Box()
    for instance in top.each_inst():
        cell = instance.cell.name
        name = instance.property("inst")
        if cell.startswith("fakeram"):
            canvas.shapes(layers["macros"]).insert(instance.bbox())
        elif name in added:
            canvas.shapes(layers["added"]).insert(instance.bbox())
            box += instance.bbox()
        elif "_ASAP7_75t_" in cell and not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            canvas.shapes(layers["cells"]).insert(instance.bbox())
    if box.empty():
        sys.exit("eco_image: no added cell found in the final layout")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not re.fullmatch(r"M[1-6]|V[1-5]", info.name or ""):
            continue
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net in changed:
                canvas.shapes(layers["changed"]).insert(shape.bbox())
            elif net in moved:
                canvas.shapes(layers["moved"]).insert(shape.bbox())

    view = layout_view(picture, {1: (0x808080, 1), 2: (0xc8c8c8, 0), 3: (0xe8e8e8, 0), 4: (0xf09020, 0),
                                 5: (0x2060d0, 0), 6: (0xd02020, 0)})
    view.save_image(block_png, 220, 860)
    margin = int(8 / layout.dbu)
    view.zoom_box(db.Box(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin).to_dtype(layout.dbu))
    view.save_image(zoom_png, 500, 700)


if __name__ == "__main__":
    main()
