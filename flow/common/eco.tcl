# ECO on the routed database: the last electrical, hold and setup misses, with extracted parasitics
# The stage reads the routed and filled 5_3_fillcell.odb and writes 5_route.odb. With nothing to mend, it writes the
# routed database unchanged. The misses are measured as sign-off measures them: the nominal extraction scaled by 1.12
# at the slow corner and by 0.88 at the fast one, written as SPEF and read back for each corner, since STA does not
# use what extract_parasitics leaves in the database.
#
# HSD_ECO_REPAIR selects the repair:
#   0         none: the routed database goes on as a copy of the file
#   targeted  delay cells in front of each macro input and each listed output port whose hold slack is under
#             HSD_ECO_HOLD_MARGIN, and a buffer beside each macro output whose net is loaded over 80% of its limit
#   full      repair_design and repair_timing over the whole block, on placement estimates (the default)
# Every repair but none is followed by a new route of the whole block.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::env(FLOW_DIR)/common/eco_lib.tcl

eco_parasitics 5_4_eco_before
lassign [eco_summary "before ECO"] setup_slack hold_slack electrical

set hold_margin $::env(HSD_ECO_HOLD_MARGIN)
set setup_margin $::env(HSD_ECO_SETUP_MARGIN)
set repair [expr { [info exists ::env(HSD_ECO_REPAIR)] ? $::env(HSD_ECO_REPAIR) : "full" }]

# The routed database goes on as a copy of the file: extract_parasitics drops the router's patches, so a database
# written after it breaks the minimum-area rules.
if { $repair == "0" } {
  utl::warn FLW 933 "ECO repair is off for this block: the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every net loses its wires
proc strip_wires {} {
  set stripped 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  utl::info FLW 932 "ECO: $stripped nets lose their wires"
}

# Pins to mend in the targeted repair
proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc bterm_centre { bterm } {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc macro_pins { direction } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL" } {
        continue
      }
      if { [[$iterm getMTerm] getIoType] == $direction } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_hold_slack { name } {
  return [get_property [get_pins $name] slack_min]
}

proc pin_setup_slack { name } {
  return [get_property [get_pins $name] slack_max]
}

proc port_hold_slack { name } {
  return [get_property [get_ports $name] slack_min]
}

# A port list measured in another mode (see eco_measure.tcl), one name and slack a line
proc listed_ports {} {
  set ports {}
  if { ![env_var_exists_and_non_empty HSD_ECO_PORTS] } {
    return $ports
  }
  set file [open $::env(HSD_ECO_PORTS)]
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [llength $line] != 2 || ![string is double [lindex $line 1]] } {
      close $file
      utl::error FLW 937 "unparsed line in $::env(HSD_ECO_PORTS): $line"
    }
    lappend ports $line
  }
  close $file
  return $ports
}

# Delay cells in front of listed output ports, as measured in their own mode: as many as the measured deficit needs,
# at 0.1 ns a cell at the fast corner.
proc mend_ports { port_targets hold_margin } {
  set block [ord::get_db_block]
  set index 0
  foreach entry $port_targets {
    lassign $entry port slack
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      utl::error FLW 938 "listed port $port not found"
    }
    lassign [bterm_centre $bterm] x y
    set cells [expr { max(1, int(ceil(($hold_margin - $slack) / 0.1))) }]
    for { set count 0 } { $count < $cells } { incr count } {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list [get_ports $port]] -location [list $x $y] \
        -buffer_name eco_port_${index}_$count -net_name eco_port_${index}_${count}_net
    }
    utl::info FLW 939 [format "ECO: %d delay cells in front of %s (hold %.3f ns in its mode)" $cells $port $slack]
    incr index
  }
}

