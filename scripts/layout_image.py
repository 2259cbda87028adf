import os
import sys

import klayout.db as db
import klayout.lay as lay

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeram7_64x256.lef"]


def lef_files():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(lef_dir, name) for name in LEFS]


def layout_view(picture, colours):
    """A view of the picture's layers, numbered from 1, each with its (colour, dither pattern)."""
    view = lay.LayoutView()
    view.show_layout(picture, True)
    view.add_missing_layers()
    for node in view.each_layer():
        colour, pattern = colours[node.source_layer]
        node.fill_color = node.frame_color = colour
        node.dither_pattern = pattern
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    return view


if __name__ == "__main__":
    definition, image = sys.argv[1], sys.argv[2]

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_special_routing = False
    placed = db.Layout()
    placed.read(definition, options)
    top = placed.top_cell()

    # Cells, macros, signal wires on M4 to M6 and signal pins on layers of their own, so that the
    # supply grid hides nothing. Taps and fill are left out.
    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell("placed")
    kinds = ("die", "wires", "cells", "macros", "pins")
    layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            canvas.shapes(layers["macros"]).insert(instance.bbox())
        elif "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            canvas.shapes(layers["cells"]).insert(instance.bbox())
    for index in placed.layer_indexes():
        info = placed.get_info(index)
        if info.name in ("M4.PIN", "M5.PIN"):
            canvas.shapes(layers["pins"]).insert(top.shapes(index))
        elif info.name in ("M4", "M5", "M6"):
            canvas.shapes(layers["wires"]).insert(top.shapes(index))

    view = layout_view(picture, {1: (0x808080, 1), 2: (0xe0b060, 0), 3: (0x3070c0, 0), 4: (0xa0a0a0, 0),
                                 5: (0xd02020, 0)})
    view.save_image(image, 220, 860)
