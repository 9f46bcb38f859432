source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] ../../flow/scripts/net_ends.tcl]
read_db $::env(ECO_BASE)
set db [ord::get_db]
set block [ord::get_db_block]
set base_dir [file dirname $::env(ECO_BASE)]

# cones can be hundreds of gates deep
interp recursionlimit {} 100000

proc open_netlist {path} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  return [[$netlist_db getChip] getBlock]
}

# sequential cells and macros bound the cones; a master's flags come from the liberty read above
proc is_boundary {master} {
  set name [$master getName]
  if {![info exists ::boundary($name)]} {
    set own [$::db findMaster $name]
    set ::boundary($name) [expr {$own eq "NULL" || [$own isBlock] || [$own isSequential]}]
  }
  return $::boundary($name)
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      lappend found $iterm
    } elseif {$direction eq "input" && [$mterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# cones are compared by simulation, with the same random word on every register output and input port of both
# netlists, so equal words at a pin mean equal logic up to the registers, whatever synthesis made of the gates
# uniform bits miss carries and saturation in wide arithmetic, so each group of 128 patterns ANDs or ORs 1, 3, 5
# or 7 uniform draws to favour runs of ones or zeros
set biases {1 and 3 and 3 or 5 and 5 or 7 and 7 or 1 or}
set mask [expr {(1 << (128 * [llength $biases] / 2)) - 1}]

proc uniform_bits {} {
  set bits 0
  for {set chunk 0} {$chunk < 5} {incr chunk} {
    set bits [expr {($bits << 31) | int(rand() * 2147483648)}]
  }
  return [expr {$bits & ((1 << 128) - 1)}]
}

proc random_word {text} {
  expr {srand([zlib crc32 $text] & 0x7fffffff)}
  set word 0
  foreach {draws kind} $::biases {
    set bits [uniform_bits]
    for {set draw 1} {$draw < $draws} {incr draw} {
      if {$kind eq "and"} {
        set bits [expr {$bits & [uniform_bits]}]
      } else {
        set bits [expr {$bits | [uniform_bits]}]
      }
    }
    set word [expr {($word << 128) | $bits}]
  }
  return $word
}

# each liberty function becomes a proc over the cell's input pins
proc cell_function {master pin} {
  set key "$master $pin"
  if {[info exists ::function($key)]} {
    return $::function($key)
  }
  set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
  set text [string map {! ~ * & + |} [$port function]]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$&} text
  regsub -all {\m1\M} $text {$::mask} text
  set name ::function_[array size ::function]
  proc $name $inputs "expr {($text) & \$::mask}"
  set ::function($key) [list $name $inputs]
  return $::function($key)
}

proc boundary_name {inst} {
  set name [$inst getName]
  if {[info exists ::alias([$inst getBlock],$name)]} {
    return $::alias([$inst getBlock],$name)
  }
  if {[regexp {^(.*/)?_[0-9]+_$} $name -> prefix]} {
    return "${prefix}anonymous [[$inst getMaster] getName]"
  }
  return $name
}

proc net_word {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists ::signature($net)]} {
    return $::signature($net)
  }
  set ::signature($net) 0
  set port [input_port $net]
  set driver [net_driver $net]
  if {$port ne ""} {
    set word [random_word "port [$port getName]"]
  } elseif {$driver eq ""} {
    set word 0
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_boundary $master]} {
      set word [random_word "register [boundary_name $inst] $pin"]
    } else {
      lassign [cell_function [$master getName] $pin] function inputs
      set values {}
      foreach input $inputs {
        lappend values [net_word [[$inst findITerm $input] getNet]]
      }
      set word [$function {*}$values]
    }
  }
  set ::signature($net) $word
  return $word
}

# word of every register data pin and output port; clock pins are left to the tree
proc endpoint_words {netlist} {
  set words [dict create]
  foreach inst [$netlist getInsts] {
    if {![is_boundary [$inst getMaster]]} continue
    foreach iterm [signal_iterms $inst input] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      dict set words [list [$inst getName] [[$iterm getMTerm] getName]] [net_word [$iterm getNet]]
    }
  }
  foreach bterm [$netlist getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    dict set words [list "" [$bterm getName]] [net_word [$bterm getNet]]
  }
  return $words
}

proc unique_name {kind} {
  while 1 {
    set name "eco_${kind}_[incr ::name_count($kind)]"
    if {$kind eq "net"} {
      if {[$::block findNet $name] eq "NULL"} break
    } elseif {[$::block findInst $name] eq "NULL"} {
      break
    }
  }
  return $name
}

set base_netlist [open_netlist $::env(ECO_BASE_NETLIST)]
set new_netlist [open_netlist $::env(ECO_NETLIST)]

# synthesis numbers unnamed registers afresh in every run, so they are paired by module, cell and data words
proc anonymous_groups {netlist words} {
  set groups [dict create]
  foreach inst [$netlist getInsts] {
    if {![regexp {^(.*/)?_[0-9]+_$} [$inst getName]] || ![is_boundary [$inst getMaster]]} continue
    set group [boundary_name $inst]
    foreach iterm [signal_iterms $inst input] {
      set endpoint [list [$inst getName] [[$iterm getMTerm] getName]]
      if {[dict exists $words $endpoint]} {
        lappend group [lindex $endpoint 1] [dict get $words $endpoint]
      }
    }
    dict lappend groups $group [$inst getName]
  }
  return $groups
}

