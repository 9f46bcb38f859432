set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice [[ord::get_db] findMaster qru_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

set band_left [expr {[$core xMin] / double($dbu) + $slice_width}]
set band_right [expr {[$core xMax] / double($dbu) - $slice_width}]
set seam_bottom [expr {[$core yMin] / double($dbu) + $slice_height}]
set seam_top [expr {[$core yMax] / double($dbu) - $slice_height}]

# row ports at the seam
set_io_pin_constraint -pin_names [get_ports {row_in_*}] -region left:$seam_bottom-$seam_top
set_io_pin_constraint -pin_names [get_ports {row_out_*}] -region right:$seam_bottom-$seam_top

# control on the north edge of the band, scan on the south edge
set north_ports [get_ports {apb_* irq_done clk rst_n pclk preset_n}]
set_io_pin_constraint -pin_names $north_ports -region top:$band_left-$band_right
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:$band_left-$band_right
