"""GDS of a routed DEF, with the kit's cell layouts merged in (run by klayout -zz -r)."""

import os
import sys

import pya


def fail(message):
    # klayout takes sys.exit quietly and with status 0, so the script ends itself.
    print(f"gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


# Set by klayout -rd: def_file, gds_file, tech_file, lef_files, cell_gds (space separated lists)
lefs = lef_files.split()
macros = set()
for path in lefs:
    with open(path) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = pya.Layout()
for path in cell_gds.split():
    cells.read(path)

# Every standard cell takes its drawn layout in place of the abstract that its LEF gave. The
# memories have no drawn layout and keep their pins, as the kit ships them.
merged = 0
abstract = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    if source is None:
        abstract.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    merged += 1

unexpected = [name for name in abstract if not name.startswith("fakeram")]
if unexpected:
    fail("no layout for " + " ".join(sorted(unexpected)[:10]))
if not merged:
    fail("no cell layout merged")

layout.write(gds_file)
print(f"gds: {merged} cells merged, {len(abstract)} memories as abstracts, top {top.name}", flush=True)
