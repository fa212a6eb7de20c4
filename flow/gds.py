"""GDS of the routed block: the DEF's wires and pins with the cells' and macros' own layout."""

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["L", "SL", "R"]
top_name = "nvme_tx_digest"

# Cells whose layout no GDS holds. The SRAM macro has only LEF, Liberty and
# a model in the platform, so it stays an empty cell that sign-off takes as
# a black box.
empty_allowed = ["fakeram_256x64"]

# The DEF is read with the platform's layer map from its technology file.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lef_files += [os.path.join(platform_dir, "lef", f"{name}.lef") for name in empty_allowed]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells come in as empty placeholders, to be filled from their GDS.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")
used = {layout.cell(index).name for index in top.each_child_cell()}

# Cell layouts of the flavors in use, merged into the placeholders by name
for flavor in flavors:
    if not any(name.endswith(f"_ASAP7_75t_{flavor}") for name in used):
        continue
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

# Library cells that the block does not use come in as further top cells.
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and name not in empty_allowed:
        missing.append(name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
if len(layout.top_cells()) != 1:
    sys.exit(f"{len(layout.top_cells())} top cells after the merge")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(used)} cell masters under {top_name}, "
      f"{sum(1 for _ in top.each_inst())} instances")
