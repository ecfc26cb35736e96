# LEAF SPREAD
# The tree builder ends a branch once it holds few enough sinks, wherever they lie, so a gated
# clock with a few scattered registers gets leaves whose far sinks hang on a long wire, and
# their clock pin slew exceeds the limit. Each leaf whose farthest register or clock gate lies
# more than leaf_reach from the leaf buffer is split: its sinks are halved along the longer side
# of their bounding box until each group spans at most leaf_span (half-perimeter). The group
# nearest the buffer keeps it, and the buffer moves to that group's centre if the group is still
# out of reach; on a branch net, which also drives the tree's next level, that group gets a
# buffer of its own instead. Every other group gets a buffer of the same cell at its centre,
# driven from the leaf buffer's own input net, so the sinks keep their depth in the tree and its
# polarity, and no clock gate is crossed. Detailed placement afterwards puts the buffers on
# legal sites.
set block [ord::get_db_block]
set leaf_reach [ord::microns_to_dbu 30]
set leaf_span [ord::microns_to_dbu 40]

# The sinks to group are registers and clock gates. Every other input stays with the net's
# driver: the tree's dummy loads (buffers and inverters with nothing on their output), the tree's
# next level, and a memory's own leaf buffer (cts_post.tcl). A net that drives a next level or a
# memory is a branch, and its driver stays where the tree put it. Returns the sinks and whether
# the driver may move.
proc leaf_sinks {net} {
  set sinks {}
  set movable 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && ([$master isSequential] || [string match ICG* [$master getName]])} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set movable 0
      }
    }
    if {[$master getType] eq "BLOCK"} {
      set movable 0
    }
  }
  return [list $sinks $movable]
}

proc sink_box {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc sink_groups {sinks span} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  if {[llength $sinks] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return [list $sinks]
  }
  set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [sink_groups [lrange $sorted $half end] $span]]
}

proc group_centre {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  set count [llength $sinks]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc group_reach {sinks x y} {
  set reach 0
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
    if {$distance > $reach} {
      set reach $distance
    }
  }
  return $reach
}

# The cell's origin is put where its centre should be.
proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [leaf_sinks $net] sinks movable
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {[group_reach $sinks $driver_x $driver_y] > $leaf_reach} {
    lappend leaves [list $net $sinks $movable]
  }
}

set split_count 0
set moved_count 0
set added_count 0
foreach leaf $leaves {
  lassign $leaf net sinks movable
  set buffer [[$net getFirstOutput] getInst]
  set parent [[$buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    utl::error FLW 946 "Leaf buffer [$buffer getName] has no input net."
  }
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set groups [sink_groups $sinks $leaf_span]
  # The group whose centre lies nearest the buffer keeps it.
  set kept 0
  set kept_distance -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_centre [lindex $groups $index]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$kept_distance < 0 || $distance < $kept_distance} {
      set kept $index
      set kept_distance $distance
    }
  }
  set reach_before [ord::dbu_to_microns [group_reach $sinks $driver_x $driver_y]]
  set kept_group [lindex $groups $kept]
  if {[group_reach $kept_group $driver_x $driver_y] > $leaf_reach} {
    if {$movable} {
      place_centred $buffer {*}[group_centre $kept_group]
      incr moved_count
    } else {
      # A branch's driver stays: the nearest group gets a buffer of its own as well.
      set kept -1
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $kept} {
      continue
    }
    set new_buffer [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$added_count"]
    set new_net [odb::dbNet_create $block "clknet_split_$added_count"]
    $new_net setSigType CLOCK
    place_centred $new_buffer {*}[group_centre [lindex $groups $index]]
    [$new_buffer findITerm A] connect $parent
    [$new_buffer findITerm Y] connect $new_net
    foreach sink [lindex $groups $index] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    incr added_count
  }
  utl::info FLW 947 "Leaf [$net getName]: [llength $sinks] sinks up to $reach_before um from\
 [$buffer getName], split in [llength $groups]."
  incr split_count
}
utl::info FLW 948 "Split $split_count clock leaves with $added_count new buffers; moved\
 $moved_count leaf buffers to their sinks."
