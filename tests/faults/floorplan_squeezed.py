# deliberate test bug: the lane's core is cut to 80% of its height, and lane 1 stands 20 um west of its place
import sys

import odb

lane_in, top_in, lane_out, top_out = sys.argv[1:5]

lane_db = odb.dbDatabase.create()
odb.read_db(lane_db, lane_in)
lane = lane_db.getChip().getBlock()
core = lane.getCoreArea()
lane.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() * 8 // 10))
odb.write_db(lane_db, lane_out)

top_db = odb.dbDatabase.create()
odb.read_db(top_db, top_in)
top = top_db.getChip().getBlock()
moved = top.findInst("u_lane1")
x, y = moved.getLocation()
moved.setPlacementStatus("PLACED")
moved.setLocation(x - 20 * top.getDbUnitsPerMicron(), y)
odb.write_db(top_db, top_out)
