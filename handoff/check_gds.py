# ----------------------------------------------------------------------------
# check_gds.py: hand-off GDS against the abstract
# ----------------------------------------------------------------------------
# Run by KLayout with -rd gds=FILE -rd lef=FILE. Fails unless the GDS has
# one top cell of the abstract's name and size, labelled with every pin.
import re
import sys

import pya

with open(lef) as file:
    abstract = file.read()
macro = re.search(r"^MACRO (\S+)", abstract, re.M).group(1)
width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", abstract, re.M).groups())
pins = set(re.findall(r"^\s*PIN (\S+)", abstract, re.M))

layout = pya.Layout()
layout.read(gds)
failed = False


def fail(message):
    global failed
    print("FAIL  " + message)
    failed = True


# Top cell and outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro]:
    fail("top cells %s, expected %s alone" % (", ".join(tops), macro))
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
print("top %s  %.3f x %.3f um  %d cells" % (top.name, box.width(), box.height(), layout.cells()))
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 \
        or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail("outline (%.3f %.3f) to (%.3f %.3f), abstract %.3f x %.3f um"
         % (box.left, box.bottom, box.right, box.top, width, height))

# Pin labels
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(pins - labels)
if missing:
    fail("%d pins without a label: %s" % (len(missing), " ".join(missing[:10])))

# The kit's SRAMs come as empty cells, to be replaced by their own layout.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print("note: empty cells %s" % ", ".join(empty))

if failed:
    sys.exit(1)
print("PASS  %s: one top cell of the abstract's size, %d pins labelled" % (gds, len(pins)))
