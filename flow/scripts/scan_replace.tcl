# swapMaster refuses the scan flop for its extra pins, so each DFFHQN is rebuilt as an SDFH
set block [ord::get_db_block]
set db [ord::get_db]

set port_net [$block findNet scan_en]
if {$port_net eq "NULL"} {
  set port_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $port_net
}

# one buffer at the port, so placement repair can grow a tree below it (buffer_ports skips a port under case analysis)
foreach flavor {L R SL} {
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavor]
  if {$buffer_master ne "NULL"} break
}
set scan_root [odb::dbInst_create $block $buffer_master scan_enable_root]
set scan_enable [odb::dbNet_create $block scan_enable]
[$scan_root findITerm A] connect $port_net
[$scan_root findITerm Y] connect $scan_enable

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[regexp {^(ICG|SDFH)} $name]} continue

  # the reset synchronizers keep their asynchronous flops and stay out of the chains, since test_mode holds them released
  if {[regexp {^DFFASRHQN} $name]} continue

  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    utl::error FLW 601 "[$inst getName] is a $name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # each flop shifts into itself until the chains are stitched
  if {[dict exists $nets QN]} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  incr replaced
}
puts "scan_replace: $replaced flops swapped to SDFH"

# exceptions that named the replaced flops lost their pins with them, so the constraints are read again
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
