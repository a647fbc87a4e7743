# Scan flops from the floorplan on

# Every flop becomes its mux-D scan twin here, ahead of the power grid, which scan_replace does not survive on this kit.
scan_replace

# Scan enable and scan data until the chains are stitched
# Each scan flop takes scan_enable on SCE now. Its SCD is tied to its own Q until the chains are stitched after placement,
# which gives Q about the load of a chain and leaves no input open.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_enable]
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if { $data == "NULL" } {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [$inst findITerm Q]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block "[$inst getName]_q"]
  }
  $data connect [$output getNet]
}
