# clock nets: sigType CLOCK (set by the tree builder and the flow's own clock scripts), and every net traced up from
# a clock pin through the clock input of its driver, or through a driver with a single signal input
proc clock_nets {block} {
  set found [dict create]
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {$clock} break
      set clock [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
    }
    if {$clock} {
      dict set found $net 1
      lappend queue $net
    }
  }

  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inputs {}
      set clock_inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend inputs $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_inputs $iterm
        }
      }
      if {![llength $clock_inputs] && [llength $inputs] == 1} {
        set clock_inputs $inputs
      }
      foreach iterm $clock_inputs {
        set upstream [$iterm getNet]
        if {$upstream eq "NULL" || [dict exists $found $upstream]} continue
        if {[$upstream getSigType] in {POWER GROUND}} continue
        dict set found $upstream 1
        lappend queue $upstream
      }
    }
  }
  return [dict keys $found]
}

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# every shape of a wire: {LAYER x0 y0 x1 y1} for segments and patches, {via NAME x y} for vias. the path iterator
# skips the router's patches (RECT), so those are read from the opcodes, each relative to the last point and on the
# layer that the path or its last via left on
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach object [list $walker $path_shape $path] {
    $object -delete
  }

  set block [$wire getBlock]
  set tech [[$block getDataBase] getTech]
  set layer ""
  set x 0
  set y 0
  set states {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      0 {
        set layer [[odb::dbTechLayer_getTechLayer $tech $data] getName]
      }
      2 {
        lassign [lindex $states $data] layer x y
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          set via [odb::dbVia_getVia $block $data]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $data]
        }
        if {$opcode & 0x80} {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
      }
      14 {
        set offsets [list $data]
        for {set operand 1} {$operand < 4} {incr operand} {
          lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        lassign $offsets dx0 dy0 dx1 dy1
        lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      1 - 13 {
        utl::error FLW 742 "[[$wire getNet] getName]: short or virtual wire paths are not read"
      }
    }
    lappend states [list $layer $x $y]
  }
  return $shapes
}

# the layers of one shape of wire_shapes
proc shape_layers {block shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list [lindex $shape 0]]
  }
  set via [[[$block getDataBase] getTech] findVia [lindex $shape 1]]
  if {$via eq "NULL"} {
    set via [$block findVia [lindex $shape 1]]
  }
  return [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
}

# whether a shape on M1 or M2 touches one of the boxes
proc shapes_over_cells {block shapes cells} {
  foreach shape $shapes {
    set names [shape_layers $block $shape]
    if {"M1" ni $names && "M2" ni $names} continue
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - - x0 y0
      set x1 $x0
      set y1 $y0
    } else {
      lassign $shape - x0 y0 x1 y1
    }
    foreach box $cells {
      lassign $box cx0 cy0 cx1 cy1
      if {$x1 >= $cx0 && $x0 <= $cx1 && $y1 >= $cy0 && $y0 <= $cy1} {
        return 1
      }
    }
  }
  return 0
}

# signal nets with wiring on any of the layers, cut layers included, and none on M1 or M2 over a cell in the boxes
# given: their shapes are held as well. a held wire over a new cell shorts it (run E14: a net's M2 over a new flop)
proc layer_nets {block layers {cells {}}} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes [$net getWire]]
    set hit 0
    foreach shape $shapes {
      foreach name [shape_layers $block $shape] {
        if {$name in $layers} {
          set hit 1
        }
      }
      if {$hit} break
    }
    if {$hit && ![shapes_over_cells $block $shapes $cells]} {
      lappend found $net
    }
  }
  return $found
}

set ::held_clock_nets {}
set ::held_guides [dict create]
set ::held_wires [dict create]

# the router reads a special net's special wires as fixed shapes of that net, so each held net gets its wire copied
# into special boxes and stays special until release_clock_wires
proc hold_clock_wires {block {base_path ""} {layers {}}} {
  set base ""
  if {$base_path ne ""} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_path
    set base [[$base_db getChip] getBlock]
  }
  set tech [[$block getDataBase] getTech]

  set ::held_clock_nets {}
  set held_wired 0
  set unrouted {}
  set joined {}
  set boxes 0
  set clocks [clock_nets $block]
  set wired {}
  if {[llength $layers]} {
    set cells {}
    foreach inst [$block getInsts] {
      if {$base eq "" || [$base findInst [$inst getName]] ne "NULL"} continue
      set box [$inst getBBox]
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set wired [layer_nets $block $layers $cells]
  }
  foreach net [concat $clocks $wired] {
    if {[$net isSpecial]} continue
    if {$base ne ""} {
      set base_net [$base findNet [$net getName]]
      if {$base_net eq "NULL" || [net_pins $base_net] ne [net_pins $net]} {
        lappend joined [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        continue
      }
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    if {[llength [$net getSWires]]} {
      utl::error FLW 740 "clock net [$net getName] already has special wires"
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        lassign $shape name x0 y0 x1 y1
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        # the direction follows the even side, because the router centres an undirected box and stops on two odd sides
        if {$dx % 2 && $dy % 2} {
          utl::error FLW 741 "clock net [$net getName] has a shape with two odd sides on $name"
        }
        if {$dy % 2 || ($dx % 2 == 0 && $dx < $dy)} {
          set direction $::odb::dbSBox_VERTICAL
        } else {
          set direction $::odb::dbSBox_HORIZONTAL
        }
        odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 COREWIRE $direction
      }
      incr boxes
    }
    # the router stops on the guides of a special net (DRT-0218)
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::held_guides [$net getName] $guides
    $net clearGuides
    # the router writes every net's wire at its end and loses a special net's, so the wire stays off the net meanwhile
    set wire [$net getWire]
    $wire detach
    dict set ::held_wires [$net getName] $wire
    # with their old access points kept, the router crashes writing access points back (SIGSEGV in
    # dbITerm::setAccessPoint)
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
    lappend ::held_clock_nets [$net getName]
    if {[lsearch -exact $wired $net] >= 0} {
      incr held_wired
    }
  }

  if {$base ne ""} {
    odb::dbDatabase_destroy $base_db
  }
  if {[llength $layers]} {
    puts "hold_clock_wires: $held_wired signal nets wired on $layers held as well"
  }
  puts "hold_clock_wires: [expr {[llength $::held_clock_nets] - $held_wired}] clock nets held ($boxes shapes),\
    [llength $unrouted] without wires, [llength $joined] with changed pins"
  foreach name [concat $joined $unrouted] {
    puts "hold_clock_wires: routed: $name"
  }
}

proc release_clock_wires {block} {
  foreach name $::held_clock_nets {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 743 "the router gave the held clock net $name a wire of its own"
    }
    [dict get $::held_wires $name] attach $net
    foreach guide [dict get $::held_guides $name] {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper terminal
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $terminal
    }
  }
  puts "hold_clock_wires: [llength $::held_clock_nets] clock nets released"

  # a clock pin that the router gave no access point marks its instance for a fresh pin access in the next route, as
  # a new instance is marked. a full pin_access here took 4.5 minutes on the slice
  set renewed [dict create]
  foreach name $::held_clock_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![llength [$iterm getPrefAccessPoints]]} {
        [$iterm getInst] setPinAccessIdx -1
        dict set renewed [$iterm getInst] 1
      }
    }
  }
  if {[dict size $renewed]} {
    puts "hold_clock_wires: [dict size $renewed] instances without access points on their clock pins"
  }
  set ::held_clock_nets {}
  set ::held_guides [dict create]
  set ::held_wires [dict create]
}
