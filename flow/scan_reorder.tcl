# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so neighbours on a chain often hang on
# different leaves and gates, and each such shift path needs hold buffers for the skew between
# them. Each chain keeps its flip-flops, and they are taken leaf by leaf: a leaf's flip-flops come
# together at the mean of their old positions, in their old order.
# The order stitched at placement is kept beside the new one, so that the stage can run again.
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
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # A synchronizer's first stage must not drive scan_out.
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [string match */stage1_q* [[lindex $order $position] getName]]} {
    incr position -1
  }
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
