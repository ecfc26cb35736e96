# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so neighbours on a chain often hang on
# different leaves and gates, and each such shift path needs hold buffers for the skew between
# them. Each chain keeps its flip-flops, and they are taken leaf by leaf: a leaf's flip-flops come
# together at the mean of their old positions, in their old order.
# The order stitched at placement is kept beside the new one, so that the stage can run again.
#
# A chain's first and last flip-flops time against the scan ports, whose budgets count from the
# mean clock arrival of the clock's registers, so they are held to the port skew limit in every
# mode. Run 18's order put g_lane[2].u_lane/hold[23] first on chain 4, on a gated leaf 48.8 ps
# after the mean at SS (limit 47.05). The leaf whose registers arrive nearest the mean therefore
# starts each chain, and the next nearest ends it; the others follow by position as before.
# Arrivals are the late ones at the slow corner after the tree, from the placement estimate.
set block [ord::get_db_block]
set chains_file $::env(RESULTS_DIR)/scan_chains.txt
set placed_file $::env(RESULTS_DIR)/scan_chains_placed.txt
if {![file exists $placed_file]} {
  file copy $chains_file $placed_file
}
set chains [dict create]
set file [open $placed_file]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line chain position name
  dict lappend chains $chain [list $position $name]
}
close $file

proc clock_pin_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    utl::error FLW 963 "No clock pin found for [$inst getName]."
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 964 "[$inst getName]/CLK has no clock arrival ($arrival)."
  }
  return $arrival
}

# The mean over each clock's registers, as the port budgets take it: clock gates and memories
# are no registers of the tree.
estimate_parasitics -placement
set clock_means [dict create]
foreach clock {core_clk ring_clk} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 965 "No register clocked by $clock."
  }
  dict set clock_means $clock [expr {$sum / $count}]
  utl::info FLW 966 "Mean clock arrival of $count registers on $clock:\
 [format %.1f [dict get $clock_means $clock]] ps."
}

set scan_enable [[$block findBTerm scan_en] getNet]
set written {}
set links 0
set changed 0
dict for {chain entries} $chains {
  set groups [dict create]
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry position name
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$flop eq "NULL"} {
      utl::error FLW 961 "Scan flip-flop $name of chain $chain is not in the design."
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $position $flop]
  }
  set first_flop [lindex [dict get $groups [lindex [dict keys $groups] 0]] 0 1]
  set clock [get_property [lindex [get_property [get_pins "[$first_flop getName]/CLK"] clocks] 0] full_name]
  if {![dict exists $clock_means $clock]} {
    utl::error FLW 967 "Chain $chain is clocked by $clock, which has no mean arrival."
  }
  set mean [dict get $clock_means $clock]
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    set arrival 0.0
    foreach member $members {
      incr sum [lindex $member 0]
      set arrival [expr {$arrival + [clock_pin_arrival [lindex $member 1]]}]
    }
    set count [llength $members]
    lappend keyed [list [expr {double($sum) / $count}] $members \
                     [expr {abs($arrival / $count - $mean)}]]
  }
  set by_offset [lsort -real -index 2 $keyed]
  set head [lindex $by_offset 0]
  set ends [list $head]
  if {[llength $by_offset] > 1} {
    set tail [lindex $by_offset 1]
    lappend ends $tail
  }
  set order {}
  foreach member [lindex $head 1] {
    lappend order [lindex $member 1]
  }
  foreach group [lsort -real -index 0 $keyed] {
    if {$group in $ends} {
      continue
    }
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }
  if {[info exists tail]} {
    foreach member [lindex $tail 1] {
      lappend order [lindex $member 1]
    }
    unset tail
  }
  utl::info FLW 968 "Chain $chain starts on a leaf [format %.1f [lindex $head 2]] ps from the mean\
 and ends on one [format %.1f [lindex [lindex $ends end] 2]] ps from it."

  # A synchronizer's first stage must not drive scan_out.
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [string match */stage1_q* [[lindex $order $position] getName]]} {
    incr position -1
  }
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  # The chain starts behind the port's input buffer: run 19's order joined three new heads to
  # the port net itself, past the buffer (sign-off 'electrical', port_buffers). Hold repair at
  # placement can put a hold buffer between the port and its input buffer, so the head joins the
  # net behind the last buffer of that series.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffers 0
  while 1 {
    set loads {}
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match {BUF*} [[$buffer getMaster] getName]]
        && ![string match {HB*} [[$buffer getMaster] getName]]} {
      break
    }
    set previous [[$buffer findITerm Y] getNet]
    incr buffers
  }
  if {$buffers == 0} {
    utl::error FLW 970 "scan_in\[$chain\] does not drive one input buffer alone."
  }
  set index 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr changed
    }
    set previous [[$flop findITerm QN] getNet]
    lappend written "$chain $index [string map {\\ {}} [$flop getName]]"
    incr index
    incr links
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[$iterm getInst] findITerm A]
      if {[$buffer_input getNet] ne $previous} {
        $buffer_input disconnect
        $buffer_input connect $previous
      }
    }
  }
}

set out [open $chains_file w]
puts $out "# chain position instance, written by scan_stitch.tcl and reordered by scan_reorder.tcl"
puts $out [join $written \n]
close $out
utl::info FLW 962 "Reordered [dict size $chains] scan chains by clock leaf: $changed of $links scan inputs moved."
