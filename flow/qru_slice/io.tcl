set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# root clock gate at the middle of the port edge, fixed before placement pulls it to the centre of its 5,000 sinks
set gate {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate $inst
  }
}
if {[llength $gate] != 1} {
  utl::error FLW 620 "expected one root clock gate, found [llength $gate]"
}

# the gate drives the tree's root across half the slice, so the RTL's x1 is taken up to x5
regsub {^ICGx[0-9A-Za-z]+_} [[$gate getMaster] getName] ICGx5_ strong_name
$gate swapMaster [[ord::get_db] findMaster $strong_name]

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row {}
foreach candidate [$block getRows] {
  set candidate_box [$candidate getBBox]
  if {[$candidate_box yMin] <= $middle && [$candidate_box yMax] > $middle && ($row eq "" || [$candidate_box xMax] > [$box xMax])} {
    set row $candidate
    set box $candidate_box
  }
}
set gate_width [[$gate getMaster] getWidth]
set site_width [[$row getSite] getWidth]
set gate_x [expr {[$box xMax] - $gate_width - 20 * $site_width}]
set fixed {}
foreach other [$block getInsts] {
  set other_box [$other getBBox]
  if {[$other getPlacementStatus] in {FIRM LOCKED COVER} && [$other_box yMin] == [$box yMin]} {
    lappend fixed [list [$other_box xMin] [$other_box xMax]]
  }
}
foreach span [lsort -integer -decreasing -index 0 $fixed] {
  lassign $span left right
  if {$right > $gate_x && $left < $gate_x + $gate_width} {
    set gate_x [expr {$left - $gate_width}]
  }
}
$gate setOrient [$row getOrient]
$gate setLocation $gate_x [$box yMin]
$gate setPlacementStatus FIRM
set gate_y [expr {double([$box yMin]) / $dbu}]

# every signal pin on the east edge, with the gate's clock, enable and test enable beside it
set gate_pins {clk clk_en test_mode}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $gate_pins} continue
  lappend pins [$bterm getName]
}
set_io_pin_constraint -pin_names $gate_pins -region right:[expr {$gate_y - 2.0}]-[expr {$gate_y + 2.0}]
set_io_pin_constraint -pin_names $pins -region right:*
