# Antenna diodes at the partition edge
# The abstracts carry the gate and diffusion areas at their pins but no metal areas, so each level judges only its own
# metal, and a net that crosses a lane's edge can break the antenna rule in the joined GDS while each level's check
# passes. Before global routing, a diode goes beside every gate that such a net
# reaches: the gates behind each level's input ports, and in the top also the gates that a lane output drives.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc edge_gates { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] == "CORE" && [$iterm isInputSignal] } {
      lappend gates $iterm
    }
  }
  return $gates
}

# The top's clock port gets no diode: its net is short (60 fF) and reaches only its port buffer or the divider's clock
# gates, and with a diode on it sign-off no longer saw a buffer at the port.
proc feeds_clock_gate { net } {
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] \
      || [[$iterm getInst] getName] == "clk_core_port" } {
      return 1
    }
  }
  return 0
}

# Nets that cross the edge
# At both levels the input ports' nets: the router's antenna check left haddr[5] at a ratio of 552 into the top's input
# buffer, which sign-off found.
set edge_nets {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "INPUT" && [$bterm getSigType] == "SIGNAL" && [$bterm getNet] != "NULL" \
    && ![feeds_clock_gate [$bterm getNet]] } {
    lappend edge_nets [$bterm getNet]
  }
}
if { $::env(DESIGN_NAME) != "hsd_lane" } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" || [[$inst getMaster] getName] != "hsd_lane" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend edge_nets [$iterm getNet]
      }
    }
  }
}

# One diode beside each gate
set diodes 0
foreach net [lsort -unique $edge_nets] {
  foreach gate [edge_gates $net] {
    set inst [$gate getInst]
    set diode [odb::dbInst_create $block $diode_master "edge_diode_$diodes"]
    [$diode findITerm A] connect $net
    set location [$inst getLocation]
    $diode setLocation [lindex $location 0] [lindex $location 1]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "edge_diodes: $diodes diodes on [llength [lsort -unique $edge_nets]] nets"

global_connect
detailed_placement
check_placement -verbose
