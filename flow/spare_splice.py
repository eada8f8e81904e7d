import os
import re
import sys

# The routed DEFs of the scratch session give the changed nets, with their new connections and
# wiring, a later step's DEF before an earlier one's. Every other line of release 1.2's DEF is
# kept as it is.
start_def, nets_file, out_def = sys.argv[1:4]
routed_defs = sys.argv[4:]
changed = open(nets_file).read().split()


def net_entries(path):
    entries = {}
    name = None
    in_nets = False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = re.match(r"    - (\S+)", line)
        if start:
            name = start.group(1)
            entries[name] = []
        entries[name].append(line)
    return entries


# A later step routes only the nets listed beside its DEF and holds the others, so only those
# are taken from it.
branches = [line.split() for line in open(os.path.join(os.path.dirname(nets_file), "branches.txt"))
            if line.strip()]
routed = {}
for routed_def in routed_defs:
    entries = net_entries(routed_def)
    listed = routed_def.removesuffix(".def") + ".nets"
    names = open(listed).read().split() if os.path.exists(listed) else \
        changed + [f"eco_branch_{index}" for index in range(len(branches))]
    for name in names:
        if name in entries:
            routed[name] = entries[name]
# A tap keeps its entry of release 1.2, gains its new load and adds the wiring of its branch.
start_entries = net_entries(start_def)
for index, (tap, driver, driver_pin, load, load_pin) in enumerate(branches):
    branch = routed.pop(f"eco_branch_{index}", None)
    if branch is None or tap not in start_entries:
        sys.exit(f"spare_splice: no branch eco_branch_{index} or no entry of {tap}")
    entry = list(start_entries[tap])
    use = next(index for index, line in enumerate(entry) if " + USE " in line)
    entry[use] = entry[use].replace(" + USE ", f" ( {load} {load_pin} ) + USE ", 1)
    entry[-1] = entry[-1].rstrip().removesuffix(";").rstrip() + "\n"
    first = next(index for index, line in enumerate(branch) if "+ ROUTED " in line)
    wiring = branch[first:]
    wiring[0] = wiring[0].replace("+ ROUTED ", "NEW ", 1)
    entry.extend(wiring)
    routed[tap] = entry

missing = [name for name in changed if name not in routed]
if missing:
    sys.exit(f"spare_splice: {' '.join(routed_defs)} lack the changed nets {' '.join(missing)}")

lines = open(start_def).readlines()
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
kept = []
replaced = set()
name = None
for line in lines[start + 1:end]:
    entry = re.match(r"    - (\S+)", line)
    if entry:
        name = entry.group(1)
        if name in changed:
            kept.extend(routed[name])
            replaced.add(name)
    if name not in changed:
        kept.append(line)
added = [name for name in changed if name not in replaced]
for name in added:
    kept.extend(routed[name])
count = sum(1 for line in kept if re.match(r"    - \S+", line))

with open(out_def, "w") as out:
    out.writelines(lines[:start])
    out.write(f"NETS {count} ;\n")
    out.writelines(kept)
    out.writelines(lines[end:])
print(f"spare_splice: {len(replaced)} nets replaced, {len(added)} added, {count} nets")
