# write the placed die as plain rectangles for layout_picture.py
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]
set box [$block getDieArea]
puts $out "die 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set coords "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro [$inst getName]|[$master getName]|[$inst getOrient] $coords"
  } elseif {[$master getType] eq "CORE"} {
    set kind cell
    if {[$master isSequential]} { set kind flop }
    if {[string match "BUF*" [$master getName]] || [string match "HB*" [$master getName]]} { set kind buffer }
    puts $out "$kind 0 $coords"
  } else {
    puts $out "physical 0 $coords"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M5 M8 M9}} continue
      puts $out "strap_$layer [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $out
exit
