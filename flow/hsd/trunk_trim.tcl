# Trunk trim on the routed top
# The clock stage matches the two trunks at each lane's pins on global-route estimates (clock_match.tcl), which carry
# no coupling. This stage reads the lane clock window that trunk_window.tcl measured on the extraction of the routed
# 5_3_routed.odb at the slow corner (HSD_WINDOW_FILE) and moves each lane whose offset is more than half a buffer
# step from zero by whole steps: delay buffers come off the later clock's trunk at that lane first, and where there
# are none left, buffers go on the earlier clock's trunk in front of the repeater that drives its lane pin. One
# sg13g2_buf_2 there moved the offset by 0.148 ns at the slow corner in the clock stage of top run 9 (FLW-0926). Only
# the nets of the changed buffers lose their wires, and the detailed router routes them while every other wire stays.
# The result is 5_3_fillcell.odb, a copy of 5_3_routed.odb where no lane needs a step.
#
# The same stage moves clk_qtr's local root. The clock stage put the midpoint of clk_qtr's top sinks and gate clock
# pins on the top's clk_half registers by global-route estimates, which in top run 14 read clk_qtr's tree 0.4 to 0.5 ns
# slower than its extraction after routing (its subtrees run up to 200 um between buffers), and left the FIFO gates'
# clock pins 0.98 ns before the clk_half read pointer. trunk_window.tcl measures the midpoint and the clk_half
# registers on the extraction (HSD_QTR_FILE), and delay buffers go on in front of clk_qtr_local, or the clock stage's
# come off, by whole steps of about 0.1 ns.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_1_grt.sdc
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_DIR)/common/spacers.tcl

set step 0.148
# At most this many steps a lane: more would mean a trunk far off its match, which wants a look at the layout.
set most_steps 3
set block [ord::get_db_block]
set ndr [$block findNonDefaultRule hsd_trunk]
if { $ndr == "NULL" } {
  utl::error FLW 975 "the trunks' rule hsd_trunk is missing from the routed database"
}

# The measured offsets, one lane a line
set offsets [dict create]
set file [open $::env(HSD_WINDOW_FILE)]
foreach line [split [read $file] "\n"] {
  if { [string trim $line] == "" || [string index $line 0] == "#" } {
    continue
  }
  if { [llength $line] != 4 || ![string is double [lindex $line 3]] } {
    close $file
    utl::error FLW 976 "unparsed line in $::env(HSD_WINDOW_FILE): $line"
  }
  dict set offsets [lindex $line 0] [lindex $line 3]
}
close $file
if { [dict size $offsets] != 4 } {
  utl::error FLW 977 "$::env(HSD_WINDOW_FILE) gives [dict size $offsets] lanes, expected 4"
}

# The plan: for each lane, the clock that is late and the number of steps
set plan {}
dict for {lane offset} $offsets {
  set steps [expr { int(round(abs($offset) / $step)) }]
  if { $steps == 0 } {
    utl::info FLW 978 [format "%s: clk_half - clk_core %+.3f ns, inside half a step" $lane $offset]
    continue
  }
  if { $steps > $most_steps } {
    utl::error FLW 979 [format "%s: clk_half - clk_core %+.3f ns needs %d steps, more than %d" $lane $offset $steps $most_steps]
  }
  lappend plan $lane [expr { $offset > 0 ? "clk_half" : "clk_core" }] $steps $offset
}
# clk_qtr's local root: the midpoint against the clk_half registers, one line
set qtr_step 0.1
set qtr_most_steps 8
set file [open $::env(HSD_QTR_FILE)]
set qtr_line {}
foreach line [split [read $file] "\n"] {
  if { [string trim $line] == "" || [string index $line 0] == "#" } {
    continue
  }
  if { [llength $line] != 5 || [lindex $line 0] != "clk_qtr" || ![string is double [lindex $line 3]] \
    || ![string is double [lindex $line 4]] } {
    close $file
    utl::error FLW 985 "unparsed line in $::env(HSD_QTR_FILE): $line"
  }
  set qtr_line $line
}
close $file
if { $qtr_line == {} } {
  utl::error FLW 986 "$::env(HSD_QTR_FILE) gives no clk_qtr line"
}
lassign $qtr_line - qtr_earliest qtr_latest qtr_midpoint qtr_reference
set qtr_steps [expr { int(round(($qtr_reference - $qtr_midpoint) / $qtr_step)) }]
if { abs($qtr_steps) > $qtr_most_steps } {
  utl::error FLW 987 [format "clk_qtr midpoint %.3f ns against clk_half %.3f ns needs %d steps, more than %d" \
    $qtr_midpoint $qtr_reference $qtr_steps $qtr_most_steps]
}
utl::info FLW 988 [format "clk_qtr: sinks from %.3f to %.3f ns, midpoint %.3f ns, top clk_half registers %.3f ns: %+d steps" \
  $qtr_earliest $qtr_latest $qtr_midpoint $qtr_reference $qtr_steps]

