import re

import pya


# SET-UP
tcl = open(tech_setup).read()


def tcl_list(name):
    found = re.search(r"^set tech_%s \{?([^}\n]*)\}?$" % name, tcl, re.M)
    if not found:
        raise RuntimeError("GDS no tech_%s in %s" % (name, tech_setup))
    return found.group(1).split()


# Cells that the kit ships without a layout. They stay empty cells in the
# stream, and the checks take them as black boxes.
no_layout = re.compile(r"^fake(ram|regfile).*")

technology = pya.Technology()
technology.load(tcl_list("klayout")[0])
options = technology.load_layout_options
library_lefs = tcl_list("cell_lefs") + tcl_list("macro_lefs")
options.lefdef_config.lef_files = tcl_list("tech_lef") + library_lefs

# Only the cells that the LEFs define are replaced. The reader also makes a
# cell for each via, which stays as it is.
masters = set()
for path in library_lefs:
    masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

# DESIGN
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# CELL LAYOUTS
library = pya.Layout()
for path in tcl_list("cell_gds"):
    library.read(path)

missing = []
replaced = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is None:
        if not no_layout.match(cell.name):
            missing.append(cell.name)
        continue
    cell.copy_tree(source)
    replaced += 1
if missing:
    raise RuntimeError("GDS no layout for %s" % ", ".join(sorted(missing)))

layout.write(out)
print("GDS %s: %d cells from the kit's layouts, top cell %s" % (out, replaced, top.name))