# The cells that were there before the repair stay locked while the new and resized ones are legalized.
proc legalize_new { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" \
      && [dict get $before [$inst getName]] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Delay cells in series in front of each macro input whose hold slack is under the margin, one at a time while it is;
# none where setup would be left with less than 1 ns. The first cell drives the pin, and each further one goes in front
# of the one before, so that the pin always sees the smallest cell's output slew (a larger delay cell at the pin left
# 0.65 ns of slew against the banks' 0.6 ns). Returns the number of cells.
proc mend_macro_inputs { margin prefix } {
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set added 0
  set index 0
  foreach iterm [macro_pins INPUT] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [pin_hold_slack $name] >= $margin * 1e-9 } {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set target $iterm
    set count 0
    while { [pin_hold_slack $name] < $margin * 1e-9 && $count < [llength $delay_cells] \
      && [pin_setup_slack $name] > 1.0e-9 } {
      set cell_name ${prefix}_${index}_$count
      set load [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
      if { [llength $load] != 1 } {
        utl::error FLW 943 "ECO: pin [[$target getInst] getName]/[[$target getMTerm] getName] not found"
      }
      insert_buffer -buffer_cell [lindex $delay_cells $count] -load_pins [list $load] \
        -location [list $x $y] -buffer_name $cell_name -net_name ${cell_name}_net
      # The new cell now drives the pin or cell input that it went in front of (the tool may add a number to its name).
      set driver [[[$target getNet] getFirstOutput] getInst]
      if { [[$driver getMaster] getName] != [lindex $delay_cells $count] } {
        utl::error FLW 944 "ECO: [$driver getName] in front of [$target getName] is not the new delay cell"
      }
      set target [$driver findITerm A]
      incr count
      incr added
    }
    if { [pin_hold_slack $name] < $margin * 1e-9 } {
      utl::warn FLW 934 [format "%s: hold slack %.3f ns after %d delay cells" $name \
        [expr { [pin_hold_slack $name] * 1e9 }] $count]
    }
    incr index
  }
  return $added
}

set port_targets [listed_ports]
if { $repair == "targeted" } {
  set hold_pins {}
  foreach iterm [macro_pins INPUT] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [pin_hold_slack $name] < $hold_margin * 1e-9 } {
      lappend hold_pins [list $iterm $name]
    }
  }
  if { $hold_slack >= $hold_margin * 1e-9 && $electrical == 0 && [llength $hold_pins] == 0 \
    && [llength $port_targets] == 0 } {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    exit
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers

  set added [mend_macro_inputs $hold_margin eco_hold]
  utl::info FLW 935 "ECO: $added delay cells in front of [llength $hold_pins] macro inputs"
  mend_ports $port_targets $hold_margin

  # A buffer beside each macro output loaded over 80% of its limit, which takes the long wire
  set index 0
  set scene [sta::find_scene slow]
  foreach iterm [macro_pins OUTPUT] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [get_nets -of_objects [get_pins $name]]
    set load [$net capacitance $scene max]
    # 64 fF is the banks' output limit in their Liberty
    if { $load > 0.8 * 0.064e-12 } {
      lassign [iterm_centre $iterm] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name eco_load_$index \
        -net_name eco_load_${index}_net
      utl::info FLW 936 [format "ECO: buffer beside %s (%.1f fF)" $name [expr { $load * 1e15 }]]
      incr index
    }
  }
} else {
  if { $hold_slack >= $hold_margin * 1e-9 && $setup_slack >= $setup_margin * 1e-9 && $electrical == 0 \
    && [llength $port_targets] == 0 } {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    exit
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on placement, then global-route estimates
  # Fillers come out so that new buffers find room. The resizer has no estimate for the extracted nets and falls back
  # to wire-load models (EST-0027). On placement estimates it buffers the long wires of the lanes' configuration bus.
  # The global route then shows the detours around the lanes and macros that placement estimates miss (a top net
  # routed to 344 fF against 300 fF), and each further round mends them on global-route estimates with an incremental
  # global route, so that the route the detailed router follows is the one that was repaired; a full global route
  # after the repair took other detours, and left 72 slew and capacitance misses in a trial top. The margins keep
  # capacitance 30% inside the limits. The cells that were there stay locked while new and resized ones are legalized.
  remove_fillers
  strip_wires
  estimate_parasitics -placement
  repair_design -cap_margin 30 -slew_margin $::env(SLEW_MARGIN)
  legalize_new $before
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  for { set round 1 } { $round <= 3 } { incr round } {
    estimate_parasitics -global_routing
    set misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
    utl::info FLW 941 "ECO round $round: $misses slew or capacitance misses on global-route estimates"
    global_route -start_incremental
    # Wider margins on global-route estimates: at 15% of slew and 30% of capacitance the detailed route still came
    # out with five slew misses and one capacitance miss in sign-off.
    repair_design -cap_margin 40 -slew_margin 30
    if { $round == 3 || $misses == 0 } {
      repair_timing -setup -setup_margin $setup_margin
      repair_timing -hold -hold_margin $hold_margin
      set added [mend_macro_inputs $hold_margin eco_route_hold]
      utl::info FLW 942 "ECO: $added delay cells in front of macro inputs on the global route"
      mend_ports $port_targets $hold_margin
    }
    legalize_new $before
    global_route -end_incremental
    if { $misses == 0 } {
      break
    }
  }
}

if { $repair == "targeted" } {
  legalize_new $before
  # Every net loses its wires and the block is routed again. The router cannot read back its own off-grid access to
  # the macros' pins and the ports (DRT-1010), keeping the other wires left it with shorts on all sides, and an
  # incremental global route of the rest stopped on congestion (GRT-0232).
  strip_wires
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30

  # One round on the new global route: the new route moved a bank input from 0.1 ns of hold slack to none, and a
  # buffer chain of the arbiter's slot select from 0.74 ns of setup slack to 0.08 ns. Macro inputs under the hold
  # margin get more delay cells, and paths under the setup margin are repaired by sizing, with an incremental global
  # route, so that the detailed router follows the route that was judged.
  estimate_parasitics -global_routing
  lassign [eco_summary "on the new global route"] route_setup route_hold route_electrical
  global_route -start_incremental
  set added [mend_macro_inputs $hold_margin eco_route_hold]
  utl::info FLW 942 "ECO: $added more delay cells in front of macro inputs on the new global route"
  if { $route_setup < $::env(HSD_ECO_ROUTE_SETUP_MARGIN) * 1e-9 } {
    repair_timing -setup -setup_margin $::env(HSD_ECO_ROUTE_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
  }
  legalize_new $before
  global_route -end_incremental
  estimate_parasitics -global_routing
  eco_summary "after the round on the global route"
}
repair_antennas -iterations 5

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
if { ![design_is_routed] } {
  error "ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_parasitics 5_4_eco_after
eco_summary "after ECO"
