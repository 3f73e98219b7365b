# writes the top's GDS with every partition, SRAM and standard cell flattened into the top cell; run as
# klayout -zz -r scripts/flat_gds.py -rd source=TOP.gds -rd target=FLAT.gds
import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing))

top.flatten(-1, True)
layout.cleanup()
layout.write(target)
shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
print(f"flat: {top.name} with {shapes} shapes in one cell, written to {target}")
