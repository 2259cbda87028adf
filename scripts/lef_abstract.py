import argparse
import sys

from lef_shapes import LefError, overlaps, read_layers, read_macro, subtract


def microns(value, units):
    return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Writes the block's LEF abstract from OpenROAD's plain one.")
    parser.add_argument("abstract", help="write_abstract_lef output without -bloat_occupied_layers")
    parser.add_argument("tech", help="technology LEF of the kit")
    parser.add_argument("output")
    parser.add_argument("--cover", default="M6", help="highest layer obstructed over the whole block")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.abstract)
        layers = read_layers(arguments.tech)
    except (LefError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if macro.obs_lines is None:
        print(f"FAIL {arguments.abstract}: no OBS section")
        return 1
    order = [layer["name"] for layer in layers]
    if arguments.cover not in order:
        print(f"FAIL {arguments.cover} is not a layer of {arguments.tech}")
        return 1
    cover_level = order.index(arguments.cover)
    kind = {layer["name"]: layer for layer in layers}
    units = macro.units
    block = (0, 0, *macro.size)

    # PIN NOTCHES
    # Each signal pin is cut out of the cover grown by its layer's minimum spacing, so that the
    # chip's wire can reach it from the edge and no other shape of the block lies in the cut.
    notches = {}
    for pin in macro.signal_pins():
        for layer, rect in pin.shapes:
            if layer not in kind or kind[layer]["spacing"] is None:
                print(f"FAIL pin {pin.name}: no spacing for layer {layer}")
                return 1
            grow = round(kind[layer]["spacing"] * units)
            notches.setdefault(layer, []).append((max(rect[0] - grow, 0), max(rect[1] - grow, 0),
                                                  min(rect[2] + grow, block[2]), min(rect[3] + grow, block[3])))
    supply = {}
    for pin in macro.supply_pins():
        for layer, rect in pin.shapes:
            supply.setdefault(layer, []).append(rect)

    # OBSTRUCTIONS
    # Implant layers and every layer up to the cover are obstructed whole. Above it the block's own
    # shapes stay as they are, less the supply pins, which a router must be free to land on.
    obstructions = {}
    for layer, rect in macro.obstructions:
        obstructions.setdefault(layer, []).append(rect)
    unknown = sorted(set(obstructions) - set(order))
    if unknown:
        print(f"FAIL obstructions on layers the technology does not name: {unknown}")
        return 1
    written = []
    for layer in order:
        covered = kind[layer]["type"] == "ROUTING" and order.index(layer) <= cover_level
        if layer not in obstructions and not covered:
            continue
        if kind[layer]["type"] in ("IMPLANT", "MASTERSLICE"):
            rects = [block]
        elif order.index(layer) <= cover_level:
            rects = subtract(block, notches.get(layer, []))
        else:
            rects = []
            for rect in obstructions[layer]:
                rects += subtract(rect, [pin for pin in supply.get(layer, []) if overlaps(pin, rect)])
        if rects:
            rects.sort(key=lambda rect: (-(rect[2] - rect[0]) * (rect[3] - rect[1]), rect[1], rect[0]))
            written.append((layer, rects))

    first, last = macro.obs_lines
    text = macro.lines[:first] + ["  OBS"]
    for layer, rects in written:
        text.append(f"    LAYER {layer} ;")
        text += [f"     RECT  {' '.join(microns(value, units) for value in rect)} ;" for rect in rects]
    text += ["  END"] + macro.lines[last + 1:]
    with open(arguments.output, "w") as file:
        file.write("\n".join(text))

    summary = ", ".join(f"{layer} {len(rects)}" for layer, rects in written)
    print(f"{arguments.output}: obstructions {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