proc own {name} {
  if {[dict exists $::own $name]} {
    return [dict get $::own $name]
  }
  return $name
}

set base_first [endpoint_words $base_netlist]
set new_first [endpoint_words $new_netlist]
set own [dict create]
set base_groups [anonymous_groups $base_netlist $base_first]
set unpaired_base {}
dict for {group names} [anonymous_groups $new_netlist $new_first] {
  set partners {}
  if {[dict exists $base_groups $group]} {
    set partners [lsort [dict get $base_groups $group]]
    dict unset base_groups $group
  }
  foreach name [lsort $names] partner $partners {
    if {$name eq ""} {
      lappend unpaired_base $partner
    } elseif {$partner eq ""} {
      dict set own $name [unique_name register]
    } else {
      dict set own $name $partner
    }
  }
}
dict for {group names} $base_groups {
  lappend unpaired_base {*}$names
}
# of equal registers synthesis keeps one, not always the same: a new name with the data, cell and clock of a
# base register takes that register, preferably one that the new netlist dropped
proc register_key {inst words} {
  set key [list [[$inst getMaster] getName]]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set port [input_port [$clock getNet]]
    set driver [net_driver [$clock getNet]]
    if {$port ne ""} {
      lappend key [$port getName]
    } elseif {$driver ne ""} {
      lappend key [[$driver getInst] getName]
    }
  }
  foreach iterm [signal_iterms $inst input] {
    set endpoint [list [$inst getName] [[$iterm getMTerm] getName]]
    if {[dict exists $words $endpoint]} {
      lappend key [lindex $endpoint 1] [dict get $words $endpoint]
    }
  }
  return $key
}

set equals [dict create]
foreach inst [$base_netlist getInsts] {
  set name [$inst getName]
  if {![is_boundary [$inst getMaster]] || [[$inst getMaster] isBlock] || [regexp {^(.*/)?_[0-9]+_$} $name]} continue
  set rank [expr {[$new_netlist findInst $name] eq "NULL" ? 0 : 1}]
  dict lappend equals [register_key $inst $base_first] [list $rank $name]
}
set merged 0
foreach inst [$new_netlist getInsts] {
  set name [$inst getName]
  if {![is_boundary [$inst getMaster]] || [[$inst getMaster] isBlock] || [regexp {^(.*/)?_[0-9]+_$} $name]} continue
  if {[$base_netlist findInst $name] ne "NULL"} continue
  set key [register_key $inst $new_first]
  if {![dict exists $equals $key]} continue
  set candidates [lsort -integer -index 0 [dict get $equals $key]]
  dict set own $name [lindex $candidates 0 1]
  dict set equals $key [lrange $candidates 1 end]
  if {[llength [dict get $equals $key]] == 0} {
    dict unset equals $key
  }
  incr merged
}

set netlist_name [dict create]
dict for {name partner} $own {
  dict set netlist_name $partner $name
  set alias($new_netlist,$name) $partner
}
proc netlist_inst {name} {
  if {[dict exists $::netlist_name $name]} {
    set name [dict get $::netlist_name $name]
  }
  return [$::new_netlist findInst $name]
}
puts "eco: [expr {[dict size $own] - $merged}] unnamed registers paired or renamed, [llength $unpaired_base] of the base left unpaired"
puts "eco: $merged new register names taken by equal registers of the base"

# second pass with the pairs in place; the base netlist takes its own names for the unnamed registers
array unset signature
foreach inst [$base_netlist getInsts] {
  if {[regexp {^(.*/)?_[0-9]+_$} [$inst getName]]} {
    set alias($base_netlist,[$inst getName]) [$inst getName]
  }
}
set base_words [endpoint_words $base_netlist]
set new_words [dict create]
dict for {endpoint word} [endpoint_words $new_netlist] {
  dict set new_words [list [own [lindex $endpoint 0]] [lindex $endpoint 1]] $word
}

