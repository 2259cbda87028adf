import argparse
import sys
from collections import Counter

import klayout.db as db

failures = 0


def verdict(ok, what):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {what}")
    failures += 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description="Checks the cells of the block's GDS against the kit.")
    parser.add_argument("gds")
    parser.add_argument("layout", help="layout facts that scripts/handoff_views.tcl writes")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's standard-cell GDS files")
    parser.add_argument("--top", default="jabugo_bmd")
    parser.add_argument("--macro", nargs="+", default=["fakeram7_128x64=8", "fakeram7_64x256=2"],
                        help="NAME=COUNT of each macro")
    arguments = parser.parse_args()

    try:
        vias = set()
        units = die = None
        with open(arguments.layout) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["via"]:
                    vias.add(f"VIA_{words[1]}")
                elif words[:1] == ["units"]:
                    units = int(words[1])
                elif words[:1] == ["die"]:
                    die = tuple(int(word) for word in words[1:])
        if not vias or units is None or die is None:
            raise ValueError(f"{arguments.layout} lacks the units, die or via lines")
        standard = set()
        for path in arguments.kit:
            kit = db.Layout()
            kit.read(path)
            standard |= {kit.cell(index).name for index in range(kit.cells())}
        macros = {name: int(count) for name, count in (item.split("=") for item in arguments.macro)}
        layout = db.Layout()
        layout.read(arguments.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [arguments.top], f"one top cell, {arguments.top} ({', '.join(tops)})")
    if tops != [arguments.top]:
        print("FAILED: the rest needs the top cell")
        return 1
    top = layout.top_cell()
    box = top.bbox()
    scale = units * layout.dbu
    outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    verdict(outline == die, f"top cell outline {outline} is the die {die} (database units)")

    # CELLS BY ORIGIN
    names = [layout.cell(index).name for index in range(layout.cells())]
    foreign = []
    kinds = Counter()
    for name in names:
        if name == arguments.top:
            continue
        if name in macros:
            kinds["macro"] += 1
        elif name in standard:
            kinds["standard cell"] += 1
        elif name in vias and layout.cell(name).child_cells() == 0:
            kinds["via"] += 1
        else:
            foreign.append(name)
    verdict(not foreign, f"{len(names)} cells: the top, {kinds['standard cell']} kit standard cells, "
                         f"{kinds['macro']} macros and {kinds['via']} vias of the database, {len(foreign)} other"
                         f"{': ' + ', '.join(foreign[:5]) if foreign else ''}")

    # MACROS
    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.na * instance.nb if instance.is_regular_array() else 1
    nested = [layout.cell(parent).name for name in macros if layout.cell(name)
              for parent in layout.cell(name).each_parent_cell() if layout.cell(parent).name != arguments.top]
    found = {name: placed.get(name, 0) for name in macros}
    verdict(found == macros and not nested, f"macro instances {found} in the top cell (expected {macros})"
                                            f"{', also under ' + ', '.join(nested) if nested else ''}")
    for name in macros:
        cell = layout.cell(name)
        if cell is not None and cell.is_empty():
            print(f"NOTE {name} is an empty cell: its layout is not part of this GDS")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
