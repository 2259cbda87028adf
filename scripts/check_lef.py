import argparse
import re
import sys

from lef_shapes import LefError, overlaps, read_macro, union_area

COVERED = ["M1", "M2", "M3", "M4", "M5", "M6"]

failures = 0


def verdict(ok, what):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {what}")
    failures += 0 if ok else 1


def tcl_round(value):
    return int(value + 0.5) if value >= 0 else -int(-value + 0.5)


def read_layout(path):
    layout = {"tracks": {}, "m7": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "units" and len(words) == 2:
                layout["units"] = int(words[1])
            elif words[0] == "die" and len(words) == 5:
                layout["die"] = tuple(int(word) for word in words[1:])
            elif words[0] == "track" and len(words) == 5:
                layout["tracks"][(words[1], words[2])] = (int(words[3]), int(words[4]))
            elif words[0] == "m7" and len(words) == 7:
                layout["m7"].append((words[1], words[2], tuple(int(word) for word in words[3:])))
            elif words[0] == "m7" and len(words) == 3:
                layout["m7"].append((words[1], words[2], None))
            elif words[0] == "via" and len(words) == 2:
                continue
            else:
                raise LefError(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("units", "die"):
        if key not in layout:
            raise LefError(f"{path}: no {key} line")
    return layout


# Ports of one pin order item, lowest bit first, as flow/pins.tcl expands them
def ports_of(item, names):
    match = re.match(r"^([^\[]+)(?:\[(\d+):(\d+)\])?$", item)
    if not match:
        raise LefError(f"pin order: cannot read '{item}'")
    base, low, high = match.group(1), match.group(2), match.group(3)
    found = []
    for name in names:
        if name == base:
            found.append((-1, name))
        bit = re.match(r"^(.+)\[(\d+)\]$", name)
        if bit and bit.group(1) == base:
            if low is None or int(low) <= int(bit.group(2)) <= int(high):
                found.append((int(bit.group(2)), name))
    if not found:
        raise LefError(f"pin order: '{item}' matches no pin of the LEF")
    return [name for _, name in sorted(found)]


# Pin centres along their edge, placed as flow/pins.tcl places them
def expected_pins(path, names, layout):
    units = layout["units"]
    die = layout["die"]
    expected = {}
    with open(path) as file:
        for line in file:
            if re.match(r"^\s*(#|$)", line):
                continue
            side, layer, anchor, pitch_um, *items = line.split()
            if side not in ("west", "east", "south", "north"):
                raise LefError(f"pin order: unknown side '{side}'")
            pitch = tcl_round(float(pitch_um) * units)
            vertical = side in ("south", "north")
            ports = [port for item in items for port in ports_of(item, names)]
            low, high = (die[0], die[2]) if vertical else (die[1], die[3])
            middle = (low + high) // 2
            if anchor == "center":
                first = middle - (len(ports) - 1) * pitch // 2
            elif re.match(r"^-?[\d.]+$", anchor):
                first = low + tcl_round(float(anchor) * units)
            else:
                first = middle - ports.index(anchor) * pitch
            axis = "x" if vertical else "y"
            if (layer, axis) not in layout["tracks"]:
                raise LefError(f"layout facts: no {axis} tracks on {layer}")
            origin, track = layout["tracks"][(layer, axis)]
            first = origin + tcl_round((first - origin) / track) * track
            for index, port in enumerate(ports):
                if port in expected:
                    raise LefError(f"pin order: {port} twice")
                expected[port] = (side, layer, first + index * pitch)
    return expected


def main():
    parser = argparse.ArgumentParser(description="Checks the block's LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("pin_order")
    parser.add_argument("layout", help="layout facts that scripts/handoff_views.tcl writes")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef)
        layout = read_layout(arguments.layout)
        expected = expected_pins(arguments.pin_order, [pin.name for pin in macro.signal_pins()], layout)
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if macro.units != layout["units"]:
        print(f"FAIL the LEF has {macro.units} units a micron and the database {layout['units']}")
        return 1
    units = macro.units
    width, height = macro.size
    die = layout["die"]
    verdict((0, 0, width, height) == (die[0], die[1], die[2] - die[0], die[3] - die[1]),
            f"size {width / units} by {height / units} um is the die's")

    # SIGNAL PINS
    wrong = []
    for pin in macro.signal_pins():
        if pin.name not in expected or len(pin.shapes) != 1:
            wrong.append(f"{pin.name} (not in the pin order or {len(pin.shapes)} shapes)")
            continue
        side, layer, position = expected[pin.name]
        shape_layer, (x0, y0, x1, y1) = pin.shapes[0]
        on_edge = {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}[side]
        centre = (x0 + x1) / 2 if side in ("south", "north") else (y0 + y1) / 2
        if shape_layer != layer or not on_edge or centre != position:
            wrong.append(f"{pin.name} ({shape_layer} at {x0 / units},{y0 / units}, expected {layer} on the "
                         f"{side} edge centred at {position / units})")
    missing = sorted(set(expected) - set(macro.pins))
    verdict(not wrong and not missing,
            f"{len(expected)} signal pins on the layer, side and position of the pin order "
            f"({len(wrong)} off, {len(missing)} missing{': ' if wrong or missing else ''}{'; '.join((wrong + missing)[:3])})")

    obstructions = {}
    for layer, rect in macro.obstructions:
        obstructions.setdefault(layer, []).append(rect)
    blocked = sorted({pin.name for pin in macro.pins.values() for layer, rect in pin.shapes
                      if any(overlaps(rect, other) for other in obstructions.get(layer, []))})
    verdict(not blocked, f"no obstruction over a pin ({len(blocked)} pins under one{': ' if blocked else ''}"
                         f"{', '.join(blocked[:3])})")

    no_m9 = [pin.name for pin in macro.supply_pins() if not any(layer == "M9" for layer, _ in pin.shapes)]
    verdict(macro.supply_pins() and not no_m9,
            f"supply pins {', '.join(sorted(pin.name for pin in macro.supply_pins()))} on M9"
            f"{' (not: ' + ', '.join(no_m9) + ')' if no_m9 else ''}")

    # COVER
    area = width * height
    for layer in COVERED:
        share = union_area(obstructions.get(layer, [])) / area
        verdict(share >= 0.999, f"{layer} obstructed over the block ({100 * share:.2f}%)")

    # M7 VIA PADS
    # The pads are the M7 stripes of the supply nets in the database, as flow/pdn_stacks.tcl
    # draws them. Any other M7 shape there breaks the integration note's promise of a free M7.
    supply = {pin.name for pin in macro.supply_pins()}
    pads = set()
    others = []
    for net, kind, rect in layout["m7"]:
        if net in supply and kind == "STRIPE" and rect is not None:
            pads.add(rect)
        else:
            others.append(f"{net} {kind}")
    verdict(pads and not others, f"the database's M7 holds only supply via pads ({len(pads)} pads, "
                                 f"{len(others)} other shapes{': ' if others else ''}{', '.join(others[:3])})")
    lef_m7 = obstructions.get("M7", [])
    strays = [rect for rect in lef_m7 if rect not in pads]
    verdict(not strays, f"every M7 obstruction is a via pad ({len(strays)} of {len(lef_m7)} not"
                        f"{': ' if strays else ''}{', '.join(str(tuple(v / units for v in rect)) for rect in strays[:2])})")
    pad_area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in pads)
    lef_area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in lef_m7)
    verdict(lef_area <= pad_area, f"M7 obstruction area {lef_area / units ** 2:.3f} um2 at most the pads' "
                                  f"{pad_area / units ** 2:.3f} um2")
    unlisted = pads - set(lef_m7)
    verdict(not unlisted, f"every via pad is an M7 obstruction ({len(unlisted)} missing)")
    m7_pins = [pin.name for pin in macro.pins.values() if any(layer == "M7" for layer, _ in pin.shapes)]
    verdict(not m7_pins, f"no pin on M7 ({', '.join(m7_pins[:3]) or 'none'})")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
