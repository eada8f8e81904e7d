import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", default="current_fw")
parser.add_argument("--before-name", required=True)
parser.add_argument("--after-name", required=True)
parser.add_argument("--title")
parser.add_argument("--out", required=True)
parser.add_argument("--layer-table")
parser.add_argument("--strict", action="store_true")
parser.add_argument("--threads", type=int, default=2)
options = parser.parse_args()
started = time.monotonic()


def stop(message):
    sys.exit(f"gds_masks: {message}")


def listed(names):
    if len(names) < 2:
        return "".join(names)
    return f"{', '.join(names[:-1])} and {names[-1]}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines


def square_microns(area):
    if area == 0:
        return "0"
    return f"{area:,.6f}".rstrip("0").rstrip(".")


# layer names of the kit
# The layer properties name every layer and purpose of the kit. The stream map of the platform
# names only the routing layers, by their LEF names and not by purpose, so it is not read.
kit_layers = options.layer_table
if not kit_layers:
    if not os.environ.get("PDK_ROOT"):
        stop("PDK_ROOT is not set, so the layer table of the kit is not found")
    kit_layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(kit_layers):
    stop(f"no layer table {kit_layers}")
names = {}
for properties in xml.etree.ElementTree.parse(kit_layers).getroot().iter("properties"):
    name = (properties.findtext("name") or "").strip()
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
    if name and source:
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
if not names:
    stop(f"no named layers in {kit_layers}")
kit_order = {pair: position for position, pair in enumerate(names)}


# streams
def read(path):
    if not os.path.isfile(path):
        stop(f"no such file {path}")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} could not be read: {error}")
    top = layout.cell(options.top)
    if top is None:
        stop(f"{path} has no cell {options.top}")
    pairs = set()
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    return layout, top, pairs


before, before_top, before_pairs = read(options.before)
after, after_top, after_pairs = read(options.after)
if abs(before.dbu - after.dbu) > 1e-12:
    stop(f"the streams have database units of {before.dbu:g} and {after.dbu:g} um")
dbu = before.dbu

pairs = sorted(before_pairs | after_pairs, key=lambda pair: (kit_order.get(pair, len(kit_order)), pair))
unnamed = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
if unnamed and options.strict:
    stop(f"no name in {kit_layers} for layer {', '.join(unnamed)}")
if not pairs:
    stop(f"no shapes under {options.top} in either stream")

# Each layer is held in a deep shape store, so that the cells both streams share are compared once
# and not at every placement. Polygons are kept whole, which keeps the counts those of the streams.
store = klayout.db.DeepShapeStore()
store.threads = options.threads
store.max_vertex_count = 0
store.max_area_ratio = 0
same_string = klayout.db.PropertyConstraint.SamePropertiesConstraint


def holds_texts(layout, top, index):
    cells = [top.cell_index()] + list(top.called_cells())
    for cell in cells:
        if next(iter(layout.cell(cell).shapes(index).each(klayout.db.Shapes.STexts)), None) is not None:
            return True
    return False


def near(layout, top, index, region):
    return klayout.db.Region(klayout.db.RecursiveShapeIterator(layout, top, index, region, False))


# layer by layer
rows = []
changed = []
unchanged = []
for layer, datatype in pairs:
    name = names.get((layer, datatype), "unnamed")
    before_index = before.layer(layer, datatype)
    after_index = after.layer(layer, datatype)
    first = klayout.db.Region(before_top.begin_shapes_rec(before_index), store)
    second = klayout.db.Region(after_top.begin_shapes_rec(after_index), store)

    # The XOR merges the shapes of each layer itself. Merging them first would lift most of them
    # into the top cell and make the XOR several times slower.
    difference = first ^ second
    area = difference.area() * dbu * dbu

    # Shapes are matched only where the layer differs, since matching every shape of a layer of
    # millions takes minutes.
    if difference.is_empty():
        only_before = only_after = 0
    elif second.is_empty() or first.is_empty():
        only_before, only_after = first.count(), second.count()
    else:
        changed_area = klayout.db.Region()
        changed_area.insert(difference)
        near_before = near(before, before_top, before_index, changed_area)
        near_after = near(after, after_top, after_index, changed_area)
        only_before = near_before.not_in(near_after).count()
        only_after = near_after.not_in(near_before).count()

    # texts
    # A text is compared as a square of 2 dbu that carries its string as a property, so that a text
    # differs when it moves or its string changes.
    before_count, after_count = first.count(), second.count()
    texts_only_before = texts_only_after = 0
    if holds_texts(before, before_top, before_index) or holds_texts(after, after_top, after_index):
        first_texts = klayout.db.Texts(before_top.begin_shapes_rec(before_index), store)
        second_texts = klayout.db.Texts(after_top.begin_shapes_rec(after_index), store)
        before_count += first_texts.count()
        after_count += second_texts.count()
        first_marks = first_texts.polygons(1, "text")
        second_marks = second_texts.polygons(1, "text")
        texts_only_before = first_marks.not_(second_marks, same_string).count()
        texts_only_after = second_marks.not_(first_marks, same_string).count()
        only_before += texts_only_before
        only_after += texts_only_after

    is_changed = area > 0 or texts_only_before > 0 or texts_only_after > 0
    label = name if name != "unnamed" else f"unnamed ({layer}/{datatype})"
    (changed if is_changed else unchanged).append(label)
    rows.append([name, f"{layer}/{datatype}", f"{before_count:,}", f"{after_count:,}", f"{only_before:,}",
                 f"{only_after:,}", square_microns(area), "yes" if is_changed else "no"])

# document
title = options.title or f"Masks changed by {options.after_name}"
lines = [
    ".. Generated by scripts/gds_masks.py. Do not edit this file by hand.",
    "",
    title,
    "=" * len(title),
    "",
    f"The stream of {options.after_name} was compared with that of {options.before_name} on the flattened "
    f"top cell ``{options.top}``, layer by layer, by the XOR of each layer's merged shapes. In the table, "
    f"{options.before_name} is the stream before and {options.after_name} the stream after.",
    "",
    "A shape counts as only in one stream when it touches the XOR and the other stream holds no shape of "
    "the same geometry. Texts are matched by string and position and have no area, so a changed text "
    "shows in the counts alone.",
    "",
]
lines += table(f"GDS layers of {options.top}",
               ["Layer", "GDS", "Shapes before", "Shapes after", "Only before", "Only after", "XOR area (um²)",
                "Changed"], rows)
lines.append("")
if changed:
    lines.append(f"Changed layers: {listed(changed)}. The masks made from them must be made again.")
else:
    lines.append("No layer differs between the two streams, so no mask must be made again.")
lines.append("")
if unchanged:
    lines.append(f"Unchanged layers: {listed(unchanged)}.")
else:
    lines.append("No layer is unchanged.")
if unnamed:
    lines += ["", f"The layer table of the kit (``sg13g2.lyp``) has no name for layer {listed(unnamed)}, "
                  "which is listed as unnamed."]

folder = os.path.dirname(os.path.abspath(options.out))
os.makedirs(folder, exist_ok=True)
with open(f"{options.out}.new", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(f"{options.out}.new", options.out)

seconds = time.monotonic() - started
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
print(f"gds_masks: {len(changed)} of {len(rows)} layers changed ({', '.join(changed) or 'none'}), "
      f"{len(unnamed)} unnamed, {options.out} written in {seconds:.0f} s, peak memory {peak:.2f} GB")