# routed nets of the base by word, as candidates for reuse; a candidate is taken only once a SAT proof has shown
# it equal to the new net over the shared registers and ports (on run E1 reuse by word alone left lane.overflow
# different from the patched synthesis, because two nets differed only where rounding crosses the bound)
foreach inst [$block getInsts] {
  if {[regexp {^(.*/)?_[0-9]+_$} [$inst getName]]} {
    set alias($block,[$inst getName]) [$inst getName]
  }
}
set reuse [expr {![env_var_equals ECO_REUSE 0]}]
set reusable [dict create]
foreach net [expr {$reuse ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [net_driver $net]
  if {$driver eq "" || [is_boundary [[$driver getInst] getMaster]]} continue
  set word [net_word $net]
  if {$word == 0 || $word == $mask} continue
  dict lappend reusable $word $net
}

# liberty function of an output pin as a verilog expression over the given input wires
proc function_text {master pin wires} {
  set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
  set text ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]+} [$port function]] {
    if {$token eq "VDD"} {
      append text "1'b1"
    } elseif {$token eq "VSS"} {
      append text "1'b0"
    } elseif {[regexp {^[A-Za-z_]} $token]} {
      append text [dict get $wires $token]
    } else {
      regsub -all {\m1\M} [string map {! ~ * & + |} $token] {1'b1} token
      regsub -all {\m0\M} $token {1'b0} token
      append text $token
    }
  }
  return $text
}

# a cone as verilog assignments back to registers and ports, whose names are shared by both netlists
proc cone_wire {net} {
  if {$net eq "NULL"} {
    return "1'b0"
  }
  if {[dict exists $::cone_wires $net]} {
    return [dict get $::cone_wires $net]
  }
  set port [input_port $net]
  set driver [net_driver $net]
  if {$port ne ""} {
    set wire [cone_leaf "port [$port getName]"]
  } elseif {$driver eq ""} {
    set wire "1'b0"
  } elseif {[is_boundary [[$driver getInst] getMaster]]} {
    set wire [cone_leaf "register [boundary_name [$driver getInst]] [[$driver getMTerm] getName]"]
  } else {
    if {[incr ::cone_gates] > $::cone_limit} {
      error "cone over $::cone_limit gates"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set wires [dict create]
    foreach input [lindex [cell_function $master $pin] 1] {
      if {$input ni {VDD VSS}} {
        dict set wires $input [cone_wire [[$inst findITerm $input] getNet]]
      }
    }
    set wire "g[incr ::cone_count]"
    lappend ::cone_lines "  wire $wire = [function_text $master $pin $wires];"
  }
  dict set ::cone_wires $net $wire
  return $wire
}

proc cone_leaf {name} {
  if {![dict exists $::cone_leaves $name]} {
    dict set ::cone_leaves $name "leaf[dict size $::cone_leaves]"
  }
  return [dict get $::cone_leaves $name]
}

# proof that a routed net of the base equals a net of the new netlist; a failed, undecided or timed-out proof
# refuses the pair
set cone_limit 20000
set proof_dir $::env(OBJECTS_DIR)/eco_proofs
file mkdir $proof_dir
set proof_log [open $::env(REPORTS_DIR)/eco_reuse.txt w]
set proofs [dict create]
set proof_files 0
array set proof_count {proven 0 differ 0 undecided 0}

proc proven_equal {base_net new_net {again 0}} {
  set key [list $base_net $new_net]
  if {!$again && [dict exists $::proofs $key]} {
    return [dict get $::proofs $key]
  }
  set ::cone_wires [dict create]
  set ::cone_leaves [dict create]
  set ::cone_lines {}
  set ::cone_gates 0
  set result undecided
  if {[catch {
    set base_wire [cone_wire $base_net]
    set new_wire [cone_wire $new_net]
  } message]} {
    set detail $message
  } else {
    set file $::proof_dir/pair[incr ::proof_files].v
    set stream [open $file w]
    set ports [lmap leaf [dict values $::cone_leaves] {set leaf "input $leaf"}]
    puts $stream "module pair([join [concat $ports {{output diff}}] {, }]);"
    puts $stream [join $::cone_lines \n]
    puts $stream "  assign diff = $base_wire ^ $new_wire;\nendmodule"
    close $stream
    set yosys [expr {[info exists ::env(YOSYS_EXE)] ? $::env(YOSYS_EXE) : "yosys"}]
    set failed [catch {exec $yosys -q -l $file.log -p "read_verilog $file; sat -prove diff 0 -verify -timeout 60 pair"} output]
    set text ""
    if {[file exists $file.log]} {
      set stream [open $file.log]
      set text [read $stream]
      close $stream
    }
    if {!$failed && [string match "*no model found: SUCCESS!*" $text]} {
      set result proven
    } elseif {[string match "*model found: FAIL!*" $text]} {
      set result differ
    }
    set detail "[dict size $::cone_leaves] leaves, $::cone_gates gates, [file tail $file]"
  }
  incr ::proof_count($result)
  puts $::proof_log [list $result [$base_net getName] [$new_net getName] $detail]
  dict set ::proofs $key [expr {$result eq "proven"}]
  return [dict get $::proofs $key]
}

# the first candidate of the new net's word that is proven equal, or none
proc reused_net {net} {
  set word [net_word $net]
  if {![dict exists $::reusable $word]} {
    return ""
  }
  set candidates [lsort -integer -index 0 [lmap candidate [dict get $::reusable $word] {
    list [llength [$candidate getITerms]] $candidate
  }]]
  foreach candidate [lmap pair [lrange $candidates 0 2] {lindex $pair 1}] {
    if {[proven_equal $candidate $net]} {
      return $candidate
    }
  }
  return ""
}

# changed endpoints: a new word, a new register, or a register named by the patch
set changed {}
dict for {endpoint word} $new_words {
  if {![dict exists $base_words $endpoint] || [dict get $base_words $endpoint] != $word} {
    lappend changed $endpoint
  }
}
set compared [llength $changed]
foreach pattern [env_var_or_empty ECO_REGISTERS] {
  set matched 0
  foreach endpoint [dict keys $new_words] {
    if {[string match $pattern [lindex $endpoint 0]]} {
      lappend changed $endpoint
      incr matched
    }
  }
  if {!$matched} {
    utl::warn FLW 701 "no register of the new netlist matches $pattern"
  }
}
# simulation can miss a deep decode (a status bit behind an address match), but whatever reads a register that the
# base lacks has changed
set front {}
foreach inst [$new_netlist getInsts] {
  if {![is_boundary [$inst getMaster]] || [$block findInst [own [$inst getName]]] ne "NULL"} continue
  foreach iterm [signal_iterms $inst output] {
    if {[$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
set reached [dict create]
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $reached $net]} continue
  dict set reached $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_boundary [$inst getMaster]]} {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend changed [list [own [$inst getName]] [[$iterm getMTerm] getName]]
      }
      continue
    }
    foreach output [signal_iterms $inst output] {
      if {[$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend changed [list "" [$bterm getName]]
    }
  }
}

set changed [lsort -unique $changed]
set changed_registers [lsort -unique [lsearch -all -inline -not -exact [lmap endpoint $changed {lindex $endpoint 0}] ""]]
puts "eco: $compared endpoints differ from the base netlist, [llength $changed] endpoints on [llength $changed_registers] registers taken"

# registers that the new netlist drops
set dropped {}
foreach inst [$base_netlist getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![is_boundary [$inst getMaster]] || [$block findInst $name] eq "NULL"} continue
  if {[dict exists $netlist_name $name]} continue
  if {[regexp {^(.*/)?_[0-9]+_$} $name]} {
    if {[lsearch -exact $unpaired_base $name] >= 0} {
      lappend dropped $name
    }
  } elseif {[$new_netlist findInst $name] eq "NULL"} {
    lappend dropped $name
  }
}

