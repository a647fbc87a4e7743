"""Lane utilization and the channels of the top (run with openroad -python).

The specification's lane utilization of 53% sizes the lane: it is read as a ceiling on the placed lane, before the
clock tree, hold repair, diodes and routing add their cells, with 50% as a floor below which the lane is larger than
its logic needs. The final lane's figure is printed beside it. Utilization is the area of the standard cells and the
four banks over the lane's core area. Fillers and decaps (class CORE SPACER) are left out, since they only fill what is
free.
"""

import argparse
import os
import sys

import odb

UTILIZATION_RANGE = (50.0, 53.0)
CHANNEL_LIMIT_UM = 40.0
LANE_MASTER = "hsd_lane"


def stop(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def read_block(path, name):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock().getName() != name:
        stop(f"{path} does not hold {name}")
    return chip.getBlock()


def lane_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        if not inst.isPlaced():
            stop(f"{inst.getName()} is not placed")
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = 100 * (cells + macros) / core_area
    print(f"lane utilization {utilization:.1f}%: standard cells {cells:,.0f} um2 and banks {macros:,.0f} um2 "
          f"in a core of {core_area:,.0f} um2")
    return utilization


def channels(block):
    """Widths between neighbouring lanes, and between the lanes next to the centre and its nearest macro."""
    dbu = block.getDbUnitsPerMicron()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getBBox().xMin())
    lanes = [inst for inst in macros if inst.getMaster().getName() == LANE_MASTER]
    if len(lanes) != 4:
        stop(f"the top holds {len(lanes)} lanes, not 4")
    west_edge, east_edge = lanes[1].getBBox().xMax(), lanes[2].getBBox().xMin()
    centre = [inst for inst in macros if west_edge <= inst.getBBox().xMin() and inst.getBBox().xMax() <= east_edge]
    if not centre:
        stop(f"no centre macro lies between {lanes[1].getName()} and {lanes[2].getName()}")

    # West to east
    widths = []
    for west, east in ((lanes[0], lanes[1]), (lanes[1], centre[0]), (centre[-1], lanes[2]), (lanes[2], lanes[3])):
        where = f"{west.getName()} to {east.getName()}"
        width = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        print(f"channel {where}: {width:.2f} um")
        widths.append((width, where))
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lane_odb", help="the placed lane")
    parser.add_argument("top_odb")
    parser.add_argument("--final", help="the final lane, whose utilization is reported only")
    args = parser.parse_args()

    failures = []
    utilization = lane_utilization(read_block(args.lane_odb, "hsd_lane"))
    if args.final:
        print("final lane:", end=" ")
        lane_utilization(read_block(args.final, "hsd_lane"))
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        failures.append(f"lane utilization {utilization:.1f}% outside {low:.0f}% to {high:.1f}%")

    widths = channels(read_block(args.top_odb, "hsd"))
    for width, where in widths:
        if width < 0:
            failures.append(f"{where} overlap by {-width:.2f} um")
        elif width > CHANNEL_LIMIT_UM:
            failures.append(f"channel {where} {width:.2f} um over {CHANNEL_LIMIT_UM:.0f} um")

    figures = f"lane {utilization:.1f}%, channels " + " ".join(f"{width:.2f}" for width, _ in widths) + " um"
    if failures:
        stop(f"{'; '.join(failures)} ({figures})")
    print(f"UTILIZATION PASS: {figures}")


if __name__ == "__main__":
    main()
