import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# INPUTS
gds_path = os.environ["DRC_GDS"]
report_dir = os.environ["DRC_REPORTS"]
macro_names = os.environ["DRC_MACROS"].split()


def fail(message):
    print(f"drc markers: FAIL {message}")
    sys.exit(1)


reports = sorted(glob.glob(os.path.join(report_dir, "*.lyrdb")))
if not reports:
    fail(f"no marker database in {report_dir}")

# MACRO AREAS
# Every placement of a listed macro, through any level of hierarchy, in the top's coordinates.
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
macro_cells = {layout.cell(name).cell_index() for name in macro_names if layout.cell(name) is not None}
if len(macro_cells) != len(macro_names):
    fail("a listed macro is not in the GDS")

macro_area = db.Region()
placements = 0
for name in macro_names:
    macro = layout.cell(name)
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [macro.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == macro.cell_index():
            box = macro.bbox().transformed(iterator.trans() * iterator.inst_trans())
            macro_area.insert(box)
            placements += 1
        iterator.next()
if placements == 0:
    fail("no placement of a listed macro")

# MARKERS
number = r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?"
point = re.compile(rf"({number}),({number})")
outside = []
total = 0
for report in reports:
    try:
        tree = ElementTree.parse(report)
    except ElementTree.ParseError as error:
        fail(f"{report} does not parse: {error}")
    items = tree.getroot().find("items")
    if items is None:
        fail(f"{report} has no items section")
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        coordinates = [(float(x), float(y)) for text in values for x, y in point.findall(text)]
        if not coordinates:
            fail(f"{report}: a marker of {category} has no coordinates")
        total += 1
        xs = [x for x, _ in coordinates]
        ys = [y for _, y in coordinates]
        marker = db.Box(round(min(xs) / layout.dbu), round(min(ys) / layout.dbu),
                        round(max(xs) / layout.dbu), round(max(ys) / layout.dbu))
        if (db.Region(marker) - macro_area).is_empty():
            continue
        outside.append((category, min(xs), min(ys)))

print(f"{total} markers in {len(reports)} databases, {placements} macro placements, {len(outside)} markers outside them")
for category, x, y in outside[:20]:
    print(f"outside: {category} at ({x:.3f}, {y:.3f})")
if outside:
    fail(f"{len(outside)} markers lie outside the listed macros")
print("drc markers: PASS")
