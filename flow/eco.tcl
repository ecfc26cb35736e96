source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# Timing is repaired on the sign-off extraction of this layout, one SPEF per corner, with the
# SDC read again as after the tree.
set ::clock_tree_built 1
read_sdc $::env(CNB_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CNB_ECO_SPEF_SLOW)
read_spef -corner fast $::env(CNB_ECO_SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

# STARTING STATE
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# HOLD REPAIR
# Only hold is repaired here. Setup keeps its margin because repair_timing refuses a hold
# buffer that would break it.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(CNB_ECO_HOLD_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# PLACEMENT OF NEW CELLS
# Every cell of the routed layout is locked, so only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# A net is rerouted when one of its cells is new, resized or moved, or lies beside such a cell,
# since a new cell sits where the routed layout had filler, under its neighbours' pin access.
# With only the changed cells' nets free, run 16's first ECO still had 396 spacing violations on
# M1 and M2 after two iterations and was stopped there. With the neighbours' nets free too, the
# same ECO came to none at the fourth.
set changed_nets {}
set changed_cells 0
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                   [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 950 "ECO changed $changed_cells cells; the [dict size $changed_nets] nets of those and\
  [expr {$neighbours - $changed_cells}] cells beside them are routed again."
if {$changed_cells == 0} {
  utl::warn FLW 951 "Hold repair changed nothing."
}

# ROUTING
# The router can stop with DRT-1231 on a pin next to an untouched net's wire, which leaves the
# pin no access point. The nets on those pins, read from this step's log, lose their wires too
# and the routing starts again, at most three times.
global_route -end_incremental
set attempt 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -droute_end_iter 20} message]} {
  if {![string match *DRT-1231* $message] || [incr attempt] > 3} {
    error $message
  }
  set log [open $::env(LOG_DIR)/6_0_eco.log]
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
    lappend pins $pin
  }
  close $log
  if {[llength $pins] == 0} {
    error "DRT-1231 named no pin in $::env(LOG_DIR)/6_0_eco.log."
  }
  global_route -start_incremental
  # The stopped pass has left its part-routed wires on the nets it was routing, and the next
  # pass started from them: run 18's second pass came down to 702 violations and then stood
  # there for 15 iterations, which those kept wires may explain (not shown). So those nets lose
  # their wires again too.
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the layout."
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 953 "Routing [$net getName] again for pin $pin."
    }
  }
  global_route -end_incremental
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  # Every signal net is then routed again from its global route guides, which the reroute keeps.
  utl::warn FLW 954 "Detailed routing after the ECO left $violations violations;\
 every signal net is routed again from its guides."
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -droute_end_iter 30
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 952 "Detailed routing after the ECO left $violations violations."
  }
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
