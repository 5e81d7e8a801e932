import sys

import klayout.db as db

# MERGE COPY
# The merge reads the partition's GDS into the top's layout, which joins cells
# of the same name. Both levels name their generated vias alike from the via
# rule (VIA_VIA45_1_2_58_58 and others), with different enclosures: the
# partition's 120 x 96 nm M4 pad then stood in every top via, breaking M4.W.3
# and shorting VDD to VSS beside an SRAM pin. The copy renames the
# partition's via cells apart; library cells keep their names.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "cee_part_" + cell.name
        renamed += 1
if renamed == 0:
    sys.exit(f"part_gds: {source} has no via cells to rename")

layout.write(target)
print(f"part_gds: {renamed} via cells renamed in {target}")
