import collections
import os
import subprocess
import sys
import xml.etree.ElementTree

import klayout.db

flow_dir = os.environ["FLOW_DIR"]
checked = os.path.join(os.environ["HANDOFF_DIR"], "current_fw.gds")
kit_layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
failures = []


def stop(message):
    print(f"check_gds: FAIL {checked}: {message}")
    sys.exit(1)


# die and masters of the routed database
query = f"""
read_db {flow_dir}/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  dict incr masters [[$inst getMaster] getName]
}}
dict for {{name count}} $masters {{
  puts "master $name $count"
}}
"""
probe = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1"], input=query,
                       capture_output=True, text=True)
die = None
masters = {}
for line in probe.stdout.splitlines():
    fields = line.split()
    if fields[:1] == ["die"] and len(fields) == 6:
        dbu = int(fields[1])
        die = [round(int(value) * 1000 / dbu) for value in fields[2:]]
    elif fields[:1] == ["master"] and len(fields) == 3:
        masters[fields[1]] = int(fields[2])
if probe.returncode or die is None or not masters:
    stop(f"{flow_dir}/final.odb could not be read:\n{probe.stdout}{probe.stderr}")

# The layer table of the kit names every layer and purpose that a layout may hold.
kit = {}
for properties in xml.etree.ElementTree.parse(kit_layers).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source")
    if name and source:
        kit[source.split("@")[0]] = name
if not kit:
    stop(f"no layers in {kit_layers}")

if not os.path.exists(checked):
    stop("no such file")
layout = klayout.db.Layout()
layout.read(checked)
nanometres = round(layout.dbu * 1000, 6)

# top cell and outline
tops = layout.top_cells()
if [cell.name for cell in tops] != ["current_fw"]:
    stop(f"top cells {[cell.name for cell in tops]} instead of current_fw alone")
top = tops[0]
box = top.bbox()
outline = [round(value * nanometres) for value in (box.left, box.bottom, box.right, box.top)]
if outline != die:
    failures.append(f"outline {outline} nm, die of final.odb {die} nm")

# cells
placed = collections.Counter(instance.cell.name for instance in top.each_inst())
for name, count in sorted(masters.items()):
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    if placed[name] != count:
        failures.append(f"{name} placed {placed[name]} times, {count} in final.odb")
    if cell.bbox().empty():
        failures.append(f"{name} is empty")
others = sorted(name for name in placed if name not in masters and not name.startswith("VIA_"))
if others:
    failures.append(f"cells in the top that final.odb does not place: {', '.join(others)}")

# layers
# Every layer must be one of the kit's. The cells and the routing must reach TopMetal1, and
# TopMetal2 and TopVia2 belong to the chip.
used = {}
own_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    own_shapes += top.shapes(index).size()
    if top.bbox_per_layer(index).empty():
        continue
    source = f"{info.layer}/{info.datatype}"
    if source not in kit:
        failures.append(f"layer {source} is not a layer of the kit")
    else:
        used[kit[source]] = source
required = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
            "Metal5", "TopVia1", "TopMetal1"]
for layer in required:
    if f"{layer}.drawing" not in used:
        failures.append(f"nothing on {layer}")
for layer in ["TopVia2", "TopMetal2"]:
    if f"{layer}.drawing" in used:
        failures.append(f"shapes on {layer}")
if own_shapes == 0 or not placed:
    failures.append(f"the top holds {own_shapes} shapes and {sum(placed.values())} instances of its own")

width = (outline[2] - outline[0]) / 1000
height = (outline[3] - outline[1]) / 1000
print(f"check_gds: top current_fw, {width:g} x {height:g} um, {sum(masters.values())} instances of "
      f"{len(masters)} masters, {own_shapes} shapes of its own, {len(used)} layers")
if failures:
    print(f"check_gds: FAIL {checked}: {'; '.join(failures[:10])}")
    sys.exit(1)
print(f"check_gds: PASS {checked}")
