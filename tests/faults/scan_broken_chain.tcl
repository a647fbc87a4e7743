# deliberate test bug: one flop in the middle of the block's last chain is bypassed, so the chain shifts out one edge early
set block [ord::get_db_block]

set chain_file [open $::env(HSD_SCAN_CHAINS)]
while { [gets $chain_file line] >= 0 } {
  set order [lrange $line 2 end]
}
close $chain_file

set middle [expr { [llength $order] / 2 }]
set skipped [$block findInst [lindex $order $middle]]
set next [$block findInst [lindex $order [expr { $middle + 1 }]]]
[$next findITerm SCD] connect [[$skipped findITerm SCD] getNet]
