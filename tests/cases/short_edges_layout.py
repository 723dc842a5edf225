# Writes a small layout for 'make short-edges-case': one group of M1, M2
# or M3 shapes for each gap that signoff/decks/short_edges.drc measures.
# With variant=bad each group's gap is under its rule's minimum, and with
# variant=at each gap is exactly the minimum.
#
#   klayout -b -r tests/cases/short_edges_layout.py -rd variant=bad -rd out=FILE.gds
#
# scripts/short_edges_case.py holds the markers that the deck must give on
# each variant and compares the deck's reports with them.
import pya

M1, M2, M3 = (19, 0), (20, 0), (30, 0)
WIRE = 18      # nm, the width of a minimum wire on M1 to M3
WIDE_TIP = 30  # nm, a tip between 24 and 36 nm
KIT_CELL = "DFFHQNx1_ASAP7_75t_R"  # a name of the kit's, with a gap of its own

# group: (layer, kind, gap under the minimum, minimum)
GROUPS = [
    ("M2 tip to side", M2, "tip_side", 24, 25),
    ("M2 wide tips", M2, "wide_wide", 26, 27),
    ("M2 narrow tips", M2, "narrow_narrow", 30, 31),
    ("M2 wide and narrow tips", M2, "wide_narrow", 30, 31),
    ("M1 narrow tips", M1, "narrow_narrow", 28, 31),
    ("M3 tip to side", M3, "tip_side", 20, 25),
    ("M2 wire tip to a kit cell's tip", M2, "to_kit", 28, 31),
]

def box(cell, layer, x0, y0, x1, y1):
    """A rectangle in nm."""
    cell.shapes(layer).insert(pya.Box(x0 * 4, y0 * 4, x1 * 4, y1 * 4))


def main(variant, out):
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_edges_case")
    kit = layout.create_cell(KIT_CELL)
    layers = {spec: layout.layer(*spec) for spec in (M1, M2, M3)}
    # The kit's cell holds two narrow tips 20 nm apart on M2.
    box(kit, layers[M2], 0, 0, 300, WIRE)
    box(kit, layers[M2], 320, 0, 600, WIRE)
    for row, (_, spec, kind, under, minimum) in enumerate(GROUPS):
        layer, gap, y = layers[spec], under if variant == "bad" else minimum, 2000 * row
        if kind == "tip_side":
            # a wire that ends facing the long side of a wide bar
            box(top, layer, 0, y, 400, y + WIRE)
            box(top, layer, 400 + gap, y - 200, 500 + gap, y + 200)
        elif kind == "wide_wide":
            box(top, layer, 0, y, 400, y + WIDE_TIP)
            box(top, layer, 400 + gap, y, 800 + gap, y + WIDE_TIP)
        elif kind == "narrow_narrow":
            box(top, layer, 0, y, 400, y + WIRE)
            box(top, layer, 400 + gap, y, 800 + gap, y + WIRE)
        elif kind == "wide_narrow":
            box(top, layer, 0, y, 400, y + WIDE_TIP)
            box(top, layer, 400 + gap, y + 6, 800 + gap, y + 6 + WIRE)
        elif kind == "to_kit":
            box(top, layer, 0, y, 400, y + WIRE)
            top.insert(pya.CellInstArray(kit.cell_index(), pya.Trans((400 + gap) * 4, y * 4)))
    layout.write(out)


main(variant, out)  # noqa: F821 (set by klayout's -rd)
