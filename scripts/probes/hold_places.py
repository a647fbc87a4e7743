# Places of the delay and repair cells of a database against the pins that they join (a probe, run by hand)
#
#   openroad -no_init -no_splash -python -exit scripts/probes/hold_places.py DB [ROWS]
#
# For each cell named hold*, *macro_hold* or eco*, the Manhattan distances in um from its place to its farthest load
# pin and to its driver's pin or input port, and the detour: their sum less the distance from that driver to that
# load. Largest detour first. A cell on the straight way between its pins has none. Last, the delay cells in front of
# each group of output ports, counted back from the port through buffers and delay cells.
import sys

import odb

if len(sys.argv) < 2:
    sys.exit("usage: hold_places.py DB [ROWS]")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
rows_shown = int(sys.argv[2]) if len(sys.argv) > 2 else 20


def centre(box):
    return box.xCenter() / unit, box.yCenter() / unit


rows = []
for inst in block.getInsts():
    name = inst.getName()
    if not (name.startswith("hold") or "macro_hold" in name or name.startswith("eco")):
        continue
    if inst.getMaster().isBlock():
        continue
    x, y = (value / unit for value in inst.getLocation())
    outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
    if not outputs or not inputs:
        continue
    loads = [term for term in outputs[0].getNet().getITerms() if term.isInputSignal()]
    ends = [centre(term.getBBox()) for term in loads]
    starts = [centre(term.getBBox()) for term in inputs[0].getNet().getITerms() if term.isOutputSignal()]
    starts += [centre(port.getBBox()) for port in inputs[0].getNet().getBTerms()]
    if not ends or not starts:
        continue
    to_load = max(abs(px - x) + abs(py - y) for px, py in ends)
    to_driver = max(abs(px - x) + abs(py - y) for px, py in starts)
    direct = max(abs(ex - sx) + abs(ey - sy) for ex, ey in ends for sx, sy in starts)
    load = f"{loads[0].getInst().getName()}/{loads[0].getMTerm().getName()}"
    rows.append((to_load + to_driver - direct, to_load, to_driver, name, inst.getMaster().getName(), load))
if not rows:
    sys.exit(f"no delay or repair cell in {sys.argv[1]}")
rows.sort(reverse=True)
print(f"cells {len(rows)}")
for row in rows[:rows_shown]:
    print("detour %5.0f um: load %5.0f, driver %5.0f  %s %s -> %s" % row)
for limit in (100, 500, 1000):
    print(f"detour over {limit} um: {sum(1 for row in rows if row[0] > limit)}")

# Delay cells in front of the output ports
groups = {}
for port in block.getBTerms():
    if port.getIoType() != "OUTPUT":
        continue
    group = port.getName().split("[")[0]
    groups.setdefault(group, 0)
    net = port.getNet()
    while net is not None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if master.isBlock() or not master.getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            break
        if master.getName().startswith("sg13g2_dlygate"):
            groups[group] += 1
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
print("delay cells in front of outputs: " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items()) if count))
