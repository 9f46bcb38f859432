# a branch net of the tree that feeds many leaf buffers over a long span gives them slow edges: in run S10 a 40 fF
# branch above the read port's leaves made them 94 ps slow, and in run T12 a 59 fF branch of the scheduler's tree
# made its word FIFO's leaves 181 ps slow, 165 ps after the row buffers that feed it. Such a branch is cut in two
# by location, each half behind a copy of its driver placed at the half's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_span [expr {30 * $dbu}]
set split_fanout 5

# a branch may also clock a register or two directly, as row_output's north branch of run T13 did, whose register
# saw a 256 ps edge; such a register joins the nearer half
set direct_sinks 2

proc tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(clkbuf|delaybuf|sram_clock)} [$inst getName]]}]
}

set branches {}
foreach net [$block getNets] {
  set driver ""
  set loads {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lappend loads $iterm
    if {[tree_buffer [$iterm getInst]]} {
      incr buffers
    } elseif {[llength $loads] - $buffers > $direct_sinks} {
      break
    }
  }
  if {$driver eq "" || ![tree_buffer $driver] || $buffers < $split_fanout} continue
  if {[llength $loads] - $buffers > $direct_sinks} continue
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height < $split_span} continue
  lappend branches [list $net $driver $loads [expr {$width >= $height ? 0 : 1}]]
}

set count 0
foreach branch $branches {
  lassign $branch net driver loads axis
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set name "[$driver getName]_split_$count"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set part_net [odb::dbNet_create $block "${name}_net"]
    $part_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $part_net
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $part_net
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "clock_branch_split: [llength $branches] branch nets cut in two, $count buffers added"
