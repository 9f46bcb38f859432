# nets that share their name with an instance take the suffix _net, since a SPEF reader takes NAME:NODE for an
# instance pin and Verilog refuses the pair. the port-tree step of the repair stage named its nets so before commit
# c6d842b. it ran once, on the final route of run T22: openroad -exit -no_init scripts/net_instance_names.tcl
# with NET_NAMES_DB set to the route's database, which is written back in place
read_db $::env(NET_NAMES_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "net_instance_names: ${name}_net exists"
  }
  $net rename ${name}_net
  puts "net_instance_names: $name renamed ${name}_net"
  incr renamed
}
puts "net_instance_names: $renamed nets renamed"
write_db $::env(NET_NAMES_DB)