# state of the base, to count moves and list the cells that stay
set base_count 0
set base_locations [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
  incr base_count
  dict set base_locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [unique_name net]]
    $iterm connect $net
  }
  return $net
}

# new registers, as scan flops where the base has them
set new_cells {}
set new_registers {}
set reused 0
set new_names [dict create]
foreach name $changed_registers {
  if {[$block findInst $name] ne "NULL"} continue
  set master_name [[[netlist_inst $name] getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    set master_name SDFHx${drive}_ASAP7_75t_${flavor}
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend new_cells $inst
  lappend new_registers $name
  dict set new_names $name 1
}

# the base's input ports feed their logic through the flow's port buffers, so a copied gate joins the net behind
# them (run E2 hung copied reset gates on rst_n itself)
proc buffered_port_net {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set next [output_net_of $inst]
    if {$next eq ""} break
    set net $next
  }
  return $net
}

proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# copy of a new-netlist net into the base, gate by gate back to registers and ports; synthesis's buffers are
# skipped, and the repair below buffers what the placed copy needs
proc copied_net {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::copied($net)]} {
    return $::copied($net)
  }
  set port [input_port $net]
  set driver [net_driver $net]
  if {$port ne ""} {
    set own [buffered_port_net [[$::block findBTerm [$port getName]] getNet]]
  } elseif {$driver eq ""} {
    set own ""
  } elseif {[is_boundary [[$driver getInst] getMaster]]} {
    set inst [$::block findInst [own [[$driver getInst] getName]]]
    if {$inst eq "NULL"} {
      utl::error FLW 702 "[[$driver getInst] getName] is in neither the base nor the changed registers"
    }
    set own [output_net [$inst findITerm [[$driver getMTerm] getName]]]
  } elseif {[set own [reused_net $net]] ne ""} {
    incr ::reused
  } elseif {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set own [copied_net [[lindex [signal_iterms [$driver getInst] input] 0] getNet]]
  } else {
    set source [$driver getInst]
    set copy [odb::dbInst_create $::block [$::db findMaster [[$source getMaster] getName]] [unique_name cell]]
    lappend ::new_cells $copy
    dict set ::new_names [$copy getName] 1
    foreach iterm [signal_iterms $source output] {
      if {[$iterm getNet] eq "NULL"} continue
      set ::copied([$iterm getNet]) [output_net [$copy findITerm [[$iterm getMTerm] getName]]]
    }
    foreach iterm [signal_iterms $source input] {
      set input [copied_net [$iterm getNet]]
      if {$input ne ""} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input
      }
    }
    return $::copied($net)
  }
  set ::copied($net) $own
  return $own
}

# a base gate whose output serves only a changed pin is kept and rewired wherever the new netlist has a gate of
# the same function there, so that the copy starts below the unchanged muxes and reset gates of the output stage
proc output_functions {inst} {
  set key {}
  foreach iterm [signal_iterms $inst output] {
    set pin [[$iterm getMTerm] getName]
    lappend key $pin [[[sta::find_liberty_cell [[$inst getMaster] getName]] find_liberty_port $pin] function]
  }
  return $key
}

proc only_load {net load} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ne $load} {
      return 0
    }
  }
  return 1
}

proc same_function {base_net new_net} {
  expr {$base_net ne "NULL" && $new_net ne "NULL" && [net_word $base_net] == [net_word $new_net]
    && [proven_equal $base_net $new_net]}
}

