#!/usr/bin/env python3
# ==============================================================================
# gds.py: final DEF streamed to GDS with KLayout
# ==============================================================================

import pathlib
import re
import shutil
import sys

import klayout.db as kdb

TOP = "vanikoro_bin"

# The fakeram and fakeregfile macros have LEF views only
ALLOW_EMPTY = re.compile(r"fake.*")


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def kit_lists(kit_file):
    text = kit_file.read_text()
    lists = {}
    for name in ("kit_platform", "kit_tech_lef", "kit_cell_lefs", "kit_macro_lefs", "kit_gds"):
        match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)$", text, re.MULTILINE)
        if not match:
            fail(f"{name} is missing from {kit_file}")
        lists[name] = match.group(1).strip("{}").split()
    return lists


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

pnr_dir = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/pnr").resolve()
kit_file = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "build/kit/kit.tcl").resolve()
def_file = pnr_dir / "final.def"
gds_file = pnr_dir / "final.gds"

for path in (def_file, kit_file):
    if not path.is_file():
        fail(f"{path} is missing")

kit = kit_lists(kit_file)
platform = pathlib.Path(kit["kit_platform"][0])
lefs = kit["kit_tech_lef"] + kit["kit_cell_lefs"] + kit["kit_macro_lefs"]
cell_gds = kit["kit_gds"]
for path in lefs + cell_gds:
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")

# ------------------------------------------------------------------------------
# Run-time technology
# ------------------------------------------------------------------------------

# The platform's .lyt names its LEFs relative to the DEF's folder. The copy
# names them by absolute path, so the vias survive wherever the DEF lies.
tech_dir = pnr_dir / "klayout"
tech_dir.mkdir(exist_ok=True)
shutil.copy(platform / "KLayout" / "asap7.lyp", tech_dir / "asap7.lyp")

lyt = (platform / "KLayout" / "asap7.lyt").read_text()
lyt = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{tech_dir}</base-path>", lyt)
lyt, count = re.subn(r"<lef-files>.*?</lef-files>",
                     "".join(f"<lef-files>{path}</lef-files>" for path in lefs), lyt, count=1)
if count != 1:
    fail("no <lef-files> entry in the platform's asap7.lyt")
lyt_file = tech_dir / "asap7.lyt"
lyt_file.write_text(lyt)

technology = kdb.Technology()
technology.load(str(lyt_file))
options = technology.load_layout_options

# ------------------------------------------------------------------------------
# DEF and cell layouts
# ------------------------------------------------------------------------------

layout = kdb.Layout()
layout.read(str(def_file), options)
if not layout.has_cell(TOP):
    fail(f"{def_file} has no cell {TOP}")
top_index = layout.cell(TOP).cell_index()

# LEF abstracts are emptied and replaced by the cells' GDS. The vias that
# KLayout makes from the LEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds:
    print(f"Reading {path}")
    layout.read(path)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(TOP).copy_tree(layout.cell(TOP))

# ------------------------------------------------------------------------------
# Checks and stream
# ------------------------------------------------------------------------------

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if ALLOW_EMPTY.match(cell.name):
            print(f"Empty cell {cell.name} allowed: no GDS is shipped for it")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != TOP and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

if errors:
    fail(f"{errors} cells are empty or orphaned, {gds_file} not written")

final.write(str(gds_file))
print(f"Saved {gds_file} with {final.cells()} cells")
