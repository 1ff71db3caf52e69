# The streamed GDS against its DEF: every component and every via is there
# Run as: klayout -zz -rd gds=FILE -rd in_def=FILE -r flow/gds_check.py

import re
import sys

import pya

text = open(in_def).read()  # noqa: F821 (set by -rd)
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))

# Vias as the DEF's wires use them: a via name after a point
vias = {}
for section in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
    for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]\.]*)(?=\s)", section):
        if name not in ("NEW", "RECT", "MASK"):
            vias[name] = vias.get(name, 0) + 1

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.cell(design)
if top is None:
    sys.exit(f"gds_check: no top cell {design}")
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()

streamed_vias = sum(count for name, count in placed.items() if name in vias or name.startswith("VIA_"))
cells = sum(placed.values()) - streamed_vias
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"gds_check: {cells} of {components} components, {streamed_vias} of {sum(vias.values())} vias, "
      f"{len(empty)} empty cells")
if cells != components or streamed_vias < sum(vias.values()) or not streamed_vias or empty:
    sys.exit("gds_check: the GDS does not hold the database")
