# ECO on the routed database
# The stage reads the routed and filled 5_3_fillcell.odb and writes 5_route.odb, unchanged when nothing needs mending.
# A further round reads and writes other files: HSD_ECO_INPUT names the database read, HSD_ECO_OUTPUT the one written,
# HSD_ECO_PARASITICS the stem of the extraction (default 5_4_eco_before) and HSD_ECO_PREFIX the prefix of the new
# cells' names (default eco), so that a second round's cells do not take the first round's names.
# Misses are measured as sign-off measures them, on the nominal extraction scaled by 1.12 at the slow corner and by
# 0.88 at the fast one. eco_extract.tcl writes that extraction in a session of its own (5_4_eco_before_*.spef), since
# extract_parasitics rewrites the wires in memory and a database written or routed after it breaks the minimum-area
# rules and stops the router on non-orthogonal wires (DRT-1010).
#
# The repair is small and the route incremental:
#   - delay cells in front of each SRAM input under HSD_ECO_HOLD_MARGIN of hold slack, judged in this session
#     (HSD_ECO_MARGINS gives margins by pin name), or, where HSD_ECO_LISTS names files of pins and ports measured
#     one corner and one mode a session (eco_measure.tcl), as many as each listed deficit needs
#   - where HSD_ECO_REGISTER_MARGIN is set (without HSD_ECO_LISTS), delay cells in front of each register data pin
#     under that margin of hold slack, judged in this session
#   - repair_design on the nets that still break a slew or capacitance limit; where HSD_ECO_DESIGN_MARGIN is set (a
#     percentage), it runs in every case with that margin on both limits, since sign-off's extraction reads some long
#     nets a few percent heavier than this stage's
#   - a buffer beside each SRAM output loaded over 80% of HSD_ECO_OUTPUT_LIMIT_FF, where that is set
# Only the nets whose pins changed, and the other nets of an SRAM with a changed pin, lose their wires; an
# incremental global route and the detailed router route them while every other wire stays.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr { [env_var_exists_and_non_empty HSD_ECO_INPUT] ? $::env(HSD_ECO_INPUT) : "5_3_fillcell.odb" }]
set eco_output [expr { [env_var_exists_and_non_empty HSD_ECO_OUTPUT] ? $::env(HSD_ECO_OUTPUT) : "5_route.odb" }]
set eco_stem [expr { [env_var_exists_and_non_empty HSD_ECO_PARASITICS] ? $::env(HSD_ECO_PARASITICS) : "5_4_eco_before" }]
set eco_prefix [expr { [env_var_exists_and_non_empty HSD_ECO_PREFIX] ? $::env(HSD_ECO_PREFIX) : "eco" }]
load_design $eco_input 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::env(FLOW_DIR)/common/eco_lib.tcl
source $::env(FLOW_DIR)/common/spacers.tcl

eco_read_parasitics $eco_stem
lassign [eco_summary "before ECO"] setup_slack hold_slack electrical

set hold_margin $::env(HSD_ECO_HOLD_MARGIN)
set margins [expr { [env_var_exists_and_non_empty HSD_ECO_MARGINS] ? $::env(HSD_ECO_MARGINS) : $hold_margin }]
set block [ord::get_db_block]

# Pins and ports under their margin in another session, one name and slack in ns a line; the worst of all files
proc listed_targets {} {
  set targets [dict create]
  if { ![env_var_exists_and_non_empty HSD_ECO_LISTS] } {
    return $targets
  }
  foreach path $::env(HSD_ECO_LISTS) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if { [string trim $line] == "" || [string index $line 0] == "#" } {
        continue
      }
      if { [llength $line] != 2 || ![string is double [lindex $line 1]] } {
        close $file
        utl::error FLW 937 "unparsed line in $path: $line"
      }
      lassign $line name slack
      if { ![dict exists $targets $name] || [dict get $targets $name] > $slack } {
        dict set targets $name $slack
      }
    }
    close $file
  }
  return $targets
}

