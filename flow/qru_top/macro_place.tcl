set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro moves a macro onto the nearest tracks, which can put one a few nm outside the core, so every
# location is aimed this far inside the core's edges
set inset 0.1

# slices in the corners, port edges toward the band
lassign [master_size qru_slice] slice_width slice_height
set slices [macros_of qru_slice]
if {[llength $slices] != 4} {
  error "expected four qru_slice instances, found: $slices"
}
set corner_of {
  0 {left top R0}
  1 {right top MY}
  2 {right bottom R180}
  3 {left bottom MX}
}
foreach name $slices {
  regexp {(\d+)\D*$} $name -> index
  lassign [dict get $corner_of $index] side level orientation
  set x [expr {$side eq "left" ? $core_left + $inset : $core_right - $slice_width - $inset}]
  set y [expr {$level eq "bottom" ? $core_bottom + $inset : $core_top - $slice_height - $inset}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set band_left [expr {$core_left + $slice_width}]
set band_right [expr {$core_right - $slice_width}]
set band_centre [expr {($band_left + $band_right) / 2}]
set seam_bottom [expr {$core_bottom + $slice_height}]
set seam_top [expr {$core_top - $slice_height}]

# row buffers with their pin edge on the band's centre line
lassign [master_size fakeram_256x128] buffer_width buffer_height
lassign [macros_of fakeram_256x128] north_buffer south_buffer
place_macro -macro_name $north_buffer -location [list $band_centre [expr {$core_top - $buffer_height - $inset}]] -orientation R0
place_macro -macro_name $south_buffer -location [list $band_centre [expr {$core_bottom + $inset}]] -orientation R0

# increments sram between them at the seam, pins facing east toward row_output
lassign [master_size fakeram7_128x64] increments_width increments_height
set increments [macros_of fakeram7_128x64]
set y [expr {($seam_bottom + $seam_top - $increments_height) / 2}]
place_macro -macro_name $increments -location [list $band_centre $y] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