set rewired 0
proc rewire {base_net new_net load} {
  if {$base_net eq "NULL" || $new_net eq "NULL" || [info exists ::copied($new_net)] || [input_port $new_net] ne ""
      || [$base_net getSigType] ne "SIGNAL" || ![only_load $base_net $load]} {
    return 0
  }
  set base_driver [net_driver $base_net]
  set new_driver [net_driver $new_net]
  if {$base_driver eq "" || $new_driver eq ""} {
    return 0
  }
  set base_inst [$base_driver getInst]
  set new_inst [$new_driver getInst]
  if {[is_boundary [$base_inst getMaster]] || [is_boundary [$new_inst getMaster]] || [$base_inst isDoNotTouch]
      || [dict exists $::new_names [$base_inst getName]] || [llength [signal_iterms $base_inst output]] != 1
      || [[$base_driver getMTerm] getName] ne [[$new_driver getMTerm] getName]
      || [output_functions $base_inst] ne [output_functions $new_inst]} {
    return 0
  }
  set ::copied($new_net) $base_net
  foreach iterm [signal_iterms $base_inst input] {
    set base_input [$iterm getNet]
    set new_input [[$new_inst findITerm [[$iterm getMTerm] getName]] getNet]
    if {[same_function $base_input $new_input] || [rewire $base_input $new_input $iterm]} continue
    set input [copied_net $new_input]
    touch $base_input
    if {$base_input ne "NULL"} {
      lappend ::released [$base_input getName]
      $iterm disconnect
    }
    if {$input ne ""} {
      $iterm connect $input
      touch $input
    }
  }
  touch $base_net
  incr ::rewired
  return 1
}

# where the new netlist restructured the gates next to a register, the base's own gates can still serve: an input
# pin of the endpoint's cone is cut over to a copied net of the new cone when every endpoint that the pin reaches
# then takes its new word, and the cut stays only once those endpoints are proven
proc fanout_of {net} {
  set nets [dict create]
  set ends {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list "" [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_boundary [$inst getMaster]]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
          lappend ends [list [$inst getName] [[$iterm getMTerm] getName]]
        }
        continue
      }
      foreach output [signal_iterms $inst output] {
        if {[$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return [list $nets [lsort -unique $ends]]
}

proc trial_word {net fanout} {
  if {$net eq "NULL" || ![dict exists $fanout $net]} {
    return [net_word $net]
  }
  if {[info exists ::trial($net)]} {
    return $::trial($net)
  }
  set driver [net_driver $net]
  set inst [$driver getInst]
  lassign [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] function inputs
  set values {}
  foreach input $inputs {
    set iterm [$inst findITerm $input]
    if {$iterm eq $::cut_pin} {
      lappend values $::cut_word
    } else {
      lappend values [trial_word [$iterm getNet] $fanout]
    }
  }
  set ::trial($net) [$function {*}$values]
  return $::trial($net)
}

proc endpoint_net {block end} {
  lassign $end name pin
  if {$name eq ""} {
    return [[$block findBTerm $pin] getNet]
  }
  if {$block eq $::new_netlist} {
    return [[[netlist_inst $name] findITerm $pin] getNet]
  }
  return [[[$block findInst $name] findITerm $pin] getNet]
}

# input pins of the gates in a cone, nearest first, and the nets of a cone
proc cone_pins {net depth} {
  set pins {}
  set seen [dict create]
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $level]} {incr step} {
    set next {}
    foreach net $level {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [net_driver $net]
      if {$driver eq "" || [input_port $net] ne "" || [is_boundary [[$driver getInst] getMaster]]
          || [llength [signal_iterms [$driver getInst] output]] != 1} continue
      foreach iterm [signal_iterms [$driver getInst] input] {
        lappend pins $iterm
        lappend next [$iterm getNet]
      }
    }
    set level $next
  }
  return $pins
}

proc cone_nets {net depth} {
  set found [list $net]
  foreach iterm [cone_pins $net $depth] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $found} {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

set cut_done [dict create]
set cuts 0
set cut_pin ""
set cut_word 0
# whether a net's cone reads any of the given nets, which a cut into them would close into a loop
proc feeds_from {net nets} {
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    if {[dict exists $nets $net]} {
      return 1
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq "" || [is_boundary [[$driver getInst] getMaster]]} continue
    foreach iterm [signal_iterms [$driver getInst] input] {
      lappend front [$iterm getNet]
    }
  }
  return 0
}

# gates that copying a net would add, counting nets already copied or with a reuse candidate as free
proc copy_cost {net} {
  if {$net eq "NULL" || [dict exists $::cost_seen $net] || [info exists ::copied($net)]} {
    return 0
  }
  dict set ::cost_seen $net 1
  set driver [net_driver $net]
  if {$driver eq "" || [input_port $net] ne "" || [is_boundary [[$driver getInst] getMaster]]
      || [dict exists $::reusable [net_word $net]]} {
    return 0
  }
  set cost [expr {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] ? 0 : 1}]
  foreach iterm [signal_iterms [$driver getInst] input] {
    incr cost [copy_cost [$iterm getNet]]
  }
  return $cost
}

