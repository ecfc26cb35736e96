# MEMORY CLOCKS
# Each memory clock pin gets a leaf buffer of its own, driven from the net that drives the
# register leaf nearest to the pin. The memory is then clocked at the same depth as the
# registers, and no register leaf carries a memory pin (25 fF) over a long wire: run 04 hung
# two memories on one register leaf, and the clock pin slew of that leaf's registers rose to
# 71.5 ps at TT. Leaves are searched below the pin's original net through the tree's buffers
# only, so the polarity is kept and no clock gate is crossed.
set block [ord::get_db_block]

proc register_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
          # A memory already hung on its own leaf buffer is not a register, and a clock gate's
          # pin is a branch of the gate's own depth.
          continue
        } elseif {[$master isSequential]} {
          set drives_register 1
        } elseif {[string match BUF* [$master getName]]} {
          # The tree's dummy loads are buffers with nothing on their output.
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$drives_register} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

set memory_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_count 0
dict for {name net_name} $::cnb_memory_clocks {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves [$block findNet $net_name]] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No register leaf found below $net_name for $name."
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    utl::error FLW 944 "Leaf buffer [$leaf_driver getName] has no input net."
  }
  # The new buffer starts at the memory's clock pin, so that the 25 fF pin hangs on a short
  # wire; detailed placement below moves it to the nearest free site outside the macro's halo.
  # Started at the leaf buffer instead, run 13's buffers hung two memories 47 um away.
  set buffer [odb::dbInst_create $block $memory_buffer_master "clkbuf_memory_$memory_count"]
  set leaf_net [odb::dbNet_create $block "clknet_memory_$memory_count"]
  $leaf_net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  utl::info FLW 943 "Memory $name clocked by [$buffer getName] from [$parent getName],\
 beside leaf [$best getName] [ord::dbu_to_microns $best_distance] um away."
  incr memory_count
}

source [file join [file dirname [info script]] cts_leaves.tcl]
global_connect
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port delays count from the registers' mean clock arrival, which the SDC measures only once
# the tree is built. ORFS no longer knows the SDC's path here, hence CNB_SDC. They are read
# before the scan order, which takes the chains' ends from the clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(CNB_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] scan_reorder.tcl]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SUPPLY
global_connect