# Delay cells in front of each listed pin or port, as many as its deficit needs at 0.1 ns a cell, the smallest
# delay cell's least delay (fast corner)
proc mend_listed { targets margins } {
  set block [ord::get_db_block]
  set added 0
  set index 0
  dict for {name slack} $targets {
    if { [string first / $name] >= 0 } {
      set load [get_pins $name]
      set iterm [$block findITerm $name]
      if { [llength $load] != 1 || $iterm == "NULL" } {
        utl::error FLW 938 "listed pin $name not found"
      }
      set margin [pin_margin $margins [[$iterm getMTerm] getName]]
      lassign [iterm_centre $iterm] x y
    } else {
      set load [get_ports $name]
      set bterm [$block findBTerm $name]
      if { [llength $load] != 1 || $bterm == "NULL" } {
        utl::error FLW 938 "listed port $name not found"
      }
      set margin [pin_margin $margins $name]
      lassign [bterm_centre $bterm] x y
    }
    if { $slack >= $margin } {
      continue
    }
    set cells [expr { max(1, int(ceil(($margin - $slack) / 0.1))) }]
    for { set count 0 } { $count < $cells } { incr count } {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $load] -location [list $x $y] \
        -buffer_name eco_listed_${index}_$count -net_name eco_listed_${index}_${count}_net
    }
    utl::info FLW 939 [format "ECO: %d delay cells in front of %s (hold %.3f ns where measured)" $cells $name $slack]
    incr added $cells
    incr index
  }
  return $added
}

# Delay cells in front of each register data pin whose hold slack is under MARGIN, judged in this session, one at a
# time while it is (at most three); the endpoints are taken before the first cell goes in. Returns the number of pins
# and of cells.
proc mend_register_inputs { margin prefix } {
  set delay_cell sg13g2_dlygate4sd1_1
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    if { [get_property $pin is_port] } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } { continue }
    lappend ends [list $iterm $pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  # The paths come sorted by slack, and equal slacks in an order that varies from run to run, which in lane run 14
  # and its repeat gave two endpoints on one net each other's delay cells. The pins are taken in name order instead,
  # so that a repeat at the same thread count builds the same netlist.
  set ends [lsort -dictionary -index 2 $ends]
  set added 0
  set index 0
  foreach entry $ends {
    lassign $entry iterm pin name
    set target $iterm
    set count 0
    lassign [iterm_centre $iterm] x y
    while { [get_property $pin slack_min] < $margin && $count < 3 } {
      set load [expr { $count == 0 ? $pin : [get_pins [[$target getInst] getName]/A] }]
      insert_buffer -buffer_cell $delay_cell -load_pins [list $load] -location [list $x $y] \
        -buffer_name ${prefix}_${index}_$count -net_name ${prefix}_${index}_${count}_net
      set driver [[[$target getNet] getFirstOutput] getInst]
      set target [$driver findITerm A]
      incr count
      incr added
    }
    set slack [get_property $pin slack_min]
    if { $slack < $margin } {
      utl::warn FLW 977 [format "%s: hold slack %.3f ns after %d delay cells" $name $slack $count]
    }
    incr index
  }
  return [list [llength $ends] $added]
}

