# Copy of a layout without the diodes placed in its top cell

import sys

import klayout.db as db

source, top_name, diode_name, target = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
diode = layout.cell_by_name(diode_name)
if top is None or diode is None:
    sys.exit(f"strip: {top_name} or {diode_name} is not in {source}")

# Delete every diode instance of the top cell; the blocks' own diodes stay
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == diode:
        instance.delete()
        removed += 1
layout.write(target)
print(f"strip: removed {removed} instances of {diode_name} from {top_name}")
