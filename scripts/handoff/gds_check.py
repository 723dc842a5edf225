#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

TOLERANCE_UM = 0.001
EMPTY_ALLOWED = {"fakeregfile_128x64"}  # the kit has no layout for the register file


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, flags=re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, flags=re.M)
    if not macro or not size:
        raise ValueError(f"{path} has no MACRO or SIZE line")
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return macro.group(1), (left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))


def cell_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


def child_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Reads each GDS and compares its top cell and outline with the LEF.")
    parser.add_argument("levels", nargs="+", metavar="GDS=LEF", help="a level's GDS and its abstract")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block that the other GDS files must carry as it stands in its own")
    parser.add_argument("--result", type=Path, required=True)
    arguments = parser.parse_args()

    lines = []

    def record(name, passed, text):
        lines.append(f"check {name} {'PASS' if passed else 'FAIL'} {text}")
        print(f"GDS {lines[-1]}")

    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        try:
            layout = db.Layout()
            layout.read(path)
            cell = layout.cell(name)
            if cell is None:
                raise ValueError(f"no cell {name}")
            blocks[name] = (path, cell.dbbox(), cell_shapes(layout, cell), child_counts(cell))
        except Exception as error:
            record(f"block_{name}", False, f"cannot read {path}: {error}")

    for entry in arguments.levels:
        gds, separator, lef = entry.partition("=")
        if not separator:
            parser.error(f"{entry}: expected GDS=LEF")
        try:
            macro, outline = read_lef(Path(lef))
            layout = db.Layout()
            layout.read(gds)
        except Exception as error:
            record(f"read_{Path(gds).stem}", False, f"cannot read {gds} or {lef}: {error}")
            continue
        level = macro

        # TOP CELL AND OUTLINE
        tops = [cell.name for cell in layout.top_cells()]
        record(f"{level}_top_cell", tops == [macro], f"{gds} has top cells {', '.join(tops) or 'none'}, LEF macro {macro}")
        top = layout.cell(macro)
        if top is None:
            continue
        box = top.dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        worst = max(abs(a - b) for a, b in zip(found, outline))
        record(f"{level}_outline", worst <= TOLERANCE_UM,
               "GDS ({:.3f} {:.3f} {:.3f} {:.3f}) against LEF ({:.3f} {:.3f} {:.3f} {:.3f}) um".format(*found, *outline))

        # EMPTY CELLS
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        unexpected = [name for name in empty if name not in EMPTY_ALLOWED]
        record(f"{level}_empty_cells", not unexpected,
               f"empty: {', '.join(empty) or 'none'}" + (f", not allowed: {', '.join(unexpected)}" if unexpected else ""))

        # HARDENED BLOCKS
        for name, (path, block_box, shapes, children) in blocks.items():
            if name == macro:
                continue
            cell = layout.cell(name)
            if cell is None:
                record(f"{level}_{name}", False, f"{gds} has no cell {name}")
                continue
            placed = sum(parent.inst().size() for parent in cell.each_parent_inst())
            same = cell.dbbox() == block_box and cell_shapes(layout, cell) == shapes and child_counts(cell) == children
            record(f"{level}_{name}", same and placed > 0,
                   f"{placed} placements; cell {'matches' if same else 'differs from'} {path} "
                   f"({sum(shapes.values())} shapes, {sum(children.values())} instances)")

    arguments.result.parent.mkdir(parents=True, exist_ok=True)
    arguments.result.write_text("\n".join(lines) + "\n")
    return 1 if any(" FAIL " in line for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
