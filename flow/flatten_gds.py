"""Copy of the top's GDS with each instance of a hardened block merged into the top cell, in KLayout's batch mode.

klayout -b -r flow/flatten_gds.py -rd input=IN.gds -rd output=OUT.gds -rd block=NAME

The block's wires and pins join the top cell, and its library cells stay instances of their own cells, so that
the file keeps the size of the hierarchical one. Merging the library cells too made a file of 6.4 GB.
"""

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
target = layout.cell(block)
if target is None:
    raise SystemExit(f"flatten: no cell {block} in {input}")

instances = [instance for instance in top.each_inst() if instance.cell_index == target.cell_index()]
if not instances:
    raise SystemExit(f"flatten: {top.name} holds no instance of {block}")
for instance in instances:
    instance.flatten(1)
layout.delete_cell(target.cell_index())
layout.write(output)
print(f"flatten: {len(instances)} instances of {block} merged into {top.name}, {layout.cells()} cells left in {output}")
