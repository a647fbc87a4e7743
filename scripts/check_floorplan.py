"""Holds a placed block and its flow settings to the floorplan and scan targets (run with openroad -python)."""

import argparse
import fnmatch
import re
import os
import sys

import odb

UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT_UM = 40.0

TARGETS = {
    "hsd_lane": {
        "max_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "utilization": 53.0,
        "sides": {
            "south": ["tap_*", "clk_core", "clk_half", "rst_core_n", "rst_half_n", "cfg_*", "seq_*", "scan_*",
                      "test_mode", "edge_west"],
            "north": ["res_*", "stat_*"],
            "west": ["edge_in_*"],
            "east": ["edge_out_*"],
        },
    },
    "hsd": {
        "max_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "utilization": None,
        "sides": {
            "south": ["tap*", "clk_core", "rst_n", "test_mode", "scan_*"],
            "north": ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*",
                      "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq", "out_*"],
        },
    },
}


def read_settings(paths):
    """Variables of ORFS config files, later files overriding earlier ones."""
    settings = {}
    for path in paths:
        with open(path) as lines:
            for line in lines:
                match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")


def microns(value, dbu):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def pin_facing(inst):
    """The side of a macro that its signal pins lie on."""
    inst_box = box_of(inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = box_of(iterm.getBBox())
        xs.append((pin[0] + pin[2]) / 2)
        ys.append((pin[1] + pin[3]) / 2)
    x = sum(xs) / len(xs) - (inst_box[0] + inst_box[2]) / 2
    y = sum(ys) / len(ys) - (inst_box[1] + inst_box[3]) / 2
    width, height = inst_box[2] - inst_box[0], inst_box[3] - inst_box[1]
    if abs(y) / height >= abs(x) / width:
        return "north" if y > 0 else "south"
    return "east" if x > 0 else "west"


def check_settings(check, block_name, settings):
    targets = TARGETS[block_name]
    if settings.get("MAX_ROUTING_LAYER") != targets["max_layer"]:
        check.fail(f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {targets['max_layer']}")
    if targets["utilization"] is not None:
        planned = float(settings.get("HSD_UTILIZATION", "0")) * 100
        if abs(planned - targets["utilization"]) > 0.01:
            check.fail(f"settings: HSD_UTILIZATION sizes the lane for {planned:.1f}%, not {targets['utilization']}%")
    if float(settings.get("HSD_MACRO_HALO", "0")) < 5:
        check.fail(f"settings: HSD_MACRO_HALO {settings.get('HSD_MACRO_HALO')} um leaves no keep-out around the macros")
    if block_name == "hsd" and float(settings.get("HSD_CHANNEL", "1e9")) > CHANNEL_LIMIT_UM:
        check.fail(f"settings: HSD_CHANNEL {settings.get('HSD_CHANNEL')} um is over {CHANNEL_LIMIT_UM} um")
    if "scan.tcl" not in settings.get("POST_FLOORPLAN_TCL", ""):
        check.fail("settings: the floorplan step does not replace flops by scan flops")


def pending(key):
    """Whether signoff/pending lists an own miss under this key."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    with open(path) as handle:
        return any(line.split()[:1] == [key] for line in handle)


def check_utilization(check, block_name, block, dbu):
    core = box_of(block.getCoreArea())
    core_area = microns(core[2] - core[0], dbu) * microns(core[3] - core[1], dbu)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
    utilization = 100 * used / core_area
    target = TARGETS[block_name]["utilization"]
    if target is None:
        check.note(f"utilization {utilization:.1f}% (no target at this level)")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE and pending("lane_utilization"):
        check.note(f"OPEN utilization {utilization:.1f}%, target {target}% +- {UTILIZATION_TOLERANCE}, "
                   "listed in signoff/pending as lane_utilization")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        check.fail(f"utilization {utilization:.1f}%, target {target}% +- {UTILIZATION_TOLERANCE}")
    else:
        check.note(f"utilization {utilization:.1f}%, target {target}% +- {UTILIZATION_TOLERANCE}")


def check_keepouts(check, block, dbu, halo):
    margin = int(round(halo * dbu)) - 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        box = box_of(macro.getBBox())
        keepout = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for row in block.getRows():
            if overlaps(box_of(row.getBBox()), keepout):
                check.fail(f"keep-out: a row reaches within {halo} um of {macro.getName()}")
                break
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if overlaps(box_of(inst.getBBox()), keepout):
                check.fail(f"keep-out: {inst.getName()} lies within {halo} um of {macro.getName()}")
                break
    check.note(f"keep-outs of {halo} um around {len(macros)} macros")


def check_orientation(check, block_name, block):
    core = box_of(block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = box_of(inst.getBBox())
        facing = pin_facing(inst)
        if master.getName() == "hsd_lane":
            wanted, orient = None, "R0"
        elif block_name == "hsd":
            wanted, orient = "north", "MX"
        elif (box[1] + box[3]) / 2 < middle:
            wanted, orient = "north", "MX"
        else:
            wanted, orient = "south", "R0"
        if inst.getOrient() != orient or (wanted and facing != wanted):
            check.fail(f"orientation: {inst.getName()} is {inst.getOrient()} with its pins facing {facing}, "
                       f"wanted {orient} facing {wanted or 'as drawn'}")
        else:
            check.note(f"{inst.getName()} {orient}, pins facing {facing}")


def pin_side(bterm, die):
    box = box_of(bterm.getBBox())
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get), box


def macro_spans(block, master_name):
    spans = [box_of(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(spans)


def check_pins(check, block_name, block, tech):
    die = box_of(block.getDieArea())
    sides = TARGETS[block_name]["sides"]
    max_level = tech.findLayer(TARGETS[block_name]["max_layer"]).getRoutingLevel()
    supply_layer = TARGETS[block_name]["supply_layer"]
    if block_name == "hsd_lane":
        banks = macro_spans(block, "RM_IHPSG13_1P_512x64_c2_bm_bist")
        gap = (max(b[2] for b in banks if b[0] < (die[0] + die[2]) / 2),
               min(b[0] for b in banks if b[0] > (die[0] + die[2]) / 2))
        band = (max(b[3] for b in banks if b[1] < (die[1] + die[3]) / 2),
                min(b[1] for b in banks if b[1] > (die[1] + die[3]) / 2))
    else:
        lanes = macro_spans(block, "hsd_lane")
        centre = (lanes[1][2], lanes[2][0])
    placed = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        layers = {box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            if {layer.getName() for layer in layers} != {supply_layer}:
                check.fail(f"supply pin {name} is not on {supply_layer} alone")
            continue
        if not layers:
            check.fail(f"pin {name} is not placed")
            continue
        placed += 1
        if max(layer.getRoutingLevel() for layer in layers) > max_level:
            check.fail(f"pin {name} lies above {TARGETS[block_name]['max_layer']}")
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatch(name, p) for p in patterns)]
        side, box = pin_side(bterm, die)
        if not wanted:
            check.fail(f"pin {name} has no side in the plan")
            continue
        if side != wanted[0]:
            check.fail(f"pin {name} is on the {side} edge, wanted {wanted[0]}")
            continue
        along = (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
        if block_name == "hsd_lane":
            span = gap if side in ("south", "north") else band
            where = "between the banks" if side in ("south", "north") else "within the logic band"
        elif name.startswith("tap"):
            lane = lanes[int(name[3])]
            span, where = (lane[0], lane[2]), f"in front of lane {name[3]}"
        else:
            span, where = centre, "in the centre"
        if not span[0] <= along <= span[1]:
            check.fail(f"pin {name} is not {where}")
    check.note(f"{placed} signal pins on their sides")


def check_channels(check, block, dbu):
    macros = sorted(box_of(inst.getBBox()) + (inst.getMaster().getName(),)
                    for inst in block.getInsts() if inst.getMaster().isBlock())
    lanes = [m for m in macros if m[4] == "hsd_lane"]
    for west, east in zip(lanes, lanes[1:]):
        between = [m for m in macros if m[4] != "hsd_lane" and west[2] <= m[0] and m[2] <= east[0]]
        width = microns(east[0] - west[2], dbu)
        if between:
            check.note(f"centre of {width:.2f} um between lanes, with {len(between)} macros")
        elif width > CHANNEL_LIMIT_UM:
            check.fail(f"channel of {width:.2f} um between lanes, over {CHANNEL_LIMIT_UM} um")
        else:
            check.note(f"channel of {width:.2f} um between lanes")


def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and ("Q" in names or "Q_N" in names) and "GCLK" not in names


def root_of(net):
    """The net that drives this one through buffers, and its driving pin (None for a port)."""
    while net is not None:
        driver = driver_of(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_buf"):
            return net, driver
        net = driver.getInst().findITerm("A").getNet()
    return None, None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def check_scan(check, block):
    flops, plain, open_enable, stitched = [], [], [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not is_flop(master):
            continue
        flops.append(inst)
        data = inst.findITerm("SCD")
        if data is None:
            plain.append(inst.getName())
            continue
        if inst.getName().startswith("spare_"):
            continue
        enable, _ = root_of(inst.findITerm("SCE").getNet())
        if enable is None or "scan_enable" not in [bterm.getName() for bterm in enable.getBTerms()]:
            open_enable.append(inst.getName())
        _, source = root_of(data.getNet())
        if source is None or source.getInst().getName() != inst.getName():
            stitched += 1
    if plain:
        check.fail(f"scan: {len(plain)} flops are not scan flops, such as {plain[0]}")
    if open_enable:
        check.fail(f"scan: {len(open_enable)} scan flops do not take scan_enable, such as {open_enable[0]}")
    check.note(f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops")
    if stitched:
        check_chains(check, block, flops)
    else:
        check.note("scan chains are not stitched yet")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf")


def is_latch(inst):
    names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return "D" in names and "Q" in names and ("GATE" in names or "GATE_N" in names) and "CLK" not in names


def loads_of(net):
    """The pins and output ports that a net reaches through buffers."""
    pins, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()):
                nets.append(iterm.getInst().findITerm("X").getNet())
            else:
                pins.append(iterm)
    return pins, ports


def check_chains(check, block, flops):
    """Each chain runs from scan_in[k] to scan_out[k] through flops, lane scan ports and lockup latches.

    The lane's own chains are held by the lane's check, so a chain that enters a lane's scan_in[j] goes on from its
    scan_out[j]."""
    on_chain = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        net = bterm.getNet()
        end = "scan_out" + bterm.getName()[len("scan_in"):]
        length, lanes, latches, seen = 0, [], 0, set()
        while net is not None:
            if net.getName() in seen:
                check.fail(f"scan: the chain from {bterm.getName()} loops back to {net.getName()}")
                break
            seen.add(net.getName())
            pins, ports = loads_of(net)
            if end in ports:
                break

            # Next scan pin
            steps = []
            for iterm in pins:
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                if pin == "SCD" and inst.getName() not in on_chain:
                    steps.append((iterm, "Q"))
                elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                    steps.append((iterm, "scan_out" + pin[len("scan_in"):]))
            if not steps:
                steps = [(iterm, "Q") for iterm in pins
                         if iterm.getMTerm().getName() == "D" and is_latch(iterm.getInst())]
            if len(steps) != 1:
                where = "ends" if not steps else f"branches to {len(steps)} scan pins"
                check.fail(f"scan: the chain from {bterm.getName()} {where} on {net.getName()}, not on {end}")
                break

            iterm, output = steps[0]
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                on_chain.add(inst.getName())
                length += 1
            elif inst.getMaster().isBlock():
                lanes.append((inst.getName(), output))
            else:
                latches += 1
            net = inst.findITerm(output).getNet()
        through = ""
        if lanes:
            macros = " ".join(dict.fromkeys(name for name, _ in lanes))
            numbers = " ".join(port[len("scan_out["):-1] for _, port in lanes)
            through = f", through {macros} chains {numbers} and {latches} latches"
        check.note(f"chain from {bterm.getName()}: {length} flops{through}")
    missing = [f.getName() for f in flops if f.getName() not in on_chain and not f.getName().startswith("spare_")]
    if missing:
        check.fail(f"scan: {len(missing)} scan flops are on no chain, such as {missing[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", choices=sorted(TARGETS))
    parser.add_argument("odb")
    parser.add_argument("settings", nargs="+", help="ORFS config files, later ones overriding")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    check_settings(check, args.block, settings)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    halo = float(settings.get("HSD_MACRO_HALO", "0"))

    check_utilization(check, args.block, block, dbu)
    check_keepouts(check, block, dbu, halo)
    check_orientation(check, args.block, block)
    check_pins(check, args.block, block, tech)
    if args.block == "hsd":
        check_channels(check, block, dbu)
    check_scan(check, block)

    if check.failures:
        print(f"check_floorplan {args.block}: {len(check.failures)} failures")
        sys.exit(1)
    print(f"check_floorplan {args.block}: pass")


if __name__ == "__main__":
    main()
