# an input port's fan-out cone built again from the port. every buffer and inverter behind the port goes, and a
# buffer and an inverter beside the port drive the loads of each polarity, one pair for the loads within
# PORT_TREE_REACH um of the port and one for those beyond. a gate fed so that lies beyond that reach, while loads
# behind it lie within it, gets a copy beside those loads, which take it; a gate left without loads of its own is
# moved there instead. repair_design then buffers the new nets by location. in run T21 the placer put the gates that
# join row_out_ready with the east port's queue control in the middle of the core, so the port's 128 data registers
# by the east edge were reached through them, 180 um away and back (14 cells, 511 ps at SS)
proc port_tree_cell {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc port_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "port_tree_rebuild: [$inst getName] has no output"
}

# the buffers and inverters behind a net, and its other loads with the number of inversions ahead of them
proc port_tree_walk {net parity cells_var loads_var} {
  upvar $cells_var cells $loads_var loads
  if {[llength [$net getBTerms]] > 0 && [input_port $net] eq ""} {
    error "port_tree_rebuild: [$net getName] drives a port"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[port_tree_cell $inst]} {
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        error "port_tree_rebuild: [$inst getName] behind [$net getName] is held"
      }
      lappend cells $inst
      set flip [string match INV* [[$inst getMaster] getName]]
      port_tree_walk [[port_tree_output $inst] getNet] [expr {$parity ^ $flip}] cells loads
    } else {
      lappend loads [list $iterm $parity]
    }
  }
}

# takes the buffers and inverters off a net and returns its other loads, disconnected, with their polarity
proc port_tree_strip {net} {
  set cells {}
  set loads {}
  port_tree_walk $net 0 cells loads
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  # a net between two removed cells empties only when the second goes, and an empty net would keep its wires
  set outputs {}
  foreach inst $cells {
    lappend outputs [[port_tree_output $inst] getNet]
    odb::dbInst_destroy $inst
  }
  foreach out [lsort -unique $outputs] {
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "port_tree_rebuild: [$net getName] keeps [[$iterm getInst] getName] after its tree was removed"
    }
  }
  return [list [llength $cells] $loads]
}

proc port_tree_cell_at {name master x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "port_tree_rebuild: $name exists"
  }
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# loads of both polarities on a net: the inverted ones through one new inverter at (x, y)
proc port_tree_connect {net loads name x y} {
  set inverted {}
  foreach load $loads {
    lassign $load iterm parity
    if {$parity} {
      lappend inverted $iterm
    } else {
      $iterm connect $net
    }
  }
  if {[llength $inverted] > 0} {
    set master [[ord::get_db] findMaster $::env(PORT_TREE_INVERTER)]
    set inverter [port_tree_cell_at ${name}_inv $master $x $y]
    set out [odb::dbNet_create [ord::get_db_block] ${name}_inv_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $out
    foreach iterm $inverted {
      $iterm connect $out
    }
  }
  return [llength $inverted]
}

proc port_tree_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {(abs($ix - $x) + abs($iy - $y)) / double([[ord::get_db_block] getDefUnits])}]
}

# loads within reach of (x, y) and those beyond it
proc port_tree_reach {loads x y reach} {
  set near {}
  set far {}
  foreach load $loads {
    if {[port_tree_distance [[lindex $load 0] getInst] $x $y] <= $reach} {
      lappend near $load
    } else {
      lappend far $load
    }
  }
  return [list $near $far]
}

proc rebuild_port_tree {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "port_tree_rebuild: no input port $port_name"
  }
  set reach $::env(PORT_TREE_REACH)
  set port_net [$bterm getNet]
  lassign [port_tree_strip $port_net] removed loads
  if {[llength $loads] == 0} {
    error "port_tree_rebuild: $port_name drives no load"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # loads within reach and beyond it get a branch each, so that the far branch carries none of the near loads
  set stem port_tree_$port_name
  lassign [port_tree_reach $loads $x $y $reach] near far
  foreach branch {near far} {
    if {[llength [set $branch]] == 0} continue
    set name ${stem}_$branch
    set buffer [port_tree_cell_at $name [[ord::get_db] findMaster $::env(PORT_TREE_BUFFER)] $x $y]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $out
    set inverted [port_tree_connect $out [set $branch] $name $x $y]
    puts "port_tree_rebuild: $port_name: [expr {[llength [set $branch]] - $inverted}] loads on $name,\
      $inverted through ${name}_inv"
  }
  puts "port_tree_rebuild: $port_name: $removed buffers and inverters removed"

  # gates of the cone far from the port whose own loads lie within reach of it
  set index 0
  foreach load $loads {
    set gate [[lindex $load 0] getInst]
    if {[port_tree_distance $gate $x $y] <= $reach || [$gate isDoNotTouch]} continue
    set out [port_tree_output $gate]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set cells {}
    set behind {}
    port_tree_walk $net 0 cells behind
    lassign [port_tree_reach $behind $x $y $reach] near far
    if {[llength $near] == 0} continue
    lassign [port_tree_strip $net] stripped behind
    set cx 0
    set cy 0
    foreach entry $near {
      lassign [[[lindex $entry 0] getInst] getLocation] lx ly
      set cx [expr {$cx + $lx}]
      set cy [expr {$cy + $ly}]
    }
    set cx [expr {$cx / [llength $near]}]
    set cy [expr {$cy / [llength $near]}]
    if {[llength $far] == 0} {
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      port_tree_connect $net $near ${stem}_moved$index $cx $cy
      puts "port_tree_rebuild: [$gate getName] moved to its [llength $near] loads within reach of $port_name\
        ($stripped buffers and inverters removed)"
    } else {
      lassign [$gate getLocation] gx gy
      port_tree_connect $net $far ${stem}_kept$index $gx $gy
      set copy [port_tree_cell_at ${stem}_copy$index [$gate getMaster] $cx $cy]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block ${stem}_copy${index}_net]
      [port_tree_output $copy] connect $copy_net
      port_tree_connect $copy_net $near ${stem}_copy$index $cx $cy
      puts "port_tree_rebuild: [$gate getName] copied beside its [llength $near] loads within reach of $port_name,\
        [llength $far] stay ($stripped buffers and inverters removed)"
    }
    incr index
  }
}
