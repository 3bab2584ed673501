# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set third [expr { $width / 3 }]
set middle [expr { $height / 2 }]

proc edge_span { edge from to } {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Cores 0 to 2 on the north edge and 3 to 5 on the south edge, west to east
foreach core {0 1 2} {
  set_io_pin_constraint -pin_names [get_ports core${core}_*] \
    -region [edge_span top [expr { $core * $third }] [expr { ($core + 1) * $third }]]
}
foreach core {3 4 5} {
  set_io_pin_constraint -pin_names [get_ports core${core}_*] \
    -region [edge_span bottom [expr { ($core - 3) * $third }] [expr { ($core - 2) * $third }]]
}

# West edge: clk and rst_n at the middle, where the clock trunk runs east along the band,
# APB and its clock above them, the fabric port below
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region [edge_span left [expr { $middle - 2 }] [expr { $middle + 2 }]]
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] \
  -region [edge_span left [expr { $middle + 4 }] [expr { $height - 10 }]]
set_io_pin_constraint -pin_names [get_ports axi_*] \
  -region [edge_span left 10 [expr { $middle - 4 }]]

# Scan on the east edge
set_io_pin_constraint -pin_names [get_ports scan_*] -region right:*
