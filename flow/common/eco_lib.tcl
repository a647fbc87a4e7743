# Shared by the ECO stage and its measurement in another mode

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
