import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
eco_dir = f"{flow_dir}/eco"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_lef = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
netlist_def = f"{eco_dir}/netlist.def"

tech = Tech()
for lef in (f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", sram_lef):
    tech.readLef(lef)
design = Design(tech)
design.readDef(netlist_def)
block = design.getBlock()
layers = {layer.getName(): layer for layer in tech.getDB().getTech().getLayers()}
changed = set(open(f"{eco_dir}/nets.txt").read().split())

# patches
# The wire path iterator leaves out the RECT patches of a net, so they are read from the DEF.
def read_patches(path):
    patches = {}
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
        start = re.match(r"\s+- (\S+)", line)
        if start:
            name = start.group(1)
            continue
        patch = re.search(r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
        if patch:
            layer, x, y, dx1, dy1, dx2, dy2 = patch.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append(
                (layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    return patches


# held nets
# A held net becomes special, with its shapes as special wires, so that the router treats it as
# fixed metal. The global router takes no capacity for the special wiring of signal nets, so the
# held nets are of supply use for the global route and of their own use for the detailed route.
held_nets = []


def hold(net, patches):
    wire = net.getWire()
    rectangles = []
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                vias.append((via, *shape.getViaXY()))
            else:
                rectangles.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        rectangles.append((layers[layer], x1, y1, x2, y2))
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held_nets.append((net, net.getSigType()))
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in rectangles:
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
    for via, x, y in vias:
        odb.dbSBox_create(special, via, x, y, "NONE")
    return len(rectangles) + len(vias)


# branches
# A tap keeps its wiring and is held too. Its new load is reached from its driver by a net of
# its own in this session, whose wiring the splice adds to the tap's (flow/spare_splice.py).
branches = [line.split() for line in open(f"{eco_dir}/branches.txt").read().splitlines() if line.strip()]
taps = {branch[0] for branch in branches}

patches = read_patches(netlist_def)
held = 0
shapes = 0
for net in list(block.getNets()):
    if (net.getName() in changed and net.getName() not in taps) or net.isSpecial() or net.getWire() is None:
        continue
    shapes += hold(net, patches)
    held += 1
print(f"spare_route: {held} nets held with {shapes} shapes, {len(patches)} nets with patches")

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"spare_route: changed nets missing from the DEF: {' '.join(missing)}")

routed_nets = changed - taps
for index, (tap, driver, driver_pin, load, load_pin) in enumerate(branches):
    branch = odb.dbNet_create(block, f"eco_branch_{index}")
    for inst, pin in ((driver, driver_pin), (load, load_pin)):
        iterm = block.findInst(inst).findITerm(pin)
        if iterm.getNet() is None or iterm.getNet().getName() != tap:
            sys.exit(f"spare_route: {inst}/{pin} is not on {tap}")
        iterm.disconnect()
        iterm.connect(branch)
    routed_nets.add(branch.getName())


def route(nets, top_layer, step):
    report = f"{flow_dir}/reports/eco_route_drc_{step}.rpt"
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"set_routing_layers -signal Metal2-{top_layer}")
    for net, use in held_nets:
        net.setSigType("POWER")
    design.evalTclString(f"global_route -verbose -congestion_report_file {flow_dir}/reports/eco_congestion_{step}.rpt")
    for net, use in held_nets:
        net.setSigType(use)
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1")

    # The Tcl commands report errors without raising them here, so the result is read back.
    unrouted = [name for name in sorted(nets)
                if len(block.findNet(name).getITerms()) > 1 and block.findNet(name).getWire() is None]
    if unrouted or not os.path.exists(report):
        sys.exit(f"spare_route: step {step} left nets without wire or wrote no marker report: {' '.join(unrouted)}")

    # Markers here are reported, not judged. In trial e4b four of the five markers lay against
    # held nets and were not found by the same checker once every net was regular again, so the
    # spliced layout is checked instead (flow/spare_final.tcl).
    markers = sum(1 for line in open(report) if line.startswith("violation type"))
    routed = f"{eco_dir}/routed_{step}.def"
    design.evalTclString(f"write_def {routed}")
    antenna_report = f"{flow_dir}/reports/eco_antennas_{step}.rpt"
    design.evalTclString(f"check_antennas -report_file {antenna_report}")
    breaking = set()
    name = None
    for line in open(antenna_report):
        entry = re.match(r"Net: (\S+)", line)
        if entry:
            name = entry.group(1)
        if "VIOLATED" in line and name in nets:
            breaking.add(name)
    print(f"spare_route: step {step} on Metal2 to {top_layer}, {len(nets)} nets, {markers} markers, "
          f"antenna rule broken on {' '.join(sorted(breaking)) or 'no net'}")
    return routed, breaking


# keep-out
# In r29 the fix's wires ran on the next track beside release 1.2's nets of its worst setup path
# (_015081_, _015083_), the capture clock branch of its worst hold path
# (clknet_7_81_0_fw_clk_regs), the clk_bus input net and tck with its tree ahead of the
# registers, and cost 6.5 ps of setup, 0.6 ps of hold and 16 ps of clk_bus arrival by coupling
# (run record r29, Timing and trials e9 to e11). In this session alone, those nets' shapes on
# Metal2 to Metal4 get an obstruction two tracks wider on each side, cut into pieces of 2 um, and
# a piece within 3 um of a pin of a changed net is left out so that the pin keeps its access.
# The obstructions are not spliced.
keepout_nets = ["_015081_", "_015083_", "clknet_7_81_0_fw_clk_regs", "clk_bus", "tck",
                "delaynet_0_tck", "delaynet_19_tck", "delaynet_21_tck", "clknet_0_tck_regs_split_0_net"]
keepout_margin = 960
keepout_piece = 2000
keepout_near = 3000
pin_boxes = []
for name in changed:
    for iterm in block.findNet(name).getITerms():
        box = iterm.getBBox()
        pin_boxes.append((box.xMin() - keepout_near, box.yMin() - keepout_near,
                          box.xMax() + keepout_near, box.yMax() + keepout_near))
pieces_kept = 0
pieces_left = 0
for name in keepout_nets:
    net = block.findNet(name)
    if net is None or not net.isSpecial():
        sys.exit(f"spare_route: keep-out net {name} is not among the held nets")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in ("Metal2", "Metal3", "Metal4"):
                continue
            x1, y1 = box.xMin() - keepout_margin, box.yMin() - keepout_margin
            x2, y2 = box.xMax() + keepout_margin, box.yMax() + keepout_margin
            if x2 - x1 >= y2 - y1:
                pieces = [(x, y1, min(x + keepout_piece, x2), y2) for x in range(x1, x2, keepout_piece)]
            else:
                pieces = [(x1, y, x2, min(y + keepout_piece, y2)) for y in range(y1, y2, keepout_piece)]
            for px1, py1, px2, py2 in pieces:
                if any(px1 < b[2] and b[0] < px2 and py1 < b[3] and b[1] < py2 for b in pin_boxes):
                    pieces_left += 1
                    continue
                odb.dbObstruction_create(block, box.getTechLayer(), px1, py1, px2, py2)
                pieces_kept += 1
print(f"spare_route: keep-out of {keepout_margin} dbu around {len(keepout_nets)} nets, "
      f"{pieces_kept} pieces, {pieces_left} near pins left out")


# route
# The changed nets stay below Metal5, so that Metal5, TopMetal1 and the vias to them are
# release 1.2's. Diodes would be new cells, and the global router's jumpers for a Metal3 wire go
# to Metal5, so a net that breaks the antenna rule is routed again on Metal2 and Metal3 alone,
# where every piece of its wire reaches the driver before Metal4 is made. On those two layers
# alone the global route of all changed nets overflowed in trial e4d.
threads = os.environ.get("THREADS", "4")
design.evalTclString(f"set_thread_count {threads}")
routed, breaking = route(routed_nets, "Metal4", 1)
if breaking:
    routed_patches = read_patches(routed)
    for name in sorted(routed_nets - breaking):
        net = block.findNet(name)
        if net.getWire() is not None:
            hold(net, routed_patches)
    for name in sorted(breaking):
        net = block.findNet(name)
        odb.dbWire_destroy(net.getWire())
        net.clearGuides()
    with open(f"{eco_dir}/routed_2.nets", "w") as listed:
        listed.write("\n".join(sorted(breaking)) + "\n")
    routed, breaking = route(breaking, "Metal3", 2)
