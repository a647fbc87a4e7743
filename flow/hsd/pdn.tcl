# Top power grid: own grid in the centre and bands, TopMetal2 straps over everything joined to the lanes' TopMetal1 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Centre and bands
# TopMetal2 carries chip power across the whole strip and is the block's supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# TopMetal1 straps in VDD and VSS pairs
# Rows in the channels between lanes, and beside the calibration macros, are short segments between the macros' halos
# (10 um in the channels). Each must hold a whole pair, or its rails are cut off, so the pitch and offset are chosen
# so that a pair falls inside every short segment with the most room.
set strap_width 2.20
set strap_spacing 1.80
set clearance 0.30
set pair [expr { 2 * $strap_width + $strap_spacing }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set windows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr { [$box xMin] / double($dbu) - $core_left }]
  set x1 [expr { [$box xMax] / double($dbu) - $core_left }]
  if { $x1 - $x0 < 100.0 } {
    set window [list [format %.3f [expr { $x0 + $clearance }]] [format %.3f [expr { $x1 - $clearance - $pair }]]]
    if { [lsearch -exact $windows $window] < 0 } {
      lappend windows $window
    }
  }
}

# Whether a pair starting at offset + k * pitch falls inside every window; returns the smallest room left, or -1
proc pair_room { windows pitch offset } {
  set room 1e9
  foreach window $windows {
    lassign $window low high
    set k [expr { ceil(($low - $offset) / $pitch) }]
    set start [expr { $offset + $k * $pitch }]
    if { $start > $high } {
      return -1
    }
    set room [expr { min($room, min($start - $low, $high - $start)) }]
  }
  return $room
}

# Every pitch from 22 to 28 um is tried, and the one that leaves the most room wins.
set best {}
set best_room -1
for { set step 0 } { $step <= 600 } { incr step } {
  set pitch [format %.2f [expr { 22.00 + $step * 0.01 }]]
  set candidates {}
  foreach window $windows {
    foreach edge $window {
      set offset [expr { fmod($edge, $pitch) }]
      if { [pair_room $windows $pitch $offset] >= 0 } {
        lappend candidates $offset
      }
    }
  }
  if { $candidates eq {} } {
    continue
  }
  # Midway in the feasible offsets, if the range is one piece
  set middle [expr { ([tcl::mathfunc::min {*}$candidates] + [tcl::mathfunc::max {*}$candidates]) / 2.0 }]
  foreach offset [list $middle {*}$candidates] {
    set offset [expr { round($offset * 100) / 100.0 }]
    set room [pair_room $windows $pitch $offset]
    if { $room > $best_room + 1e-6 } {
      set best [list $pitch $offset]
      set best_room $room
    }
  }
}
if { $best eq {} } {
  utl::error FLW 907 "no TopMetal1 pitch puts a strap pair in each of [llength $windows] short row segments"
}
lassign $best strap_pitch strap_offset
utl::info FLW 908 [format "TopMetal1 pairs: pitch %.2f um, offset %.2f um, %d short row segments, %.2f um of room at least" \
  $strap_pitch $strap_offset [llength $windows] [pair_room $windows $strap_pitch $strap_offset]]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
define_pdn_grid -name lanes -macro -cells hsd_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Calibration macros
# As in the lanes, Metal5 stripes cross the macros' Metal4 supply pins and join the TopMetal1 straps above.
define_pdn_grid -name calibration -macro -cells RM_IHPSG13_1P_1024x32_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid calibration -layer Metal5 -width 2.00 -pitch 24.00 -offset 8.00
add_pdn_connect -grid calibration -layers {Metal4 Metal5}
add_pdn_connect -grid calibration -layers {Metal5 TopMetal1}
