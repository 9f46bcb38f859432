set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAMs A, B and C are SRAMs 0, 1 and 2, in instance name order
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 3} {
  utl::error FLW 610 "expected three SRAMs, found [llength $rams]: $rams"
}
lassign $rams ram_a ram_b ram_c

set master [[$block findInst $ram_a] getMaster]
set ram_width [expr {double([$master getWidth]) / $dbu}]
set ram_height [expr {double([$master getHeight]) / $dbu}]

proc on_site {x} {
  return [expr {round($x / 0.054) * 0.054}]
}

# pins are on the SRAM's west edge, so MY turns them east
set a_left $core_left
set b_left [on_site [expr {$a_left + $ram_width + $::env(SLICE_LANE_REGION_UM)}]]
set c_left [on_site [expr {$b_left + $ram_width + $::env(SLICE_BACK_CHANNEL_UM)}]]

# centred between two routing strips, at a multiple of 0.048 um so that the pins sit on M4 tracks
set ram_bottom [expr {round(($core_bottom + ($core_top - $core_bottom - $ram_height) / 2) / 0.048) * 0.048}]

place_macro -macro_name $ram_a -location [list $a_left $ram_bottom] -orientation MY
place_macro -macro_name $ram_b -location [list $b_left $ram_bottom] -orientation R0
place_macro -macro_name $ram_c -location [list $c_left $ram_bottom] -orientation MY

foreach name $rams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# plain channel between B and C
set ram_top [expr {$ram_bottom + $ram_height}]
set b_right [expr {$b_left + $ram_width}]
create_blockage -region [list $b_right $ram_bottom $c_left $ram_top]

# the strips above and below the SRAMs carry every signal that passes them, so logic stays out of them
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set spans [list [list $a_left [expr {$a_left + $ram_width + $halo_x}]] \
  [list [expr {$b_left - $halo_x}] [expr {$c_left + $ram_width + $halo_x}]]]
foreach span $spans {
  lassign $span left right
  create_blockage -soft -region [list $left $core_bottom $right $ram_bottom]
  create_blockage -soft -region [list $left $ram_top $right $core_top]
}

# room for hold buffers along each pin edge, kept free of logic in global placement
set pin_band 2.16
set a_pins [expr {$a_left + $ram_width + $halo_x}]
set b_pins [expr {$b_left - $halo_x}]
set c_pins [expr {$c_left + $ram_width + $halo_x}]
create_blockage -soft -region [list $a_pins $ram_bottom [expr {$a_pins + $pin_band}] $ram_top]
create_blockage -soft -region [list [expr {$b_pins - $pin_band}] $ram_bottom $b_pins $ram_top]
create_blockage -soft -region [list $c_pins $ram_bottom [expr {$c_pins + $pin_band}] $ram_top]