if { [llength $plan] == 0 && $qtr_steps == 0 } {
  utl::info FLW 980 "trunk trim: every lane inside half a step, the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_routed.odb $::env(RESULTS_DIR)/5_3_fillcell.odb
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set spacers [hsd_lift_spacers]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set added {}
foreach {lane late steps offset} $plan {
  set early [expr { $late == "clk_half" ? "clk_core" : "clk_half" }]
  set removed 0
  # Delay buffers of the clock stage on the later clock at this lane, the last one first
  set delays {}
  foreach inst [$block getInsts] {
    if { [regexp "^${late}_${lane}_(delay|trim)_\[0-9\]+\$" [$inst getName]] } {
      lappend delays [$inst getName]
    }
  }
  set delays [lsort -dictionary -decreasing $delays]
  foreach name $delays {
    if { $removed == $steps } {
      break
    }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] != $inst } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    dict set touched [$input getName] 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  # Buffers on the earlier clock in front of the repeater that drives its lane pin
  set driver [[[[$block findInst $lane] findITerm $early] getNet] getFirstOutput]
  set repeater [$driver getInst]
  set location [$repeater getLocation]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  for { set count 0 } { $removed + $count < $steps } { incr count } {
    set input [[$repeater findITerm A] getNet]
    set name ${early}_${lane}_trim_$count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $output setNonDefaultRule $ndr
    [$repeater findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    [$repeater findITerm A] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend added $name
    dict set touched [$input getName] 1
    dict set touched [$output getName] 1
  }
  utl::info FLW 981 [format "%s: clk_half - clk_core %+.3f ns, %d delay buffers off %s, %d on %s" \
    $lane $offset $removed $late $count $early]
}

# clk_qtr's local root: the clock stage's delay buffers off, the last one first, or trim buffers on in front of it
set master [[ord::get_db] findMaster sg13g2_buf_2]
set qtr_root [$block findInst clk_qtr_local]
if { $qtr_root == "NULL" } {
  utl::error FLW 989 "clk_qtr_local not found"
}
if { $qtr_steps < 0 } {
  set delays {}
  foreach inst [$block getInsts] {
    if { [regexp {^clk_qtr_delay_[0-9]+$} [$inst getName]] } {
      lappend delays [$inst getName]
    }
  }
  set delays [lsort -dictionary -decreasing $delays]
  if { [llength $delays] < -$qtr_steps } {
    utl::error FLW 990 "clk_qtr needs [expr { -$qtr_steps }] delay buffers off, the clock stage put in [llength $delays]"
  }
  foreach name [lrange $delays 0 [expr { -$qtr_steps - 1 }]] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] != $inst } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    dict set touched [$input getName] 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
for { set count 0 } { $count < $qtr_steps } { incr count } {
  set input [[$qtr_root findITerm A] getNet]
  set name clk_qtr_trim_$count
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$qtr_root findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  [$qtr_root findITerm A] connect $output
  $buffer setLocation {*}[$qtr_root getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $name
  dict set touched [$input getName] 1
  dict set touched [$output getName] 1
}
if { $qtr_steps != 0 } {
  utl::info FLW 991 [format "clk_qtr: %d delay buffers %s in front of clk_qtr_local" [expr { abs($qtr_steps) }] \
    [expr { $qtr_steps > 0 ? "on" : "off" }]]
}

# The new buffers are legalized a site clear of their neighbours while every other cell stays locked
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [llength $added] > 0 } {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
if { [llength $added] > 0 } {
  set_placement_padding -instances [get_cells $added] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
hsd_restore_spacers $spacers

set stripped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
utl::info FLW 982 "trunk trim: [dict size $touched] clock nets changed, $stripped of them lose their wires"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_trim_drc.rpt -verbose 1]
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
  error "trunk trim left unrouted nets"
}

hsd_fill_gaps $::env(FILL_CELLS)
# hsd_fill_gaps names its cells FILLER_GAP_<n> from 0, and the ECO stage calls it again on this database: with the
# trim's names left, its first cell found the name taken (dbInst_create gave NULL) and stopped the stage in release
# 1.2's first top run. The trim's cells therefore take names of their own.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match FILLER_GAP_* [$inst getName]] } {
    $inst rename TRIM_[$inst getName]
  }
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