# The cells that were there before the repair stay locked while the new and resized ones are legalized, a site clear
# of their neighbours: a new cell abutting an old one took the old one's pin access (DRT-1231).
proc legalize_new { before } {
  set locked {}
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" \
      && [dict get $before [$inst getName]] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif { ![dict exists $before [$inst getName]] } {
      lappend new [$inst getName]
    }
  }
  if { [llength $new] > 0 } {
    set_placement_padding -instances [get_cells $new] -left 1 -right 1
  }
  detailed_placement
  if { [llength $new] > 0 } {
    set_placement_padding -instances [get_cells $new] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# What needs mending
set targets [listed_targets]
set hold_pins 0
set register_margin [expr { [env_var_exists_and_non_empty HSD_ECO_REGISTER_MARGIN] ? $::env(HSD_ECO_REGISTER_MARGIN) : "" }]
if { ![env_var_exists_and_non_empty HSD_ECO_LISTS] } {
  if { $register_margin != "" && $hold_slack < $register_margin * 1e-9 } {
    incr hold_pins
  }
  foreach iterm [macro_pins INPUT] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [pin_hold_slack $name] < [pin_margin $margins [[$iterm getMTerm] getName]] } {
      incr hold_pins
    }
  }
}
set loaded {}
if { [env_var_exists_and_non_empty HSD_ECO_OUTPUT_LIMIT_FF] } {
  set scene [sta::find_scene slow]
  foreach iterm [macro_pins OUTPUT] {
    set net [get_nets -of_objects [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set load [$net capacitance $scene max]
    if { $load > 0.8e-15 * $::env(HSD_ECO_OUTPUT_LIMIT_FF) } {
      lappend loaded [list $iterm $net $load]
    }
  }
}
set design_margin [expr { [env_var_exists_and_non_empty HSD_ECO_DESIGN_MARGIN] ? $::env(HSD_ECO_DESIGN_MARGIN) : "" }]
if { $hold_pins == 0 && [dict size $targets] == 0 && $electrical == 0 && [llength $loaded] == 0 && $design_margin == "" } {
  utl::info FLW 933 "ECO: nothing to mend, the routed database goes on unchanged"
  if { $eco_input ne $eco_output } {
    file copy -force $::env(RESULTS_DIR)/$eco_input $::env(RESULTS_DIR)/$eco_output
  }
  exit
}

# Repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set spacers [hsd_lift_spacers]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if { [env_var_exists_and_non_empty HSD_ECO_LISTS] } {
  set added [mend_listed $targets $margins]
  utl::info FLW 935 "ECO: $added delay cells in front of [dict size $targets] listed pins and ports"
} else {
  set added [mend_macro_inputs $margins ${eco_prefix}_hold]
  utl::info FLW 935 "ECO: $added delay cells in front of macro inputs"
  if { $register_margin != "" } {
    lassign [mend_register_inputs $register_margin ${eco_prefix}_reg] pins cells
    utl::info FLW 978 "ECO: $cells delay cells in front of $pins register inputs under $register_margin ns of hold slack"
  }
}

if { $design_margin != "" } {
  repair_design -cap_margin $design_margin -slew_margin $design_margin
} elseif { $electrical > 0 } {
  repair_design -cap_margin 20 -slew_margin 20
}

set index 0
foreach entry $loaded {
  lassign $entry iterm net load
  lassign [iterm_centre $iterm] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name ${eco_prefix}_load_$index \
    -net_name ${eco_prefix}_load_${index}_net
  utl::info FLW 936 [format "ECO: buffer beside %s/%s (%.1f fF)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr { $load * 1e15 }]]
  incr index
}
legalize_new $before
hsd_restore_spacers $spacers

# Nets to route again
# insert_buffer leaves the split net's old wire in place, joined to the new pin by a non-orthogonal segment that the
# router cannot read (DRT-1010), so every net on a new or resized cell loses its wire. So does every other signal net
# of an SRAM with a changed pin, since the router chooses its off-grid access to an SRAM's pins for the pins together,
# and new access beside old wires left shorts there.
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] == [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  if { ![string match $::env(HSD_ECO_MACROS) [[$inst getMaster] getName]] } {
    continue
  }
  set changed 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [dict exists $touched [[$iterm getNet] getName]] } {
      set changed 1
    }
  }
  if { !$changed } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
set stripped 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
utl::info FLW 946 "ECO: [dict size $touched] nets on new or resized cells and their SRAMs, $stripped of them lose their wires"
global_route -end_incremental

# Route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
# Each reroute can break an antenna rule again, so the repair goes round until none is left, as after the first route.
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  set spacers [hsd_lift_spacers]
  repair_antennas
  hsd_restore_spacers $spacers
  detailed_route {*}$route_args
  incr rounds
}
if { ![design_is_routed] } {
  error "ECO left unrouted nets"
}

hsd_fill_gaps $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$eco_output
