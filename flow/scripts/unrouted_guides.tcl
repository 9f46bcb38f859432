# guides for the nets that have no wires on a routed database. The global router takes routed nets as blockages
# and routes only the rest, but it rewrites every net's guides, so those of the routed nets are put back after it.
proc guide_unrouted_nets {report} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept [$net getName] $guides
  }
  source $::env(FASTROUTE_TCL)
  # the metal layers that a late change keeps as in the base carry none of its new routes
  if {[info exists ::env(ECO_KEEP_LAYERS)]} {
    set tech [[ord::get_db] getTech]
    foreach name $::env(ECO_KEEP_LAYERS) {
      if {[[$tech findLayer $name] getType] eq "ROUTING"} {
        set_global_routing_layer_adjustment $name 1.0
      }
    }
  }
  global_route -congestion_report_file $report
  dict for {name guides} $kept {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper terminal
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $terminal
    }
  }
}
