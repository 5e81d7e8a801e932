import re
import sys

import klayout.db as db

# MERGE COPY
# The merge reads the partition's GDS into the top's layout, which joins cells
# of the same name. Both levels name their generated vias alike from the via
# rule (VIA_VIA45_1_2_58_58 and others), with different enclosures: the
# partition's 120 x 96 nm M4 pad then stood in every top via, breaking M4.W.3
# and shorting VDD to VSS beside an SRAM pin. The copy renames the
# partition's via cells apart; library cells keep their names.
source, target, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "cee_part_" + cell.name
        renamed += 1
if renamed == 0:
    sys.exit(f"part_gds: {source} has no via cells to rename")

# SRAM PINS
# The kit's SRAMs have no layout, so their cells are empty in the partition's
# GDS. The partition's own sign-off takes them as their LEF pins, while the
# top's reads the partition's GDS as it is, where the grid's M4 pads on the
# SRAMs' M4 supply bars (96 nm tall) then stand alone and break M4.W.3. The
# copy draws each empty SRAM's LEF pins, as the partition's sign-off does,
# under a name of its own.
layers = {"M4": layout.layer(40, 0)}
filled = 0
for lef in lefs:
    text = open(lef).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    cell = layout.cell(macro)
    if cell is None:
        continue
    if not cell.is_empty():
        sys.exit(f"part_gds: {macro} already has a layout")
    shapes = 0
    in_pin = False
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == macro):
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT":
            if layer not in layers:
                sys.exit(f"part_gds: {macro} has a pin on {layer}, which the copy does not draw")
            x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in words[1:5])
            cell.shapes(layers[layer]).insert(db.Box(x0, y0, x1, y1))
            shapes += 1
    if shapes == 0:
        sys.exit(f"part_gds: {lef} gives {macro} no pin shapes")
    # The top's own SRAMs of that name stay black boxes in the merge.
    cell.name = "cee_part_" + macro
    filled += 1
    print(f"part_gds: {macro} drawn with {shapes} pin shapes from {lef}")

layout.write(target)
print(f"part_gds: {renamed} via cells renamed and {filled} SRAMs drawn in {target}")
