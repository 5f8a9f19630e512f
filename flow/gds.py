# GDS merge

import os
import re
import sys
import time

import klayout.db as db

design_name = "ephraim_tld"
results = os.environ.get("FLOW_RESULTS", "build/flow")
kit = os.environ.get("FLOW_KIT", f"{results}/kit")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
def_file = sys.argv[1] if len(sys.argv) > 1 else f"{results}/final.def"
gds_file = sys.argv[2] if len(sys.argv) > 2 else f"{results}/final.gds"

# The kit draws none of its memories, so they stay empty cells that sign-off takes as
# black boxes with their LEF pins.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fakeram.*|fakeregfile.*"))

started = time.time()
failures = []


def check(passed, message):
    print(f"gds: {'pass' if passed else 'FAIL'}: {message}", flush=True)
    if not passed:
        failures.append(message)


def is_via(cell):
    return cell.name.startswith("VIA_")


# Scan the DEF for its die, components and fill
components = None
die = None
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.DBox(*[value / def_units for value in numbers[:4]])
        elif line.startswith("COMPONENTS"):
            components = int(line.split()[1])
        elif line.startswith("FILLS") and int(line.split()[1]) > 0:
            # The platform's layer map has no fill purpose, so the reader would drop them
            sys.exit(f"gds: {def_file} has metal fill, which the layer map does not carry")
if components is None or die is None:
    sys.exit(f"gds: {def_file} has no DIEAREA or COMPONENTS line")
print(f"gds: {def_file}: {components} components, die {die}", flush=True)

# Take the platform's layer map, and give the reader the LEFs that the layout was made with.
# The LEF paths are absolute, because the platform's own entries count from the DEF's folder.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [f"{kit}/tech.lef"]
for folder in ("cells", "macros"):
    lefs += sorted(f"{kit}/{folder}/{name}" for name in os.listdir(f"{kit}/{folder}") if name.endswith(".lef"))
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

# Leave out the placement blockages and regions, which are no mask layers
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# Stream in the DEF
layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(design_name):
    sys.exit(f"gds: {def_file} has no design {design_name}")
top_index = layout.cell(design_name).cell_index()
print(f"gds: DEF read in {time.time() - started:.0f} s", flush=True)

# Empty the cells drawn from LEF, keeping the vias, so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not is_via(cell):
        cell.clear()

# Merge the cell layouts of each threshold voltage that the kit's LEFs hold
cell_gds = [re.sub(r"_1x_(\d+a)\.lef$", r"_\1.gds", f"{platform}/gds/{os.path.basename(path)}") for path in lefs if "/cells/" in path]
for path in cell_gds:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Keep only the design's tree
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# Write beside the target, which is replaced only once the checks pass
trial_file = f"{os.path.splitext(gds_file)[0]}_trial.gds"
merged.write(trial_file)
print(f"gds: wrote {trial_file} in {time.time() - started:.0f} s", flush=True)

# Check the written file against the DEF
written = db.Layout()
written.read(trial_file)
check(written.top_cell() is not None and written.top_cell().name == design_name,
      f"one top cell, {design_name}")
top = written.cell(design_name)

placed = 0
for instance in top.each_inst():
    if not is_via(instance.cell):
        placed += instance.cell_inst.size()
check(placed == components, f"{placed} cell instances in the top cell, {components} in the DEF")

outline = db.Region(top.shapes(written.layer(235, 0))).bbox().to_dtype(written.dbu)
check(outline == die, f"die outline {outline} on 235/0 matches the DEF's {die}")
extent = top.dbbox()
check(die.contains(extent.p1) and die.contains(extent.p2), f"everything drawn within the die ({extent})")

empty = sorted(cell.name for cell in written.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
black_boxes = [name for name in empty if allow_empty.fullmatch(name)]
missing = [name for name in empty if not allow_empty.fullmatch(name)]
print(f"gds: {len(black_boxes)} masters with no layout, left as black boxes: {' '.join(black_boxes)}", flush=True)
check(not missing, f"{len(missing)} other masters with no layout {' '.join(missing[:10])}")

if failures:
    os.remove(trial_file)
    sys.exit(f"gds: {len(failures)} checks failed, {gds_file} not written")
os.replace(trial_file, gds_file)
print(f"gds: {gds_file} done in {time.time() - started:.0f} s", flush=True)
