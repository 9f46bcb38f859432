source [file join [file dirname [info script]] ../../eco/scripts/hold_clock_wires.tcl]

read_db $::env(CLOCK_WIRES_BASE)
set block [ord::get_db_block]

# the longest clock wire goes
set victim ""
foreach net [clock_nets $block] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$victim eq "" || [$wire length] > [[$victim getWire] length]} {
    set victim $net
  }
}
if {$victim eq ""} {
  puts "clock-wires-fault: no routed clock net in $::env(CLOCK_WIRES_BASE)"
  exit 1
}
odb::dbWire_destroy [$victim getWire]
write_db $::env(CLOCK_WIRES_FAULT_DB)
puts "clock-wires-fault: wire of [$victim getName] destroyed"
