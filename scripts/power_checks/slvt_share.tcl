set level $::env(SLVT_LEVEL)
set database $::env(SLVT_DB)
set limit_pct $::env(SLVT_LIMIT_PCT)

if {![file readable $database]} {
  puts "slvt-share: $level: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "slvt-share: $level: $database holds no block"
  exit 1
}

# physical-only masters and macros are left out
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set counts [dict create L 0 R 0 SL 0]
set macros 0
set physical_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "BLOCK"} {
    incr macros
  } elseif {$type in $physical || [string match "ENDCAP*" $type]} {
    incr physical_cells
  } elseif {[string match "CORE*" $type]} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name match flavour]} {
      puts "slvt-share: $level: master $name of [$inst getName] has no threshold flavour"
      exit 1
    }
    dict incr counts $flavour
  } else {
    puts "slvt-share: $level: master $name of [$inst getName] has type $type, which is not counted"
    exit 1
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "slvt-share: $level: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt-share: %-9s %s" $level $database]
puts [format "slvt-share: %-9s LVT %d, RVT %d, SLVT %d, %d cells counted (%d macros and %d physical cells left out)" \
  $level [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total $macros $physical_cells]
if {$share > $limit_pct} {
  puts [format "slvt-share: %-9s FAIL SLVT share %.2f%% is over %s%%" $level $share $limit_pct]
  exit 1
}
puts [format "slvt-share: %-9s pass SLVT share %.2f%% (at most %s%%)" $level $share $limit_pct]
