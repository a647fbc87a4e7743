# Placed design against one mode's constraints, legal placement and connected supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(HSD_SDC)
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if { [regexp {\[(WARNING|ERROR) STA-} $line] } {
    lappend failures "[file tail $::env(HSD_SDC)]: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops and clock faults
# A forwarded clock's output port (out_clk) carries a generated clock and needs no output delay, though check_setup
# lists it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
set heading ""
foreach line [split $text "\n"] {
  if { [string match "Warning:*" $line] } {
    set heading $line
  } elseif { [string match "  *" $line] && [string trim $line] ni $clock_ports } {
    lappend failures "$heading [string trim $line]"
  }
}

# Legal placement
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

# Macros inside the core, on the manufacturing grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![$net isSpecial] } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch { check_power_grid -net $net } message]
  set text [utl::teeStringEnd]
  if { $failed || [regexp {\[(WARNING|ERROR) PSM-} $text] } {
    lappend failures "power grid $net: [string trim $text] $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if { [llength $failures] } {
  puts "check_placed: [llength $failures] failures ([file tail $::env(HSD_SDC)])"
  exit 1
}
puts "check_placed: clean ([file tail $::env(HSD_SDC)])"
