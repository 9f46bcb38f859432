# each sram clock pin joins the leaf net of the nearest flop that hangs below its old net
set block [ord::get_db_block]

proc below_net {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry sram root
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $px) + abs($fy - $py)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set leaf [[$flop findITerm CLK] getNet]
    if {![below_net $leaf $root]} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 621 "no register leaf found below [$root getName] for [$sram getName]"
  }
  $pin connect $best
  puts "sram_clock_attach: [$sram getName] on [$best getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um from its flop"
}
