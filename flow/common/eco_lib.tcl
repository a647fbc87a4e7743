# Shared by the clock tree stage, the ECO stage and its measurement in another mode

# Extraction for each corner, as sign-off scales it
proc eco_parasitics { stem } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale [dict create slow 1.12 fast 0.88 typ 1.0]
  set applied 1.0
  foreach corner $::env(CORNERS) {
    set factor [expr { [dict get $scale $corner] / $applied }]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set applied [dict get $scale $corner]
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc eco_summary { label } {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  utl::info FLW 930 [format "%s: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    $label [expr { $setup * 1e9 }] [expr { $hold * 1e9 }] $electrical]
  return [list $setup $hold $electrical]
}

# The SPEF of each corner written by eco_parasitics in another session
proc eco_read_parasitics { stem } {
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    if { ![file exists $spef] } {
      utl::error FLW 945 "ECO: $spef is missing; eco_extract.tcl writes it"
    }
    read_spef -corner $corner $spef
  }
}

# Macro pins and their slack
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

# SRAM masters, whose pins the tree stage and the ECO stage mend for hold
if { ![info exists ::env(HSD_ECO_MACROS)] } {
  set ::env(HSD_ECO_MACROS) RM_IHPSG13_*
}

# Signal pins of the SRAMs in one direction
proc macro_pins { direction } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $::env(HSD_ECO_MACROS) [[$inst getMaster] getName]] } {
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

# Slack properties come in the SDC's unit, ns
proc pin_hold_slack { name } {
  return [get_property [get_pins $name] slack_min]
}

proc pin_setup_slack { name } {
  return [get_property [get_pins $name] slack_max]
}

# The margin for a macro pin: MARGINS is one number for every pin, or pairs of a pin name pattern and a margin, the
# first match winning
proc pin_margin { margins pin } {
  if { [llength $margins] == 1 } {
    return $margins
  }
  foreach {pattern margin} $margins {
    if { [string match $pattern $pin] } {
      return $margin
    }
  }
  utl::error FLW 954 "no hold margin given for macro pin $pin"
}

# Delay cells in series in front of each macro input whose hold slack is under the margin, one at a time while it is;
# none where setup would be left with less than 1 ns. The first cell drives the pin, and each further one goes in front
# of the one before, so that the pin always sees the smallest cell's output slew (a larger delay cell at the pin left
# 0.65 ns of slew against the banks' 0.6 ns). Returns the number of cells.
proc mend_macro_inputs { margins prefix } {
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set added 0
  set index 0
  foreach iterm [macro_pins INPUT] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set margin [pin_margin $margins [[$iterm getMTerm] getName]]
    if { [pin_hold_slack $name] >= $margin } {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set target $iterm
    set count 0
    while { [pin_hold_slack $name] < $margin && $count < [llength $delay_cells] \
      && [pin_setup_slack $name] > 1.0 } {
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
    if { [pin_hold_slack $name] < $margin } {
      utl::warn FLW 934 [format "%s: hold slack %.3f ns after %d delay cells" $name [pin_hold_slack $name] $count]
    }
    incr index
  }
  return $added
}

