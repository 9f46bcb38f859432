read_db $::env(SLVT_DB)
set database [ord::get_db]
set block [ord::get_db_block]

# every third logic cell goes to its SLVT twin, which puts the share well over the limit
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "CORE*" [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] match stem]} {
    continue
  }
  if {[incr index] % 3 != 0} {
    continue
  }
  set twin [$database findMaster "${stem}SL"]
  if {$twin ne "NULL" && $twin ne ""} {
    $inst swapMaster $twin
    incr swapped
  }
}
if {$swapped == 0} {
  puts "slvt-fault: no SLVT masters in $::env(SLVT_DB)"
  exit 1
}
write_db $::env(SLVT_FAULT_DB)
puts "slvt-fault: $swapped cells swapped to SLVT in $::env(SLVT_FAULT_DB)"
