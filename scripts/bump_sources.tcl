# power.sources for signoff/qru_top.toml: one bump a rail every 50 um on that rail's M9 straps, each a 16 um pad
# that meets its strap along 16 um, given as points 2 um apart
# usage: openroad -exit -no_init scripts/bump_sources.tcl, from BUMP_ODB (default the top's final database) into BUMP_OUT
set path [expr {[info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "build/qru_top/results/6_final.odb"}]
set out [open [expr {[info exists ::env(BUMP_OUT)] ? $::env(BUMP_OUT) : "build/bump_sources.toml"}] w]
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 50.0

foreach name {VDD VSS} row_offset {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [expr {[$wire yMin] / double($dbu)}] \
        [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $name"
  }
  set straps [lsort -real -index 0 $straps]
  set points {}
  set next_x -1e9
  foreach strap $straps {
    lassign $strap x y0 y1
    if {$x < $next_x} continue
    set next_x [expr {$x + $pitch - 1.0}]
    for {set y [expr {$y0 + $row_offset / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      for {set step -8.0} {$step <= 8.0} {set step [expr {$step + 2.0}]} {
        set point_y [expr {$y + $step}]
        if {$point_y > $y0 && $point_y < $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
}
close $out
