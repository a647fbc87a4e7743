"""Antenna values on the signal pins of a block's abstract, from the block's database (run with openroad -python)."""

import argparse
import re
import sys

import odb

SUPPLY = ("POWER", "GROUND")
PIN = re.compile(r"(?ms)^  PIN (\S+)\n(.*?)^  END \1\n")


def stop(messages):
    for message in messages:
        print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def largest(entries):
    return max((area for area, layer in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        stop([f"{path} holds no design"])
    return db.getChip().getBlock()


# Areas behind each port
# A port's net ends at the first cells, so its gates, diodes and driver are all that the level above reaches through
# the pin. Each cell pin counts with the largest of its entries, as check_antennas reads it.
def port_areas(block):
    areas, faults = {}, []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        gate = diffusion = 0.0
        net = bterm.getNet()
        for iterm in net.getITerms() if net else []:
            mterm = iterm.getMTerm()
            master = mterm.getMaster()
            cell_pin = f"{iterm.getInst().getName()}/{mterm.getName()} ({master.getName()})"
            if mterm.getIoType() == "INPUT" and master.getType() != "CORE_ANTENNACELL":
                if gate_area(mterm) <= 0:
                    faults.append(f"port {name} reaches {cell_pin}, which has no ANTENNAGATEAREA")
                gate += gate_area(mterm)
            if mterm.getIoType() == "OUTPUT" and largest(mterm.getDiffArea()) <= 0:
                faults.append(f"port {name} is driven by {cell_pin}, which has no ANTENNADIFFAREA")
            diffusion += largest(mterm.getDiffArea())
        direction = bterm.getIoType()
        if direction == "OUTPUT" and diffusion <= 0:
            faults.append(f"output {name} has no driver")
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        areas[name] = (direction, gate, diffusion, layers.pop() if len(layers) == 1 else None)
    return areas, faults


def statement(keyword, value, layer):
    return f"    {keyword} {value:.4f}" + (f" LAYER {layer}" if layer else "") + " ;\n"


def is_supply(body):
    return re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M) is not None


# Values into the pins
# Inputs always carry their gate area, 0 where the port reaches no cell, so that a reader can tell an unread port
# from a pin without values. The statements go ahead of PORT, as in the kit's LEF.
def annotate(text, areas, lef):
    written, faults = set(), []

    def pin_with_values(match):
        name, body = match.group(1), match.group(2)
        if is_supply(body):
            return match.group(0)
        if name not in areas:
            faults.append(f"pin {name} of {lef} is no port of the database, so it gets no value")
            return match.group(0)
        direction, gate, diffusion, layer = areas[name]
        values = ""
        if direction != "OUTPUT" or gate > 0:
            values += statement("ANTENNAGATEAREA", gate, layer)
        if direction != "INPUT" or diffusion > 0:
            values += statement("ANTENNADIFFAREA", diffusion, layer)
        body = re.sub(r"(?m)^\s*ANTENNA(GATE|DIFF)AREA .*\n", "", body)
        body = re.sub(r"(?m)^(\s*PORT\n)", lambda port: values + port.group(1), body, count=1)
        written.add(name)
        return f"  PIN {name}\n{body}  END {name}\n"

    text = PIN.sub(pin_with_values, text)
    faults += [f"port {name} has no pin in {lef}" for name in sorted(set(areas) - written)]
    return text, faults


# Every signal pin as written
def unannotated(text, lef):
    faults = []
    for name, body in PIN.findall(text):
        if is_supply(body):
            continue
        output = re.search(r"^\s*DIRECTION OUTPUT ;", body, re.M)
        wanted = "ANTENNADIFFAREA" if output else "ANTENNAGATEAREA"
        if not re.search(rf"^\s*{wanted} ", body, re.M):
            faults.append(f"pin {name} of {lef} has no {wanted}")
    return faults


def span(values):
    values = [value for value in values if value > 0]
    return f"{min(values, default=0):.4f} to {max(values, default=0):.4f} um2"


def summary(block, areas, lef):
    inputs = [(gate, diffusion) for direction, gate, diffusion, _ in areas.values() if direction == "INPUT"]
    outputs = [diffusion for direction, _, diffusion, _ in areas.values() if direction == "OUTPUT"]
    protected = [diffusion for _, diffusion in inputs if diffusion > 0]
    print(f"antenna values of {block.getName()} written to {lef}")
    print(f"  {len(inputs)} inputs: gate area {span(gate for gate, _ in inputs)}, diodes on {len(protected)} "
          f"with {span(protected)}, {sum(1 for gate, _ in inputs if gate == 0)} reach no cell")
    print(f"  {len(outputs)} outputs: diffusion {span(outputs)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("lef", help="abstract of the same block, rewritten in place")
    options = parser.parse_args()

    block = read_block(options.database)
    with open(options.lef) as file:
        text = file.read()
    if not re.search(rf"^MACRO {re.escape(block.getName())}$", text, re.M):
        stop([f"{options.lef} holds no MACRO {block.getName()}"])

    areas, faults = port_areas(block)
    text, pin_faults = annotate(text, areas, options.lef)
    faults += pin_faults + unannotated(text, options.lef)
    if faults:
        stop(faults)
    with open(options.lef, "w") as file:
        file.write(text)
    summary(block, areas, options.lef)


main()