# every pin and net that fits is weighed by the gates its copy adds, and the cheapest proven one is taken
proc cut_over {term new_net} {
  set new_cone [cone_nets $new_net 6]
  set options {}
  set depth 0
  foreach pin [cone_pins [$term getNet] 4] {
    incr depth
    set old [$pin getNet]
    if {$old eq "NULL" || [$old getSigType] ne "SIGNAL"} continue
    set output [[lindex [signal_iterms [$pin getInst] output] 0] getNet]
    if {$output eq "NULL"} continue
    lassign [fanout_of $output] fanout ends
    set fits [llength $ends]
    foreach end $ends {
      if {$end ni $::changed || [dict exists $::cut_done $end]} {
        set fits 0
      }
    }
    if {!$fits} continue
    foreach candidate $new_cone {
      set ::cut_word [net_word $candidate]
      if {$::cut_word == [net_word $old]} continue
      set ::cut_pin $pin
      array unset ::trial
      set fits 1
      foreach end $ends {
        if {[trial_word [endpoint_net $::block $end] $fanout] != [dict get $::new_words $end]} {
          set fits 0
          break
        }
      }
      set ::cut_pin ""
      if {$fits} {
        set ::cost_seen [dict create]
        lappend options [list [copy_cost $candidate] [expr {-$depth}] $pin $candidate $fanout $ends]
      }
    }
  }
  foreach option [lsort -integer -index 0 [lsort -integer -index 1 $options]] {
    lassign $option cost depth pin candidate fanout ends
    set old [$pin getNet]
    set copy [copied_net $candidate]
    if {$copy eq "" || [feeds_from $copy $fanout]} continue
    $pin disconnect
    $pin connect $copy
    set fits 1
    foreach end $ends {
      if {![proven_equal [endpoint_net $::block $end] [endpoint_net $::new_netlist $end] 1]} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      $pin disconnect
      $pin connect $old
      lappend ::released [$copy getName]
      continue
    }
    touch $old
    touch $copy
    lappend ::released [$old getName]
    foreach net [dict keys $fanout] {
      unset -nocomplain ::signature($net)
    }
    foreach end $ends {
      dict set ::cut_done $end 1
    }
    incr ::cuts
    return 1
  }
  return 0
}

# changed endpoints move to their copied cones; the nets they leave are swept below
set released {}
foreach endpoint $changed {
  lassign $endpoint name pin
  if {$name eq ""} {
    set new_net [[$new_netlist findBTerm $pin] getNet]
    set term [$block findBTerm $pin]
  } else {
    set new_net [[[netlist_inst $name] findITerm $pin] getNet]
    set term [[$block findInst $name] findITerm $pin]
    if {$term eq "NULL"} {
      utl::error FLW 707 "$name has no pin $pin in the base"
    }
  }
  if {[dict exists $cut_done $endpoint]} continue
  set old [$term getNet]
  if {$reuse && $name ne "" && ([same_function $old $new_net] || [rewire $old $new_net $term]
      || [cut_over $term $new_net])} continue
  set net [copied_net $new_net]
  if {$old eq $net} continue
  touch $old
  if {$old ne "NULL"} {
    lappend released [$old getName]
    $term disconnect
  }
  if {$net ne ""} {
    $term connect $net
  }
}

