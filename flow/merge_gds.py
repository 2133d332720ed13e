# GDS of the final layout: the DEF's wires and vias with the kit's cell layouts
# klayout -zz -rd def=FINAL.def -rd out=OUT.gds -r flow/merge_gds.py
import os
import re


import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x256.lef",
]
cell_gds = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]

# The kit's SRAM models come as LEF abstracts only; they keep their pins and outline from the LEF
abstract_only = re.compile(r"^fakeram")

# Layer map and reader settings from the kit's technology file, LEF paths made absolute
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in lef_files]
config.read_lef_with_def = False

# Cell layouts stand in for the LEF views of the same name
layouts = []
for name in cell_gds:
    layout = pya.Layout()
    layout.read(os.path.join(platform, "gds", name))
    layouts.append(layout)
config.macro_layouts = layouts
config.macro_resolution_mode = 0
drawn = {cell.name for layout in layouts for cell in layout.each_cell()}

def_path = globals()["def"]
design = pya.Layout()
design.read(def_path, options)
top = design.top_cells()
if len(top) != 1:
    raise RuntimeError(f"merge: {len(top)} top cells in {def_path}")
top = top[0]

# Every placed cell has its kit layout, apart from the abstract SRAMs; via cells are the DEF's own
macros = set()
for path in config.lef_files:
    with open(path) as stream:
        macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros:
        counts[name] = counts.get(name, 0) + 1
if not counts:
    raise RuntimeError(f"merge: no placed cells found in {def_path}")
missing = sorted(name for name in counts if name not in drawn and not abstract_only.match(name))
abstract = sorted(name for name in counts if abstract_only.match(name))
if missing:
    raise RuntimeError(f"merge: no layout for {len(missing)} cells, such as {missing[:5]}")
print(f"merge: {sum(counts.values())} instances of {len(counts)} cells, "
      f"{sum(counts[name] for name in abstract)} of them abstract SRAMs ({', '.join(abstract)})")

design.write(globals()["out"])
print(f"merge: wrote {globals()['out']}")
