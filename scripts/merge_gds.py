"""Stream the routed DEF to GDS with the kit's cell and macro layouts, pin shapes and labels.

Run by KLayout: klayout -b -r scripts/merge_gds.py -rd settings_file=FILE -rd def_file=FILE -rd gds_file=FILE
"""
import subprocess
import sys

import pya

NAMES = "top tech_lef cell_lef macro_lefs layer_map cell_gds macro_gds"


def read_settings(path):
    script = f"source {{{path}}}\nforeach name {{{NAMES}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True)
    if result.returncode:
        sys.exit(f"settings: {result.stderr.strip()}")
    return {name: value.split() for name, value in (line.split("\t", 1) for line in result.stdout.splitlines())}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


settings = read_settings(settings_file)  # noqa: F821 (given by -rd)
libraries = []
for path in settings["cell_gds"] + settings["macro_gds"]:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# every cell's layout comes from the kit's GDS, never from its LEF abstract
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = settings["layer_map"][0]
lefdef.lef_files = settings["tech_lef"] + settings["cell_lef"] + settings["macro_lefs"]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = libraries

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
tops = [cell.name for cell in layout.top_cells()]
if tops != settings["top"]:
    fail(f"top cells {tops}, expected {settings['top']}")

# a cell left without shapes lost its layout on the way
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() or layout.cell(index).bbox().empty()})
if empty:
    fail(f"cells without a layout: {' '.join(empty)}")

pins = sum(1 for layer in layout.layer_indexes() if layout.get_info(layer).datatype == 25
           for _ in top.shapes(layer).each())
print(f"cells {len(list(top.each_child_cell()))}, instances {top.child_instances()}, labels {pins}")
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)  # noqa: F821