# first guess for each new cell: the mean of its placed neighbours, high-fanout nets left out
proc neighbour_point {inst guesses} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [concat [signal_iterms $inst output] [signal_iterms $inst input]] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $guesses [$neighbour getName]]} {
        lassign [dict get $guesses [$neighbour getName]] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [$neighbour getLocation] x y
        }
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set guesses [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set point [neighbour_point $inst $guesses]
    if {$point ne ""} {
      dict set guesses [$inst getName] $point
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $guesses [$inst getName]]} {
    utl::error FLW 703 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $guesses [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a synchronizer's first stage keeps its own second stage behind it in the chain
proc chain_successor {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list iterm $iterm]
      }
      set inst [$iterm getInst]
      set outputs [signal_iterms $inst output]
      if {![is_boundary [$inst getMaster]] && [llength [signal_iterms $inst input]] == 1 && [llength $outputs] == 1
          && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm]
      }
    }
  }
  return ""
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# chains of the base, from its own listing or traced from the scan inputs before any flop joins them
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[input_port $net] ne ""} {
      return [[input_port $net] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set driver_inst [$driver getInst]
    set next [$driver_inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver_inst findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

set base_chain_lines {}
if {[file exists $base_dir/scan_chains.txt]} {
  set stream [open $base_dir/scan_chains.txt]
  set base_chain_lines [split [string trim [read $stream]] \n]
  close $stream
} else {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![string match scan_in* $bterm]} continue
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set clock ""
    while 1 {
      lassign [chain_successor $net] kind next
      if {$kind ne "iterm" || $length > 100000} break
      if {$clock eq ""} {
        set clock [clock_port [$next getInst]]
      }
      incr length
      set net [[[$next getInst] findITerm QN] getNet]
    }
    if {$kind ne "bterm"} {
      utl::error FLW 714 "base chain from $bterm breaks after $length flops"
    }
    lappend base_chain_lines [list $bterm [$next getName] $clock $length]
  }
}

# new flops: the clock leaf of the nearest register on the same clock, and the chain behind the nearest scan flop
foreach name $new_registers {
  set inst [$block findInst $name]
  set point [$inst getLocation]
  set clock_net [[[netlist_inst $name] findITerm CLK] getNet]
  set leaf_owner ""
  set scan_owner ""
  foreach iterm [$clock_net getITerms] {
    set sibling [$block findInst [own [[$iterm getInst] getName]]]
    if {$sibling eq "NULL" || [dict exists $new_names [$sibling getName]]} continue
    if {[$sibling findITerm CLK] eq "NULL" || [[$sibling findITerm CLK] getNet] eq "NULL"} continue
    set reach [distance $sibling $point]
    if {$leaf_owner eq "" || $reach < $leaf_reach} {
      set leaf_owner $sibling
      set leaf_reach $reach
    }
    if {![string match SDFH* [[$sibling getMaster] getName]] || [regexp {_sync\.stage\$} [$sibling getName]]} continue
    if {$scan_owner ne "" && $reach >= $scan_reach} continue
    if {[chain_successor [[$sibling findITerm QN] getNet]] eq ""} continue
    set scan_owner $sibling
    set scan_reach $reach
  }
  if {$leaf_owner eq ""} {
    utl::error FLW 704 "no placed register shares the clock of $name"
  }
  set leaf [[$leaf_owner findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts "eco: $name on clock leaf [$leaf getName] of [$leaf_owner getName]"

  if {[$inst findITerm SI] eq "NULL"} continue
  if {$scan_owner eq ""} {
    utl::error FLW 705 "no scan flop on the clock of $name to follow"
  }
  set owner_output [[$scan_owner findITerm QN] getNet]
  lassign [chain_successor $owner_output] kind next
  set link [$next getNet]
  set output [output_net [$inst findITerm QN]]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$scan_owner findITerm SE] getNet]
  $next disconnect
  $next connect $output
  foreach net [list $link $output [[$scan_owner findITerm SE] getNet]] {
    touch $net
  }
  puts "eco: $name in the chain after [$scan_owner getName]"
}

set removed {}

# a dropped register leaves its chain bridged, unless its output still has loads outside the chain, which are in
# no changed cone and keep it
foreach name $dropped {
  set inst [$block findInst $name]
  set output [$inst findITerm QN]
  set loads 0
  foreach iterm [signal_iterms $inst output] {
    if {[$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} continue
      set buffer [$load getInst]
      if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        set next [lindex [chain_successor [[lindex [signal_iterms $buffer output] 0] getNet]] 0]
        set through [llength [[[lindex [signal_iterms $buffer output] 0] getNet] getITerms]]
        if {$next ne "" && $through == 2} continue
      }
      incr loads
    }
  }
  if {$loads} {
    puts "eco: $name kept for $loads loads"
    continue
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    lassign [chain_successor [$output getNet]] kind next
    if {$kind ne ""} {
      set link [[$inst findITerm SI] getNet]
      $next disconnect
      $next connect $link
      touch $link
    }
  }
  foreach iterm [signal_iterms $inst input] {
    if {[[$iterm getMTerm] getName] in {D}} {
      lappend released [[$iterm getNet] getName]
    }
    touch [$iterm getNet]
  }
  foreach iterm [signal_iterms $inst output] {
    touch [$iterm getNet]
    lappend released [[$iterm getNet] getName]
  }
  odb::dbInst_destroy $inst
  lappend removed $name
  puts "eco: $name removed"
}

# sweep gates whose outputs drive nothing, back along their inputs
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set swept 0
set work [lsort -unique $released]
while {[llength $work]} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[is_boundary [$inst getMaster]] || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
  set live 0
  foreach iterm [signal_iterms $inst output] {
    if {[has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} continue
  set outputs [lmap iterm [signal_iterms $inst output] {$iterm getNet}]
  foreach iterm [signal_iterms $inst input] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      lappend work [[$iterm getNet] getName]
    }
  }
  dict unset base_locations [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  incr swept
}

# the copy keeps synthesis's drive strengths and no buffers, so the new nets are repaired for slew and load with
# 20% margin on placement estimates. nets without a new pin are held, and so is every base cell but the loads of
# the free nets, because the resizer cannot buffer in front of a held load pin (RSZ-3006)
read_sdc $base_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set held {}
set free_cells [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set free 1
      break
    }
  }
  if {$free} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        dict set free_cells [[$iterm getInst] getName] 1
      }
    }
  } else {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set length_limit {}
if {[info exists ::env(ROUTED_MAX_WIRE_LENGTH)]} {
  set length_limit [list -max_wire_length $::env(ROUTED_MAX_WIRE_LENGTH)]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20 {*}$length_limit -verbose
foreach object $held {
  $object setDoNotTouch 0
}
set repair_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    dict set new_names $name 1
    incr repair_buffers
  } elseif {![dict exists $new_names $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    utl::warn FLW 712 "base cell $name resized from [dict get $before $name] to [[$inst getMaster] getName]"
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
report_check_types -max_slew -max_capacitance -violators

# the patched base must now match the new netlist at every endpoint, under the same patterns
array unset signature
foreach inst [$block getInsts] {
  if {[regexp {^(.*/)?_[0-9]+_$} [$inst getName]]} {
    set alias($block,[$inst getName]) [$inst getName]
  }
}
set scan_outputs [lmap line $base_chain_lines {lindex $line 1}]
set mismatches {}
dict for {endpoint word} $new_words {
  lassign $endpoint name pin
  if {$name eq "" && $pin in $scan_outputs} continue
  if {$name eq ""} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set net [[[$block findInst $name] findITerm $pin] getNet]
  }
  if {[net_word $net] != $word} {
    lappend mismatches $endpoint
  }
}
# every changed endpoint is proven as well, afresh, because rewiring changed the base's own cones
set reuse_counts [list $proof_count(proven) $proof_count(differ) $proof_count(undecided)]
set proofs [dict create]
set unproven {}
foreach endpoint [expr {$reuse ? $changed : {}}] {
  lassign $endpoint name pin
  if {$name eq "" && $pin in $scan_outputs} continue
  if {$name eq ""} {
    set base_net [[$block findBTerm $pin] getNet]
    set new_net [[$new_netlist findBTerm $pin] getNet]
  } else {
    set base_net [[[$block findInst $name] findITerm $pin] getNet]
    set new_net [[[netlist_inst $name] findITerm $pin] getNet]
  }
  if {![proven_equal $base_net $new_net 1]} {
    lappend unproven $endpoint
  }
}
if {[llength $unproven]} {
  utl::error FLW 713 "[llength $unproven] changed endpoints not proven equal to the new netlist: [lrange $unproven 0 9]"
}
puts "eco: [expr {$reuse ? [llength $changed] : 0}] changed endpoints proven equal to the new netlist"
if {[llength $mismatches]} {
  utl::error FLW 709 "[llength $mismatches] endpoints of the patched base differ from the new netlist: [lrange $mismatches 0 9]"
}
puts "eco: all [dict size $new_words] endpoints match the new netlist in simulation"
close $proof_log
puts "eco: $rewired base gates kept and rewired, $cuts base pins cut over to copies"
lassign $reuse_counts proven differ undecided
puts "eco: $reused nets of the base reused; proofs of candidates: $proven proven, $differ differ, $undecided undecided"
puts "eco: [llength $new_cells] cells added ([llength $new_registers] registers, $repair_buffers by repair), $swept gates swept, [llength $removed] registers removed"

# only the new cells move: the rest is locked through legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set moved 0
dict for {name location} $base_locations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $location} {
    incr moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
# the top's route stopped on DRT-1231 in runs TE1 to TE3 when a later pass ripped up a base net that had kept its
# wires on a flop one row from a new cell, and the pin had no access point. with ECO_REROUTE_NEIGHBOURS the nets of
# every base cell within a row of a new cell are routed from the start
if {[env_var_exists_and_non_empty ECO_REROUTE_NEIGHBOURS] && $::env(ECO_REROUTE_NEIGHBOURS)} {
  set reach [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set neighbours 0
  set before [dict size $touched]
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr neighbours
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
          }
        }
        break
      }
    }
  }
  puts "eco: $neighbours base cells within a row of a new cell, [expr {[dict size $touched] - $before}] more nets to route"
}

set limit [expr {$base_count / 100}]
puts "eco: $moved of $base_count base instances moved (limit $limit)"
if {$moved > $limit} {
  utl::error FLW 706 "$moved instances moved, more than 1% of the base"
}

# every net whose pins changed or moved is routed again
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr unrouted
}
puts "eco: $unrouted nets to route"

# incremental routing left the changed nets on their old guides, so a plain global route routes them with the
# routed nets as blockages, and the routed nets then get their own guides back
source [file join [file dirname [info script]] ../../flow/scripts/unrouted_guides.tcl]
guide_unrouted_nets $::env(REPORTS_DIR)/eco_congestion.rpt

# every pin of a changed net must lie within a gcell of its new guides, or the router patches across macros
set uncovered {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set inside 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set reach [expr {min([$box dx], [$box dy])}]
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach
          && $y <= [$box yMax] + $reach} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend uncovered $name
      break
    }
  }
}
if {[llength $uncovered]} {
  utl::warn FLW 710 "[llength $uncovered] changed nets have pins outside their guides: [lrange $uncovered 0 9]"
}

set listing [open $::env(RESULTS_DIR)/eco_registers.txt w]
foreach name $changed_registers {
  puts $listing [list [expr {[dict exists $new_names $name] ? "new" : "changed"}] $name]
}
foreach name $removed {
  puts $listing [list removed $name]
}
close $listing

# chains traced again from their ports
set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $base_chain_lines {
  lassign $line scan_in scan_out clock base_length
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  while 1 {
    lassign [chain_successor $net] kind next
    if {$kind eq "bterm" && [$next getName] eq $scan_out} break
    if {$kind ne "iterm" || $length > 100000} {
      utl::error FLW 708 "chain from $scan_in breaks after $length flops"
    }
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
  }
  puts $chains "$scan_in $scan_out $clock $length"
  puts "eco: chain $scan_in to $scan_out, $length flops (base $base_length)"
}
close $chains

write_db $::env(RESULTS_DIR)/5_eco_place.odb
file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/5_eco_place.sdc
